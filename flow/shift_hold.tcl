# Hold repair in scan shift mode

# In shift mode the tester drives clk and ring_clk in phase, so the paths
# from ring_clk to clk registers that the functional constraints leave
# without a hold check are timed. The ring_clk tree is shallower than the
# clk tree, and the direct path into the request synchronizer misses hold
# there unless it is repaired in this mode.

source flow/setup.tcl
source flow/cts_settings.tcl
source flow/post_place.tcl

set ::env(SCE_SDC) constraints/shift.sdc
load_clocked $build/5_2_cts.odb placement
report_corners 5_3_shift_hold_before_repair

repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_corners 5_3_shift_hold
save_checkpoint 5_3_shift_hold
