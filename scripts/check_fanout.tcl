# Register fanout through buffers and inverters (openroad -no_init -db DATABASE -exit scripts/check_fanout.tcl)

set fanout_limit 24
set register_pattern {^(SDF|DFF|DHL|DLL)}
set repeater_pattern {^(BUF|INV|HB)}

proc fail {message} {
  puts "CHECK FANOUT FAIL: $message"
  exit 1
}

if {[catch {ord::get_db_block} block] || $block eq "NULL"} { fail "no database loaded (openroad -db)" }

# Sink pins and ports below a net, with the buffers and inverters passed
proc sinks {net} {
  global repeater_pattern
  set count [llength [$net getBTerms]]
  set repeaters 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp $repeater_pattern [[$inst getMaster] getName]]} {
      incr count
      continue
    }
    set outputs [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? [$pin getNet] : [continue]}}]
    if {[llength $outputs] != 1 || [lindex $outputs 0] eq "NULL"} {
      fail "repeater [$inst getName] has no single connected output"
    }
    lassign [sinks [lindex $outputs 0]] below passed
    incr count $below
    incr repeaters [expr {$passed + 1}]
  }
  list $count $repeaters
}

# every output of every flop and latch; clock gates are left to the clock tree
set results {}
foreach inst [$block getInsts] {
  if {![regexp $register_pattern [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    lassign [sinks [$iterm getNet]] count repeaters
    lappend results [list "[string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName]" $count $repeaters]
  }
}
if {![llength $results]} { fail "no register outputs in [$block getName]" }

set results [lsort -integer -decreasing -index 1 $results]
puts [format "%-60s %6s %10s" register loads repeaters]
foreach result [lrange $results 0 9] {
  puts [format "%-60s %6d %10d" {*}$result]
}

set over [lmap result $results {expr {[lindex $result 1] > $fanout_limit ? $result : [continue]}}]
if {[llength $over]} {
  fail "[llength $over] of [llength $results] register outputs drive more than $fanout_limit loads"
}
puts "CHECK FANOUT PASS: [llength $results] register outputs, at most [lindex $results 0 1] loads, limit $fanout_limit"
