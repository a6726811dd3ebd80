# Routing settings

# M1 belongs to the cells and M8 and M9 to the chip grid.
set signal_layers M2-M7
set clock_layers M4-M7
set layer_adjustment 0.25

# Detailed routing starts only from a global route without overflow, which
# global_route enforces, and with setup no worse than this at SS (ps).
set routing_setup_limit -30

set hold_margin 10
set setup_margin 0
