# Hold repair in scan shift mode, on the global route

# In shift mode the tester drives clk and ring_clk in phase, so the paths
# from ring_clk to clk registers that the functional constraints leave
# without a hold check are timed. The ring_clk tree is shallower than the
# trees behind the settings clock gates, and the shadow and request paths
# into them miss hold there. The repair runs on global-route parasitics,
# because the placement estimate had shown a tenth of the misses that the
# extracted layout gave.

source flow/setup.tcl
source flow/route_settings.tcl
source flow/cts_settings.tcl
source flow/eco_settings.tcl
source flow/post_place.tcl

set ::env(SCE_SDC) constraints/shift.sdc
load_clocked $build/6_1_grt.odb global_routing
set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer adjustment} $layer_adjustments { set_global_routing_layer_adjustment $layer $adjustment }

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so
# the case analysis goes on the scan flops' SE pins alone and the gates
# pass the clock, as they do while the chains shift. The ECO after the
# detailed route does the same.
set scan_enables [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == SE"]
unset_case_analysis [get_ports scan_en]
set_case_analysis 1 $scan_enables
report_corners 6_1_shift_hold_before_repair

# delay cells are allowed here, as in the ECO
global_route -start_incremental
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin $shift_hold_margin
set_dont_use [get_lib_cells */HB*]

# functional mode over the shift constraints
# Shift-mode hold repair sees no functional setup, and in the first run
# with the gated registers timed here it put a delay cell on a membrane
# write-data input that then missed setup by 89.7 ps. The functional SDC
# is read over the shift one, as in the ECO, and setup and hold repaired.
unset_case_analysis $scan_enables
unset_case_analysis [get_ports {rst_n ring_rst_n}]
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
report_corners 6_1_shift_hold_func_before_repair
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $pre_route_hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/6_1_shift_hold_congestion.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_corners 6_1_shift_hold
report_stage 6_1_shift_hold
save_checkpoint 6_1_shift_hold
