# Scan stitching settings

set chain_count 8
set chain_spread 10

# DLLx1 is transparent while its clock is low, so data launched by a
# ring_clk edge passes it only half a period later.
set lockup_master DLLx1_ASAP7_75t_L
set port_buffer_master BUFx4_ASAP7_75t_L

set synchronizer_first_stage {*_sync.stage1*}

# placement order along a Hilbert curve of 2^10 steps a side
set curve_order 10
