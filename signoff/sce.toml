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

[[crossing]]
scheme = "synchroniser"
from = ["smap_ready", "u_ring.acknowledge", "u_ring.request"]
reason = "single-bit levels of the settings handshake, each into a two-flop synchronizer of the receiving clock: core ready and the acknowledge into ring_clk, the request into clk"

[[crossing]]
scheme = "qualified"
from = ["u_ring.shadow"]
to = ["pending_settings"]
reason = "the shadow is loaded before the request rises and held until the acknowledge; pending_settings is clocked through the ring's settings gate, whose enable follows from the request synchronizer"

# scan

[[allow]]
what = "latch"
names = ["scan_lockup0"]
reason = "lockup latch on ring_clk where scan chain 0 passes from the ring_clk flops to the clk flops"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement; scan_out is tied low in the RTL"

