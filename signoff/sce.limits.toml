# Silistra-SCE limits from the specification

kind = "block"
kit = "asap7"

# ceiling, twice the planned 50,000 placed cells
cells = 100000

[limits]
ir_drop_pct = 3.0

# M8 and M9 belong to the chip grid
[routing]
top_layer = "M7"
top_supply_layer = "M7"

# IR drop is judged at the slow corner, with the macros' stated power
[power]
corner = "SS"
macro_mw.fakeram_256x64 = 4.0
macro_mw.fakeram_256x128 = 6.0

# clocks

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# functional port budgets, north edge (router adjacent)

[[timing.port]]
name = "smap_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "wload_*"
modes = ["func"]
input_ns = [0.0, 0.485]
output_ns = [0.0, 0.485]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "spk_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# functional port budgets, south edge

[[timing.port]]
name = "seq_*"
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["ring_in", "ring_out", "ring_shift", "ring_update"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Scan ports are static in functional operation, so they have no outside
# budget there and are timed against clk over the whole period.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# clocks and resets in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# scan shift at 100 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# throughput, from the bench's workload run (FIGURE timestep_cycles)
[[goal]]
figure = "bench_timestep_cycles"
max = 5000

# outline at RTL freeze: 54% starting utilization at 1.6:1 (236.736 x 147.960 um)
[[goal]]
figure = "die_area_um2"
max = 35028
