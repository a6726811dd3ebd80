# Synthesis settings

# ABC maps with the LVT cells alone; repair later swaps the few cells that
# need it to SLVT, so the SLVT share stays under the specification's limit.
set map_flavour L
set map_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL* *ASYNC*}

# Every flop becomes DFFHQNx1, the one flop that SDFHx1 replaces pin for pin.
set flop_cell DFFHQNx1_ASAP7_75t_L
set flop_dont_use {DFFHQx4* DFFHQNx2* DFFHQNx3* DFFLQ* DFFASRHQNx1* SDF* ICG* DHL* DLL*}

# delay-oriented mapping, then sizing against the timing ABC estimates
set abc_script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"
set abc_driver BUFx2_ASAP7_75t_L
set abc_load 3.9
