# Latency count of the stage-balance check on copies with registers added before the spike port

proc fail {message} {
  puts "STAGE BALANCE TEST FAIL: $message"
  exit 1
}

set database [expr {[info exists ::env(STAGE_BALANCE_TEST_DB)] ? $::env(STAGE_BALANCE_TEST_DB) : ""}]
set case [expr {[info exists ::env(STAGE_BALANCE_CASE)] ? $::env(STAGE_BALANCE_CASE) : ""}]
if {![file exists $database]} { fail "no database '$database' in STAGE_BALANCE_TEST_DB" }
if {![file exists $case]} { fail "no case '$case' in STAGE_BALANCE_CASE" }

# case file
set cases {}
set channel [open $case]
while {[gets $channel line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string match #* $line]} continue
  lassign $line place bits added outcome
  if {[llength $line] != 4 || $place ni {port head} || ![string is integer -strict $added] || $added < 1 || $outcome ni {within over}} {
    fail "unparsed line in $case: $line"
  }
  lappend cases $place $bits $added $outcome
}
close $channel
if {![llength $cases]} { fail "$case adds nothing" }

set folder build/scripts/stage_balance_test
file mkdir $folder

# The check runs in its own session on each copy, as make runs it.
proc check {db} {
  set log [file join $::folder [file rootname [file tail $db]].log]
  catch {exec openroad -no_init -threads 4 -db $db -exit scripts/stage_balance.tcl > $log 2>@1}
  set text [read [set channel [open $log]]][close $channel]
  if {![regexp -line {^STAGE BALANCE (PASS|FAIL): (.*)$} $text - verdict reason]} { fail "no verdict from the check on $db, log in $log" }
  if {![regexp -line {latency (\d+) cycles from the last pick} $text - latency]} { fail "no latency from the check on $db: $reason" }
  regexp -line {^latency path: (.*)$} $text - path
  return [list $latency $verdict $reason [expr {[info exists path] ? $path : ""}]]
}

lassign [check $database] base verdict reason
puts "unchanged [file tail $database]: latency $base cycles, $verdict: $reason"
if {[string match "latency *" $reason]} { fail "the unchanged database already fails on latency" }

read_db $database
set block [ord::get_db_block]
set flop [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L]
if {$flop eq "NULL"} { fail "no DFFHQNx1_ASAP7_75t_L master" }

# The head register is found back from the port through buffers and
# inverters, and the added registers take its clock.
proc port_driver {net} {
  set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
  if {[llength $drivers] != 1} { fail "[$net getName] has [llength $drivers] drivers" }
  return [lindex $drivers 0]
}

proc head_register {bterm} {
  set inst [[port_driver [$bterm getNet]] getInst]
  for {set hops 0} {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {incr hops} {
    set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {$hops > 16 || [llength $inputs] != 1 || [[lindex $inputs 0] getNet] eq "NULL"} {
      fail "no head register behind [$inst getName]"
    }
    set inst [[port_driver [[lindex $inputs 0] getNet]] getInst]
  }
  return $inst
}

# Registers in series between a net and one of its loads, the port or the
# head's D pin. Their QN inverts the bit, which the count does not see. A
# routed net loses its wire, which no longer fits its pins.
set serial 0
proc add_stages {bterm place added} {
  set head [head_register $bterm]
  set load [expr {$place eq "port" ? $bterm : [$head findITerm D]}]
  set net [$load getNet]
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  lassign [$head getLocation] x y
  set undo [list $load $net]
  $load disconnect
  set source $net
  for {set stage 0} {$stage < $added} {incr stage} {
    set inst [odb::dbInst_create $::block $::flop latency_test_[incr ::serial]]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm CLK] connect [[$head findITerm CLK] getNet]
    [$inst findITerm D] connect $source
    set source [odb::dbNet_create $::block latency_test_[incr ::serial]]
    [$inst findITerm QN] connect $source
    lappend undo $inst $source
  }
  $load connect $source
  return $undo
}

proc remove_stages {undo} {
  set undo [lassign $undo load net]
  $load disconnect
  foreach {inst added_net} $undo {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $added_net
  }
  $load connect $net
}

set failures 0
proc miss {message} {
  puts "MISMATCH: $message"
  incr ::failures
}

set index 0
foreach {place bits added outcome} $cases {
  set pattern [string map {[ \\[ ] \\]} $bits]
  set bterms [lmap bterm [$block getBTerms] {expr {[string match $pattern [$bterm getName]] ? $bterm : [continue]}}]
  if {![llength $bterms]} { fail "no port matches $bits" }
  set undo [lmap bterm $bterms {add_stages $bterm $place $added}]
  set copy [file join $folder added_[incr index].odb]
  write_db $copy
  foreach item $undo { remove_stages $item }

  lassign [check $copy] latency verdict reason path
  file delete $copy
  puts [format "%-4s %-12s %d added: latency %d cycles, %s: %s" $place $bits $added $latency $verdict $reason]
  puts "  $path"
  if {$latency != $base + $added} { miss "$place $bits with $added added gave $latency cycles, [expr {$base + $added}] expected" }
  set over [string match "latency $latency cycles is over *" $reason]
  if {$outcome eq "over" && !($verdict eq "FAIL" && $over)} { miss "$place $bits with $added added did not fail on latency" }
  if {$outcome eq "within" && $over} { miss "$place $bits with $added added failed on latency" }
}

if {$failures} {
  puts "STAGE BALANCE TEST FAIL: $failures mismatches against $case"
  exit 1
}
puts "STAGE BALANCE TEST PASS: [expr {[llength $cases] / 4}] copies of [file tail $database] counted as $case expects"
