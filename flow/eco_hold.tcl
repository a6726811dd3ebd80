# Hold at FF after an ECO route, in a session of its own
#
# SCE_ECO_ROUND names the round whose route 6_3_eco_route<round>.odb this
# session extracts. The functional hold repair of the ECO worked with the
# new nets estimated from placement, and their routes can take more than
# the margin from an endpoint. Where functional hold at FF on the extracted
# layout is still below zero (the constraints hold the specification's
# 8 ps of uncertainty), the repair runs again on this extraction with the
# same margin, and the session writes 6_3_eco_edit<round+1>.odb for the
# next route, up to hold_rounds rounds in all. A data pin over the slew
# limit at either corner on this extraction (round_slew_limit) likewise
# brings a round: wide nets over it are split (split_data_nets), and
# repair_design runs on the extraction. The Vt swap after the ECO
# brings a pin back by some 14% at most (trial 24: a scan flop's net at
# 371.3 ps, already swapped, still read 320.8 ps in sign-off). Otherwise, or after the
# last round, it writes the stage's checkpoint 6_3_eco and its reports;
# what is left then is left to sign-off, which fails it. Shift-mode hold is
# not checked here (sign-off checks it).

source flow/setup.tcl
source flow/route_settings.tcl
source flow/eco_settings.tcl
source flow/post_place.tcl
source flow/registers.tcl
source flow/finish_settings.tcl
source flow/eco_common.tcl

set round $::env(SCE_ECO_ROUND)
read_db $build/6_3_eco_route$round.odb
set block [ord::get_db_block]
read_corner_libraries
apply_dont_use
set_parasitic_layers
extract_routed 6_3_eco
set ::clock_tree_built 1
read_constraints $::env(SCE_SDC)
set_propagated_clock [all_clocks]
report_corners 6_3_eco_round$round

set hold [worst_slack -corner ff -min]
lassign [slow_data_pins $round_slew_limit] slow worst_slew
set wide_nets [wide_data_nets $data_split_group $round_slew_limit]
puts [format "eco: round %d: functional hold at FF %.1f ps, %d data pins over %.0f ps (worst %.1f ps)" \
  $round $hold $slow $round_slew_limit $worst_slew]
if {($hold < 0 || $slow) && $round < $hold_rounds} {
  puts "eco: repaired again after the route of round $round"
  set_routing_layers -signal $signal_layers -clock $clock_layers
  dict for {layer adjustment} $layer_adjustments { set_global_routing_layer_adjustment $layer $adjustment }
  global_route -start_incremental
  set before [net_signatures]
  set masters [placed_masters]
  if {$slow} {
    split_data_nets $wide_nets $data_split_group $data_split_buffer data_split[expr {$round + 1}]
  }
  # repaired nets are estimated from placement, the others keep their
  # routed parasitics (see flow/eco.tcl)
  estimate_parasitics -placement
  foreach corner {ss ff} {
    read_spef -corner $corner $build/6_3_eco.spef
  }
  if {$slow} {
    unset_case_analysis [get_ports scan_en]
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    set_case_analysis 0 [get_ports scan_en]
  }
  if {$hold < 0} {
    repair_timing -hold -hold_margin $eco_hold_margin
  }
  report_corners 6_3_eco_hold_repair[expr {$round + 1}]
  legalize_changed $masters
  destroy_changed $before hold[expr {$round + 1}]
  global_route -end_incremental -congestion_report_file $reports/6_3_eco_congestion[expr {$round + 1}].rpt
  check_placement -verbose
  save_checkpoint 6_3_eco_edit[expr {$round + 1}]
  exit
}
if {$hold < 0} {
  puts "eco: functional hold at FF still [format %.1f $hold] ps after $hold_rounds rounds, left to sign-off"
}
if {$slow} {
  puts "eco: $slow data pins still over $round_slew_limit ps after $hold_rounds rounds, left to the Vt swap and sign-off"
}
# The stage's database is the route's own file: extract_parasitics drops
# the router's patches from the wires in memory, and run 23, which saved
# this session's database after the extraction, lost them (21,899 M2
# minimum-area and 24,353 V1 enclosure markers in sign-off).
file copy -force $build/6_3_eco_route$round.odb $build/6_3_eco.odb
report_clocks 6_3_eco
report_corners 6_3_eco
report_stage 6_3_eco
