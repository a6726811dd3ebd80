# Detailed route of an ECO round, in a session of its own
#
# SCE_ECO_ROUND names the round: the session reads 6_3_eco_edit<round>.odb
# and writes 6_3_eco_route<round>.odb. Every signal wire is destroyed and
# the block is routed again from the guides, which the incremental global
# route of the repair has brought up to date for the changed nets.
#
# Routing only the changed nets, with the other wires kept, does not work
# in this OpenROAD: in trial 20 that route ended in a segmentation fault
# after "checkConnectivity break" on a port net, and in trial 22, in a
# session of its own, its first pass reported 1,280,263 violations at 70%
# and was killed for memory at 26 GB (runs/recovery_1_2.rst).
# Markers left after the route stop the stage.

source flow/setup.tcl
source flow/route_settings.tcl

set round $::env(SCE_ECO_ROUND)
read_db $build/6_3_eco_edit$round.odb
set block [ord::get_db_block]
read_corner_libraries
set_routing_layers -signal $signal_layers -clock $clock_layers
if {![grt::have_routes]} { fail "6_3_eco_edit$round holds no global route" }

set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: $destroyed signal wires destroyed, route of round $round from the guides"

set drc_report $reports/6_3_eco_drc$round.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report -drc_report_iter_step 5 -verbose 1

if {![file exists $drc_report]} { fail "the ECO route of round $round wrote no marker report" }
set violations 0
set channel [open $drc_report]
while {[gets $channel line] >= 0} {
  if {[string match violation* $line]} { incr violations }
}
close $channel
puts "eco: route of round $round left $violations markers"
if {$violations} { fail "$violations router markers after the ECO route of round $round" }
if {![design_is_routed]} { fail "unrouted nets after the ECO route of round $round" }
check_antennas -report_file $reports/6_3_eco_antennas$round.txt
save_checkpoint 6_3_eco_route$round
