# Repair and detailed placement

source flow/setup.tcl
source flow/place_settings.tcl
source flow/registers.tcl

load_checkpoint $build/4_3_fanout.odb
estimate_parasitics -placement

# repair_design leaves alone a net that case analysis holds, so the scan
# enable tree is repaired with the case analysis lifted.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_tie_fanout -separation 2 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 2 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_supply_pins

set over [registers_over [ord::get_db_block] $fanout_limit]
if {[llength $over]} { fail "registers above $fanout_limit loads after repair: [lrange $over 0 9]" }

estimate_parasitics -placement
report_stage 4_place
save_checkpoint 4_place
