# Routed-database ECO settings

# margins (ps, and percent of the Liberty limits for slew and capacitance)
# The repair runs on the first route's extraction, and every signal net is
# then routed again from the guides (flow/eco_route.tcl). From the ECO's
# estimate to that second route, the worst endpoint under 40 ps at FF lost
# 15.3 ps in run 17 and 16.8 ps in trial 18b (runs/hold_margins.rst), and
# 3 ps of guard makes 20 ps for the functional repair of this stage. An
# endpoint that still ends below zero at FF is repaired again in a further
# round on the new extraction, up to hold_rounds rounds. The 13 ps that an incremental route of the changed
# nets alone would have allowed does not apply: that route does not work in
# this OpenROAD (runs/recovery_1_2.rst, trials 20 and 22).
set eco_hold_margin 20
# The shift-mode repair of this stage pads mostly scan links (2,765 of its
# 3,608 delay cells in run 23 sit at SI pins, 1,882 of all SI hold cells on
# links within one leaf). Those links lost at most 9.9 ps from the ECO's
# estimate to the second route (run 17, runs/hold_margins.rst), and 3 ps of
# guard makes 13 ps. Trial 24 (run 23's first route) ended at +14.0 ps of
# hold at FF in both modes with it. The scan inputs keep this margin in the
# functional repair too (flow/eco.tcl).
set eco_shift_hold_margin 13
set hold_rounds 3
# A data pin over this slew at either corner (ps, the Liberty limit) after an ECO
# route brings a further round with repair_design (flow/eco_hold.tcl). In
# trial 24 the second route gave one scan flop's net 20.9 fF of wire where
# the first had 13.1, and its pins went from 271 to 371 ps.
set round_slew_limit 320
# Wide data nets (flow/eco_common.tcl): a signal net with more than
# data_split_loads input pins whose worst pin reads over data_split_slew
# (ps, either corner) on the first route's extraction is cut into groups of
# at most data_split_group pins, each under a data_split_buffer. After run
# 29's first route one net qualified, net5105 (144 pins, 264.5 ps, and
# 331.1 ps in sign-off after the ECO). Nets with fewer pins over the limit
# (net4126, 62 pins at 351.9 ps) came under it through repair_design. In the ECO's later rounds a net over
# round_slew_limit with more than data_split_group pins is split the same
# way before repair_design runs.
set data_split_loads 64
set data_split_slew 240
set data_split_group 24
set data_split_buffer BUFx6f_ASAP7_75t_L
# Shift-mode hold margin of the shift-hold stage ahead of the first
# detailed route, which repairs on the global route's guides: from the
# guides to the first route, 99% of the endpoints under 40 ps at FF lost no
# more than 8.9 ps (run 17), and 3 ps of guard makes 12 ps.
set shift_hold_margin 12
set setup_margin 5
set slew_margin 10
set cap_margin 10

# Clock nets whose worst clock-pin slew at SS from the routed layout exceeds
# this (ps) get their driver upsized one step along clock_sizes.
set clock_slew_limit 60
set clock_sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# Endpoints still short of the shift-mode hold margin after repair_timing
# get one delay cell at their pin in each round.
set delay_cell HB4xp67_ASAP7_75t_L
set delay_rounds 4

# Scan enable nets whose worst load reads over this slew at SS (ps) on the
# routed parasitics are split into groups of at most scan_enable_group pins,
# so that the second route keeps them well under the 320 ps limit.
set scan_enable_slew 200
set scan_enable_group 12
set scan_enable_buffer BUFx4_ASAP7_75t_L

# Registers whose clock pin reads over this slew at SS (ps) on the routed
# parasitics, after the clock drivers are upsized, get a clock buffer of
# their own. Sign-off allows 60 ps at TT, and the pin that run 13 missed
# read 69.1 ps at SS for 62.1 ps at TT.
set clock_pin_slew 55
set clock_pin_buffer BUFx4_ASAP7_75t_L

# Saturated registers of the membrane (M1 ends, M2 starts) clocked less
# than this after the clk mean (ps, mean of a leaf at SS, routed) are moved
# behind up to stage_tap_depth buffers of their own. One BUFx4 tap moves a
# leaf by about 25 ps, and in trial 25 the 66 leaves ended 15.2 to 38.0 ps
# after the mean.
set stage_late_target 15
set stage_tap_depth 2
set stage_tap_buffer BUFx4_ASAP7_75t_L
