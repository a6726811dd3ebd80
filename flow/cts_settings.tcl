# Clock tree and post-tree repair settings

set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set root_buffer BUFx12_ASAP7_75t_L

# longest tree wire (um) between buffers
set tree_buffer_distance 60

# margins (ps)
# From placement estimates to the first route, 99% of the endpoints under
# 40 ps at FF lost no more than 9.7 ps (run 17), and 3 ps of guard makes
# 13 ps. The global-route stage and the ECO repair the last 1%.
set hold_margin 13
set setup_margin 0

# SRAM clock taps
set macro_clock_buffer BUFx8_ASAP7_75t_L
set macro_clock_levels 2

# Leaf nets whose sinks spread wider than this (um, half perimeter) are
# split under buffers of their own, in groups of at most leaf_group sinks.
set leaf_span 25
set leaf_group 8
set leaf_buffer BUFx4_ASAP7_75t_L

# Clock gates sit at the centre of their registers.
set gate_centre 1

# Clock gates whose registers are clocked later than the free-running
# registers of their clock by more than this (ps, mean at SS) are fed from
# up to gate_tap_levels nets higher in the tree, through a buffer of their own.
# At 10 ps six more lane gates were tapped, and M1 read 822.0 ps after
# cts_repair on run 14's placement, against 807.2 ps at 25 ps.
set gate_late_limit 25
set gate_tap_levels 4
set gate_tap_buffer BUFx4_ASAP7_75t_L

# Leaves whose port registers are clocked later than the mean clk arrival
# by more than this (ps, mean at SS) give them a tap of their own, fed from
# up to port_tap_levels nets higher in the tree.
set port_late_limit 20
set leaf_early_depth 2
set balance_all_leaves 1
set port_tap_levels 4
set port_tap_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set port_far_buffer BUFx4_ASAP7_75t_L

# Clock-pin slew at SS (ps, placement estimate) that a port tap may leave.
# Sign-off allows 60 ps at TT, and the routed taps of run 12 read close to
# their estimate.
set port_tap_slew 45
# Mean shift (ps at SS, placement estimate) that a port tap's trial may
# cause in the registers its feed clocks already. Trial 20's tree fed two
# taps from the output of lane 5's and lane 7's clock gates with a BUFx12
# (kind far), chosen for their 6 and 3 registers alone; the gates' other
# 123 and 126 registers were then clocked some 30 ps later than the rest
# of the lanes (373 ps mean against 340.6 ps free-running), and set the
# tree's 61.2 ps skew at that stage.
set port_tap_load_shift 5
