# Vt swap settings

# Drivers of nets with a pin over these slews at SS (ps) go to SLVT after
# the second route. Data pins are held to 320 ps by Liberty and clock pins
# to 60 ps at TT by sign-off.
set swap_data_slew 300
set swap_clock_slew 60

# Cells on paths with less setup slack than this at SS (ps) go to SLVT, in
# at most swap_rounds rounds. Run 17's ECO left -5.7 ps and the swap of
# paths under 5 ps gave +18.2 ps. With the ECO's repair on routed
# parasitics, trial 18's ECO left +15.0 ps and nothing to swap at 5 ps;
# paths under 20 ps now go to SLVT, so that setup keeps run 17's margin.
set swap_setup_margin 20
set swap_rounds 4

# Taps of port registers whose mean clock arrival lies further than this
# from the mean of all clk registers at SS (ps) change Vt.
set port_trim_limit 30
