# Detailed route of an ECO round, in a session of its own
#
# SCE_ECO_ROUND names the round: the session reads 6_3_eco_edit<round>.odb
# and writes 6_3_eco_route<round>.odb. SCE_ECO_ROUTE is incremental or full.
#
# incremental: only the nets whose wires the repair destroyed are routed,
# from their new guides; every other net keeps its wire. The router can
# stop on a pin of an untouched net for which it finds no access point
# (DRT-1231): the wires of the nets it names are then destroyed too and the
# route runs again, up to three routes in all. Markers left, or a route
# that still stops, end the session with an error.
#
# full: every signal wire is destroyed and the block is routed again from
# the guides, as the ECO did before it routed incrementally (2 h 13 min in
# run 17). The ECO's driver runs it where the incremental session fails or
# crashes; the incremental route of trial 20 ended in a segmentation fault
# after "checkConnectivity break" on a port net, which no catch in the
# session itself can handle.

source flow/setup.tcl
source flow/route_settings.tcl

set round $::env(SCE_ECO_ROUND)
set mode $::env(SCE_ECO_ROUTE)
if {$mode ni {incremental full}} { fail "SCE_ECO_ROUTE must be incremental or full" }
read_db $build/6_3_eco_edit$round.odb
set block [ord::get_db_block]
read_corner_libraries
set_routing_layers -signal $signal_layers -clock $clock_layers

# The router's markers in a report written by detailed_route
proc count_markers {drc_report} {
  if {![file exists $drc_report]} { fail "the ECO route wrote no marker report" }
  set violations 0
  set channel [open $drc_report]
  while {[gets $channel line] >= 0} {
    if {[string match violation* $line]} { incr violations }
  }
  close $channel
  return $violations
}

if {$mode eq "full"} {
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "eco: $destroyed signal wires destroyed, full route from the guides (round $round)"
}

set access_rounds [expr {$mode eq "full" ? 1 : 3}]
set drc_report $reports/6_3_eco_drc$round.rpt
for {set route 1} {1} {incr route} {
  file delete -force $drc_report
  set route_log $reports/6_3_eco_route${round}_${mode}$route.log
  set command [list detailed_route -output_drc $drc_report -drc_report_iter_step 5 -verbose 1]
  if {![catch {tee -file $route_log $command} message]} {
    set violations [count_markers $drc_report]
    puts "eco: $mode route $route of round $round left $violations markers"
    if {$violations} { fail "$violations router markers after the $mode route of round $round" }
    break
  }
  set text [read [set channel [open $route_log]]][close $channel]
  set pins [lmap {match pin} [regexp -all -inline {DRT-1231\]? ?Pin (\S+) does not have access point} "$text\n$message"] {set pin}]
  if {![llength $pins] || $route >= $access_rounds} { fail "$mode route $route of round $round stopped: $message" }
  foreach pin [lsort -unique $pins] {
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 $split-1]]
    if {$inst eq "NULL" || [set iterm [$inst findITerm [string range $pin $split+1 end]]] eq "NULL"} {
      fail "DRT-1231 names $pin, which the block does not contain"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} { fail "DRT-1231 names $pin, which has no net" }
    if {[set wire [$net getWire]] ne "NULL"} { odb::dbWire_destroy $wire }
    puts "eco: no access point at $pin in route $route of round $round, wire of [$net getName] destroyed"
  }
}
if {![design_is_routed]} { fail "unrouted nets after the $mode route of round $round" }
check_antennas -report_file $reports/6_3_eco_antennas$round.txt
save_checkpoint 6_3_eco_route$round
