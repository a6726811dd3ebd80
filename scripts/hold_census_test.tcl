# Hold census on a checkpoint with a known set of hold cells added

set hold_census_procs 1
source scripts/hold_census.tcl

set database [expr {[info exists ::env(HOLD_CENSUS_TEST_DB)] ? $::env(HOLD_CENSUS_TEST_DB) : ""}]
set case [expr {[info exists ::env(HOLD_CENSUS_CASE)] ? $::env(HOLD_CENSUS_CASE) : ""}]
if {![file exists $database]} { fail "no checkpoint '$database' in HOLD_CENSUS_TEST_DB" }
if {![file exists $case]} { fail "no case '$case' in HOLD_CENSUS_CASE" }

# case file
set stages {5_1_stitch 5_2_cts 5_4_cts_repair 6_1_grt 6_1_shift_hold 6_3_eco}
set inserts {}
set expected {}
set channel [open $case]
while {[gets $channel line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string match #* $line]} continue
  switch -- [lindex $line 0] {
    insert {
      lassign $line - stage prefix master count
      if {$stage ni $stages || ![string is integer -strict $count]} { fail "unparsed line in $case: $line" }
      dict lappend inserts $stage [list $prefix $master $count]
    }
    expect {
      lassign $line - stage kind count area
      if {$stage ni $stages || ![string is integer -strict $count] || ![string is double -strict $area]} { fail "unparsed line in $case: $line" }
      dict set expected "$stage|$kind" [list $count $area]
    }
    default { fail "unparsed line in $case: $line" }
  }
}
close $channel
if {![dict size $inserts] || ![dict size $expected]} { fail "$case inserts or expects nothing" }

load_checkpoint $database
set block [ord::get_db_block]

# Loads: SI pins of scan flops in name order, and the SRAM clock pins
set scan_inputs {}
set macro_clocks {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[is_register $inst]} { lappend scan_inputs "[$inst getName]/SI" }
  if {[[$inst getMaster] isBlock]} { lappend macro_clocks "[$inst getName]/clk" }
}

# insert_buffer appends the resizer's running index to the name it is
# given, so the hold buffers get the resizer's hold<N> names, and the ECO's
# delay cells take eco_delay<count> as their base, as in the ECO.
proc insert_cell {prefix master pin} {
  set base [expr {$prefix eq "eco_delay" ? "eco_delay$::eco_delays" : $prefix}]
  set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell $master -load_pins [get_pins $pin] -buffer_name $base -net_name ${base}_net]]
  if {![regexp "^${prefix}\\d+\$" [$inst getName]] || [[$inst getMaster] getName] ne $master} {
    fail "insert_buffer made [$inst getName], a [[$inst getMaster] getName], for $prefix $master"
  }
  if {$prefix eq "eco_delay"} { incr ::eco_delays }
  return $inst
}

proc insert_cells {prefix master count} {
  for {set added 0} {$added < $count} {incr added} {
    if {$prefix eq "macro_clock_buffer"} {
      set pin [lindex $::macro_clocks [expr {$::next_macro % max(1, [llength $::macro_clocks])}]]
      incr ::next_macro
    } else {
      set pin [lindex $::scan_inputs $::next_flop]
      incr ::next_flop
    }
    if {$pin eq ""} { fail "no load pin left for $prefix" }
    insert_cell $prefix $master $pin
  }
  return $count
}

# The checkpoint stands for the stitch stage, then each stage's cells are
# added and its names taken, as its checkpoint would hold them.
set next_flop 0
set next_macro 0
set eco_delays 0
set seen [dict create [lindex $stages 0] [kind_names $block]]
set before [count_kinds $block $seen [lindex $stages 0]]
set inserted 0
foreach stage [lrange $stages 1 end] {
  if {[dict exists $inserts $stage]} {
    foreach item [dict get $inserts $stage] { incr inserted [insert_cells {*}$item] }
  }
  dict set seen $stage [kind_names $block]
}

set census [count_kinds $block $seen $stages]
set counts [dict get $census counts]
set failures 0
proc miss {message} {
  puts "MISMATCH: $message"
  incr ::failures
}

foreach key [lsort -unique [concat [dict keys $expected] [dict keys $counts]]] {
  lassign [split $key |] stage kind
  lassign [expr {[dict exists $expected $key] ? [dict get $expected $key] : {0 0.0}}] want_cells want_area
  lassign [expr {[dict exists $counts $key] ? [dict get $counts $key] : {0 0.0}}] cells area
  puts [format "%-16s %-16s cells %4d of %4d, %8.5f of %8.5f um2" $stage $kind $cells $want_cells $area $want_area]
  if {$cells != $want_cells} { miss "$stage $kind: $cells cells counted, $want_cells expected" }
  if {abs($area - $want_area) > 1e-4} { miss "$stage $kind: [format %.5f $area] um2 counted, $want_area expected" }
}
set grown [expr {[dict get $census cells] - [dict get $before cells]}]
if {$grown != $inserted} { miss "standard cells grew by $grown, $inserted inserted" }

# A hold cell that no checkpoint holds must stop the census.
set extra [insert_cell hold BUFx2_ASAP7_75t_L [lindex $scan_inputs $next_flop]]
set name [$extra getName]
if {![catch {count_kinds $block $seen $stages} message]} {
  miss "$name, added after the last checkpoint, was counted"
} elseif {![string match "*in no checkpoint*" $message]} {
  miss "$name stopped the census with another error: $message"
} else {
  puts "$name after the last checkpoint stops the census: $message"
}

# So must a hold name on a cell that is no buffer.
$extra swapMaster [[ord::get_db] findMaster INVx2_ASAP7_75t_L]
dict set seen [lindex $stages end] $name 1
if {![catch {count_kinds $block $seen $stages} message]} {
  miss "$name as an inverter was counted"
} elseif {![string match "*not a master of its kind*" $message]} {
  miss "$name as an inverter stopped the census with another error: $message"
} else {
  puts "$name as an inverter stops the census: $message"
}

if {$failures} {
  puts "HOLD CENSUS TEST FAIL: $failures mismatches against $case"
  exit 1
}
puts "HOLD CENSUS TEST PASS: $inserted cells inserted into [file tail $database], counted as $case expects"
