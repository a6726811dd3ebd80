# Setup and hold repair against the built tree

source flow/setup.tcl
source flow/cts_settings.tcl
source flow/post_place.tcl

load_clocked $build/5_3_restitch.odb placement
report_corners 5_4_cts_repair_before

repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clocks 5_4_cts_repair
report_corners 5_4_cts_repair
report_stage 5_4_cts_repair
save_checkpoint 5_4_cts_repair
