# Silistra-SCE sign-off configuration (implementation side)

include = ["signoff/sce.limits.toml", "signoff/sce.power.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/sce/1_synth.v"
odb = "build/sce/6_final.odb"
gds = "build/sce/6_final.gds"

# modes

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# macros, simulated with the plain-write models (the kit's model ORs each write)

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

# crossings

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each through a two-flop synchronizer of its own clock"

# scan

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement; scan_out is tied low in the RTL"
