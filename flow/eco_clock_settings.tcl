# Clock-pin ECO settings

# Registers whose clock pin reads over this slew at SS (ps) on the routed
# parasitics of the ECO get a clock buffer of their own. Sign-off
# allows 60 ps at TT, and SS read 11% above TT on the pin that run 13 missed.
set clock_pin_slew 55
set clock_pin_buffer BUFx4_ASAP7_75t_L
