# Silistra-SCE functional mode (ps, fF)

# clocks
create_clock -name clk -period 889 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan shift is off in functional operation.
set_case_analysis 0 [get_ports scan_en]

source constraints/common.sdc

# loads
set north_outputs [get_ports {smap_ready wload_ready spk_valid spk_addr[*] spk_data[*]}]
set south_outputs [get_ports {seq_done ring_out scan_out[*]}]
set_load 5 $north_outputs
set_load 10 $south_outputs

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# spike-map write
set_input_delay {*}$core_edge -max 400 [get_ports {smap_valid smap_addr[*] smap_data[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {smap_valid smap_addr[*] smap_data[*]}]
set_output_delay {*}$core_edge -max 400 [get_ports smap_ready]
set_output_delay {*}$core_edge -min 0 [get_ports smap_ready]

# weight load
set_input_delay {*}$core_edge -max 485 [get_ports {wload_valid wload_addr[*] wload_data[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {wload_valid wload_addr[*] wload_data[*]}]
set_output_delay {*}$core_edge -max 485 [get_ports wload_ready]
set_output_delay {*}$core_edge -min 0 [get_ports wload_ready]

# spike out
set_output_delay {*}$core_edge -max 445 [get_ports {spk_valid spk_addr[*] spk_data[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {spk_valid spk_addr[*] spk_data[*]}]
set_input_delay {*}$core_edge -max 445 [get_ports spk_ready]
set_input_delay {*}$core_edge -min 0 [get_ports spk_ready]

# sequencer handshake
set_input_delay {*}$core_edge -max 320 [get_ports {seq_start seq_clear}]
set_input_delay {*}$core_edge -min 0 [get_ports {seq_start seq_clear}]
set_output_delay {*}$core_edge -max 320 [get_ports seq_done]
set_output_delay {*}$core_edge -min 0 [get_ports seq_done]

# settings ring
set_input_delay {*}$ring_edge -max 4000 [get_ports {ring_in ring_shift ring_update}]
set_input_delay {*}$ring_edge -min 0 [get_ports {ring_in ring_shift ring_update}]
set_output_delay {*}$ring_edge -max 4000 [get_ports ring_out]
set_output_delay {*}$ring_edge -min 0 [get_ports ring_out]

# scan ports
# In functional operation scan_in reaches only SI pins, which scan_en = 0
# deselects, and scan_out carries no meaning. Both have a zero budget and
# are timed against clk over the whole period. The maximum is 1 ps rather
# than 0, because the reference pin's arrival sits a fraction of a
# picosecond from the mean, and sign-off then read an exact 0 as off the
# budget.
set_input_delay {*}$core_edge -max 1 [get_ports scan_in[*]]
set_input_delay {*}$core_edge -min 0 [get_ports scan_in[*]]
set_output_delay {*}$core_edge -max 1 [get_ports scan_out[*]]
set_output_delay {*}$core_edge -min 0 [get_ports scan_out[*]]

# resets
# Each reset pin goes only to the first stage of its own two-flop
# synchronizer. The zero input delays give the pins a clock, one clk period
# bounds the wire to the synchronizer, and an asynchronous pin has no hold.
set_input_delay {*}$core_edge 0 [get_ports rst_n]
set_input_delay {*}$ring_edge 0 [get_ports ring_rst_n]
set_max_delay 889 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ring to core
# The shadow register is loaded at the ring_clk edge that raises the request
# and holds until the acknowledge. The core takes it no earlier than two clk
# edges after the request reaches its synchronizer, so one clk period bounds
# the data and the request alike, and the crossing has no hold.
set_max_delay 889 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# core to ring
# The acknowledge and the core-ready level are single bits into ring_clk
# synchronizers. One clk period bounds them, and they have no hold either.
set_max_delay 889 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
