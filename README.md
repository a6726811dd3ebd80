# Silistra-SCE

Silistra-SCE is the spiking convolution engine of an event-vision processor.
One engine computes one 3 x 3 convolution layer of a spiking network, one timestep at a time: sixteen lanes share a 4 x 4 tile of output positions and one output channel, pick the input spikes of their receptive fields one per kernel tap and cycle, add the selected INT8 weights into 18-bit sums, and update 16-bit leaky membranes that fire by threshold.
It is built as one flat ASAP7 hard macro, `sce`, at 1.125 GHz (889 ps) with ten fakeram SRAM macros.

![Placed sce block](doc/sce_placed.png)

The picture is the placed block (`make doc/sce_placed.png`): the macro band along the north edge (bitmap group west, weight pair and membrane group east) and the lane logic in the south band.

**Status: not signed off.** The design is at full size and has been taken through placement, scan stitching, clock tree and global routing. Detailed routing had not finished at this commit, so there is no GDS and no whole sign-off run, and no run has given SIGNOFF PASS.
What is open is listed in `signoff/pending` and below.

## Targets and results

Figures are estimates where they rest on the fakeram views, which are typical only.
"Placed" figures come from the placed database of run 6 in `runs/table.rst` (RTL at commit `dfe6ac0`, flow at commit `9073e64`), read by the project's scripts at commit `acac206`.
"Global route" figures come from run 6b of the same table, on that placement with the clock tree of commit `2bc06e7`, and use the router's parasitic estimate.
No figure below is from a sign-off run on a routed database, because none was finished at this commit.

| Target (specification) | Measured | Where from | State |
|---|---|---|---|
| Core clock 889 ps at SS with 5% OCV, 27 ps setup uncertainty | setup WNS +13.8 ps placed (ideal clocks); +0.5 ps at global route after the clock tree | runs 6 and back end | open: no routed timing yet |
| Hold met at FF with 8 ps uncertainty | hold WNS +4.5 ps at global route | back end | open: no routed timing yet |
| Ring clock 10 ns, asynchronous | bounded crossings (one clk period, hold false path), SDC checks pass in the early sign-off run | `make early` | open: whole run pending |
| Modes `func` and `shift` (100 MHz) | both SDCs read and checked in the early run; shift-mode hold repaired (+15 ps at FF) | `runs/shift_mode_hold.rst` | open: whole run pending |
| Port budgets 400 / 485 / 445 / 320 ps, ring and scan 4 ns | in the SDC through `at_mean_arrival`; sdc, constrained and exceptions pass in the early run | `make early` | open: whole run pending |
| Throughput: 32 x 32 x 8 from 16 channels at 10% within 5,000 cycles | 3,294 cycles, worst of four timesteps | bench run `workload` | met |
| Outline 1.6:1 at 54% starting utilization | die 236.736 x 147.960 um (1.600:1), 53.9% at the floorplan | `make check-floorplan` | met |
| Pins: wide ports north in router order, LSB first; the rest south | order and sides held by the floorplan check | `make check-floorplan` | met |
| Signals on M1 to M7 | flow's routing layers M1 to M7, checked | `make check-floorplan` | open: routed wires not yet checked |
| Static IR drop within 3% per rail at SS with the macros' stated power | 1.65% VDD, 1.51% VSS at 68.5 mW (estimate: activity 0.1, ideal clocks) | `make ir-estimate` | open: sign-off `ir` pending |
| SLVT at most 32% of cells | 0.01% placed | `scripts/check_vt.tcl` | met placed |
| Pick stage one cycle; last pick to port at most 8 cycles | 4 cycles | `scripts/stage_balance.tcl` | met placed |
| Stage balance: P, A, M1, M2 within 178 ps | 698, 660, 708, 611 ps (spread 98 ps) | `scripts/stage_balance.tcl` | met placed |
| Register fanout at most 24 after placement, clones in scan | at most 24 (7,620 register outputs) | `scripts/check_fanout.tcl` | met |
| Full scan, eight chains within ten flops | 952 to 953 flops, ring_clk flops first with a lockup latch | `build/sce/reports/scan_chains.txt` | open: shift simulation on the final netlist pending |
| About 50,000 placed cells | 55,127 synthesized, 54,658 placed (+9%), 65,825 after the clock tree and hold repair | runs 6 and back end | reported |
| Bit-exact against the model; bench, coverage, mutants | 10 runs pass; 100% lines and branches; 26 of 30 and 20 of 20 mutants caught | `make bench-ci` | met |
| Flat timing across a hierarchy | nothing to judge: the design is one level | | not applicable |
| GDS, LEF, netlist, SS and FF timing models | scripts written (`make gds views`) | `flow/gds.py`, `flow/views.tcl` | open: not built from a finished route |

## Building and testing

The project needs the installed `signoff` command (the sign-off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout with its Python module, Python 3 with NumPy, and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make ci` | the test command: model checks, four-state reset simulation of the RTL, `signoff run --only lock,design,bench,coverage,mutants`, and the flow to the placed database with the mode, floorplan and early sign-off checks |
| `make place`, `make route`, `make gds`, `make views` | the flow to a stage; each stage is redone only when the content of its inputs changes |
| `make signoff` | the whole flow, the views, `signoff run signoff/sce.toml` and the project's own scripts |

`build/` is best made a link to a folder outside the checkout; the flow writes about 1 GB there.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `models/` holds plain-write simulation models of the two fakeram macros |
| `tb/` | the self-checking testbench, ten runs |
| `model/` | bit-exact reference model, its checks, and the generator of `tests/cases/` |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | Yosys and OpenROAD scripts, one per stage, with their settings |
| `scripts/` | the project's own checks: floorplan, fanout, Vt share, stage balance and latency, scan shift and four-state reset simulations |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, flow, verification, design review |
| `runs/` | run table and records of the runs that decided something |
