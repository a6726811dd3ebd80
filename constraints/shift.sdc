# Silistra-SCE scan shift mode (ps, fF)

# clocks
# The tester drives both clocks at 100 MHz from one source, in phase.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan shift is on and both resets are held inactive while the chains shift.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports ring_rst_n]

source constraints/common.sdc

# loads
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# core ports and scan
set core_inputs [get_ports {smap_valid smap_addr[*] smap_data[*] wload_valid wload_addr[*] wload_data[*] spk_ready seq_start seq_clear scan_in[*]}]
set core_outputs [get_ports {smap_ready wload_ready spk_valid spk_addr[*] spk_data[*] seq_done scan_out[*]}]
set_input_delay {*}$core_edge -max 4000 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 4000 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# settings ring
set_input_delay {*}$ring_edge -max 4000 [get_ports {ring_in ring_shift ring_update}]
set_input_delay {*}$ring_edge -min 0 [get_ports {ring_in ring_shift ring_update}]
set_output_delay {*}$ring_edge -max 4000 [get_ports ring_out]
set_output_delay {*}$ring_edge -min 0 [get_ports ring_out]
