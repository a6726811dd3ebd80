# Silistra-SCE

Silistra-SCE is the spiking convolution engine of an event-vision processor.
One engine computes one 3 x 3 convolution layer of a spiking network, one timestep at a time: sixteen lanes share a 4 x 4 tile of output positions and one output channel, pick the input spikes of their receptive fields one per kernel tap and cycle, add the selected INT8 weights into 18-bit sums, and update 16-bit leaky membranes that fire by threshold.
It is built as one flat ASAP7 hard macro, `sce`, at 1.125 GHz (889 ps) with ten fakeram SRAM macros.

![Routed sce block](doc/layout.png)

The picture is the routed block (`make doc/layout.png`): the ten macros along the north edge (bitmap columns west, the weight pair, the membrane group east), M3 and M4 routing and the M7 straps.

**Status: not signed off.** `make signoff` has run on the routed full design in both modes at SS, TT and FF (run 7g in `runs/table.rst`, record `runs/first_full_pass.rst`), and ends SIGNOFF OPEN: every check passes except the items in `signoff/pending`, which stand open with their figures.
No run has given SIGNOFF PASS.
That build was made by make from an empty build folder, at 8 threads up to the clock tree and 12 after it, and the ECO and Vt-swap stages were run again each time their scripts changed. Every stage's inputs match the committed files, but one uninterrupted `make signoff` from a fresh clone has not been run.

## Targets and results

Figures come from the sign-off of run 7g in `runs/table.rst`, the finished block (RTL `dfe6ac0`, flow `523a524`), and from the project's scripts run by `make signoff` on it, unless the row says otherwise.
Power and IR drop are estimates, because the fakeram views are typical only.

| Target (specification) | Measured | Where from | State |
|---|---|---|---|
| Core clock 889 ps at SS with 5% OCV, 27 ps setup uncertainty | setup slack +6.6 ps at SS (+111 ps at TT, +168 ps at FF) | sign-off `slack` | met |
| Hold met at FF with 8 ps uncertainty | hold slack +9.3 ps at FF, +18.1 ps at TT, +23.1 ps at SS, both modes | sign-off `slack` | met |
| Clock tree | latency 340 ps, skew 108 ps, port registers within 41 ps of the mean; one clock pin at 63.4 ps of slew at TT (limit 60) | sign-off `clocks` | open (`signoff/pending`) |
| Ring clock 10 ns, asynchronous | crossings through two-flop synchronizers and a qualified holding register, all listed | sign-off `crossings`, `exceptions` | met |
| Modes `func` and `shift` (100 MHz) | both timed at three corners; shift hold +9.3 ps at FF | sign-off `slack` | met |
| Port budgets 400 / 485 / 445 / 320 ps, ring and scan 4 ns | held in the SDC through `at_mean_arrival`; scan ports in `func` have no budget | sign-off `sdc` | open (`signoff/pending`) |
| Throughput: 32 x 32 x 8 from 16 channels at 10% within 5,000 cycles | 3,294 cycles, worst of four timesteps | bench run `workload` | met |
| Outline 1.6:1 at 54% starting utilization | die 236.736 x 147.960 um (1.600:1), 53.9% at the floorplan, 58.6% routed | `make check-floorplan`, sign-off `size` | met |
| Pins: wide ports north in router order, LSB first; the rest south | order and sides held | `make check-floorplan`, sign-off `placement` | met |
| Signals on M1 to M7 | routed on M2 to M7, no wire above M7 | sign-off `routing` | met |
| Static IR drop within 3% per rail, macros at 4 and 6 mW | 1.07% VDD, 2.01% VSS at 104.8 mW of workload power | sign-off `ir`, `power` | met |
| SLVT at most 32% of cells | 0.07% (47 of 64,975 cells) | `scripts/check_vt.tcl` | met |
| Pick stage one cycle; last pick to port at most 8 cycles | 4 cycles | `scripts/stage_balance.tcl` | met |
| Stage balance: within 178 ps of the slowest stage | P 572.8, A 580.3, M1 666.7, M2 566.9 ps (spread 99.8 ps) | `scripts/stage_balance.tcl` | met |
| Register fanout at most 24 after placement, clones in scan | at most 24 (7,620 register outputs) | `scripts/check_fanout.tcl` | met |
| Full scan, eight chains within ten flops | 952 to 953 flops; every chain shifts on the final netlist | `scripts/shift_sim.sh` | met |
| About 50,000 placed cells | 55,127 synthesized, 54,647 placed (+9%), 64,975 routed with the tree, repair and scan | runs 7 to 7g | reported |
| Bit-exact against the model; bench, coverage, mutants | 10 runs pass on the RTL and on the final netlist; 100% lines and branches; 27 of 30 and 20 of 20 mutants caught | sign-off `bench`, `gatesim`, `coverage`, `mutants` | met |
| Final netlist equal to the RTL | equal to the synthesized netlist; the comparison with the RTL reports differences | sign-off `equiv`, `rtl` | open (`signoff/pending`) |
| DRC and LVS | no marker beyond those that stock blocks show; no short or open; antenna not applicable (the kit has no antenna rules) | sign-off `drc`, `lvs` | met |
| Flat timing across a hierarchy | nothing to judge: the design is one level | | not applicable |
| GDS, LEF, netlist, SPEF, SDC, SS and FF timing models | built by `make gds views`, one corner a session; ports agree in LEF, netlist and both models; interface margins to the budgets at least 64.8 ps setup (SS) and 40.6 ps hold (FF) in the models, 18.0 and 16.1 ps timed flat | `build/sce/views`, `scripts/check_views.tcl`, `doc/interface_timing.rst` | built |

## RTL freeze

The RTL is frozen at commit `dfe6ac0`.
The first full pass called for no RTL change: every miss that it found was fixed in the flow, the constraints or the sign-off configuration. The open comparison with the RTL (`signoff/pending`) may still give a reason for one, since it names the lanes' upper partial-sum bits, which synthesis leaves out.
Placed, the standard cells cover 7,233 um2 (54,647 cells); routed, 8,180 um2 (64,975 cells, taps and fill aside), beside 11,236 um2 of macros.
The die is 236.736 x 147.960 um (35,027 um2), the size that 54% starting utilization at 1.6:1 gives for the synthesized area.
Later RTL changes need a reason from a report, a review or a failing test.

## Building and testing

The project needs the installed `signoff` command (the sign-off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout with its Python module, Python 3 with NumPy, and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make ci` | the test command: model checks, four-state reset simulation of the RTL, `signoff run --only lock,design,bench,coverage,mutants`, and the flow to the placed database with the mode, floorplan and early sign-off checks |
| `make place`, `make route`, `make gds`, `make views` | the flow to a stage; each stage is redone only when the content of its inputs changes; `views` ends by reading the views back |
| `make interface-timing VIEWS_RUN='run N'` | port timing of the views against the budgets, for the integration notes |
| `make signoff` | the whole flow, the views, `signoff run signoff/sce.toml` (every check, both modes, SS, TT and FF) and the project's own scripts: scan shift simulation, four-state reset simulation, fanout, SLVT share, stage balance and the floorplan check |

`build/` is best made a link to a folder outside the checkout; the flow writes about 1 GB there.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `models/` holds plain-write simulation models of the two fakeram macros |
| `tb/` | the self-checking testbench, ten runs; coverage and mutants run in CI |
| `model/` | bit-exact reference model, its checks, and the generator of `tests/cases/` |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | Yosys and OpenROAD scripts, one per stage, with their settings |
| `scripts/` | the project's own checks: floorplan, fanout, Vt share, stage balance and latency, scan shift and four-state reset simulations |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, flow, verification, design review |
| `runs/` | run table and records of the runs that decided something |
