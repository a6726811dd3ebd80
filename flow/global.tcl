# Global placement, timing driven

source flow/setup.tcl
source flow/place_settings.tcl

load_checkpoint $build/4_1_scan.odb
check_constraints

# The synthesis buffers are removed first. Timing-driven placement buffers
# the nets again from the placed wires, and with ABC's buffers left in, its
# rebuffering pass took three times as long.
remove_buffers

# port buffers
# buffer_ports and repair_design both leave alone a net that case analysis
# holds, so scan_en gets its own port buffer, and the case analysis is
# lifted while the placer repairs. Otherwise the unbuffered scan_en tree,
# with a slew of tens of ns, sets the worst slack that drives placement.
buffer_ports -inputs -outputs
insert_buffer -net scan_en -buffer_cell BUFx4_ASAP7_75t_L -buffer_name scan_en_buffer -net_name scan_en_buffered

unset_case_analysis [get_ports scan_en]
global_placement -timing_driven -routability_driven -density $place_density
set_case_analysis 0 [get_ports scan_en]

estimate_parasitics -placement
report_stage 4_2_global
save_checkpoint 4_2_global
