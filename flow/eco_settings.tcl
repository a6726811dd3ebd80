# Routed-database ECO settings

# margins (ps, and percent of the Liberty limits for slew and capacitance)
set hold_margin 8
set setup_margin 0
set slew_margin 10
set cap_margin 10

# Clock nets whose worst clock-pin slew at SS from the routed layout exceeds
# this (ps) get their driver upsized one step along clock_sizes.
set clock_slew_limit 70
set clock_sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
