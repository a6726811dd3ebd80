# Global route with repair (ROUTE_STEP=global), or detailed route of the
# shift-mode hold repair that follows it (ROUTE_STEP=detail)

source flow/setup.tcl
source flow/route_settings.tcl
source flow/post_place.tcl

set step [expr {[info exists ::env(ROUTE_STEP)] ? $::env(ROUTE_STEP) : ""}]
if {$step ni {global detail}} { fail "ROUTE_STEP must be global or detail" }

if {$step ne "detail"} {
  load_clocked $build/5_3_restitch.odb placement

  set_routing_layers -signal $signal_layers -clock $clock_layers
  dict for {layer adjustment} $layer_adjustments { set_global_routing_layer_adjustment $layer $adjustment }
  pin_access
  global_route -congestion_report_file $reports/6_1_grt_congestion.rpt -verbose
  estimate_parasitics -global_routing
  report_corners 6_1_grt_before_repair

  # repair on global-route parasitics
  # Only the nets that repair and legalization touch are routed again.
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/6_1_grt_congestion_repair.rpt
  check_placement -verbose

  # ASAP7 has no antenna rules, so this normally finds nothing.
  check_antennas -report_file $reports/6_1_grt_antennas.txt

  estimate_parasitics -global_routing
  report_clocks 6_1_grt
  report_corners 6_1_grt
  report_stage 6_1_grt
  save_checkpoint 6_1_grt
  exit
} else {
  load_clocked $build/6_1_shift_hold.odb global_routing
  set_routing_layers -signal $signal_layers -clock $clock_layers
  if {![grt::have_routes]} { fail "6_1_shift_hold holds no global route" }
  if {[worst_slack -corner ss -max] < $routing_setup_limit} {
    fail "setup at global route is [format %.1f [worst_slack -corner ss -max]] ps, below $routing_setup_limit ps"
  }
}

detailed_route \
  -output_drc $reports/6_2_route_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1

check_antennas -report_file $reports/6_2_route_antennas.txt
if {![design_is_routed]} { fail "unrouted nets after detailed route" }

# The router's own count of the violations it left
set violations 0
if {[file exists $reports/6_2_route_drc.rpt]} {
  set channel [open $reports/6_2_route_drc.rpt]
  while {[gets $channel line] >= 0} {
    if {[string match violation* $line]} { incr violations }
  }
  close $channel
}
puts "detailed route violations $violations"

save_checkpoint 6_2_route
