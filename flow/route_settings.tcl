# Routing settings

# M1 belongs to the cells and M8 and M9 to the chip grid.
set signal_layers M2-M7
set clock_layers M4-M7
# Capacity held back from the global router, by layer. In the first routed
# run a flat 0.25 left the detailed router 24,282 markers after its first
# pass, most of them end-of-line spacing on M2, and the route took 2 h 21 min
# while the global route used only 21% of the resources. M2 and M3 are
# therefore held back more, to move wires to the layers above.
set layer_adjustments {M2 0.5 M3 0.4 M4 0.25 M5 0.25 M6 0.2 M7 0.2}

# Detailed routing starts only from a global route without overflow, which
# global_route enforces, and with setup no worse than this at SS (ps).
set routing_setup_limit -30

# From the router's guides to the first route, 99% of the endpoints under
# 40 ps at FF lost no more than 8.9 ps (run 17), and 3 ps of guard makes 12 ps.
set hold_margin 12
set setup_margin 0

# Functional hold margin of the shift-mode hold stage before the detailed
# route (ps at FF). It repairs on the same guides as the stage before and
# takes the same margin. Until run 13 it read the ECO's, which padded 7,007
# endpoints at 25 ps.
set pre_route_hold_margin 12
