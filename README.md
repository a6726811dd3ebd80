# Silistra-SCE

Silistra-SCE is the spiking convolution engine of an event-vision processor.
One engine computes one 3 x 3 convolution layer of a spiking network, one timestep at a time: sixteen lanes share a 4 x 4 tile of output positions and one output channel, pick the input spikes of their receptive fields one per kernel tap and cycle, add the selected INT8 weights into 18-bit sums, and update 16-bit leaky membranes that fire by threshold.
It is built as one flat ASAP7 hard macro, `sce`, at 1.125 GHz (889 ps) with ten fakeram SRAM macros.

![Routed sce block](doc/layout.png)

The picture is the routed block of run 30, release 1.3 (`make doc/layout.png`): the ten macros along the north edge (bitmap columns west, the weight pair, the membrane group east), M3 and M4 routing and the M7 straps.

Release 1.3 (tag `v1.3`, run 30) is signed off: one `make signoff THREADS=12` from a fresh clone of commit `70a8bb3` with an empty build folder built the block, and `make signoff` again in the same build at `3e42a44`, which only removes the last pending row, rebuilt nothing and ended SIGNOFF PASS with every project script passing; the release sign-off passed as well (`runs/release_1_3.rst`).
Nothing stands in `signoff/pending`.
Commits after tag `v1.3` change documents only.

Release 1.2 stays buildable from its tag, and its recovery goals and their misses stay recorded in `runs/recovery_1_2.rst`.
The ECO scripts in `flow/` are stages of the flow and run in every build, and there is no separate ECO or metal patch.

Other points that stay open or unexamined:

| Point | Where it is described |
|---|---|
| Three mutants survive the port testbench (27 of 30 caught); the register checks that catch them are not kept, since sign-off cannot run them | `doc/verification.rst`, Mutant survivors |
| Recovery goals missed in release 1.2 and still missed in release 1.3: 5,752 hold cells (goal 3,000; 4,972 in release 1.2), `clk` skew 78.5 ps (goal 50), clock network power 6.45 mW (goal below 6.35); release 1.3 also misses the mean `clk` insertion delay, 306.5 ps against 305 ps (303.5 ps in release 1.2) | `runs/recovery_1_2.rst`, Goals; `runs/release_1_3.rst` |
| The ECO routes every net again, because an incremental route of the changed nets crashed (trial 20) or did not converge (trial 22) in this OpenROAD; its later rounds run no hold repair unless hold is already below zero | `doc/flow.rst`, ECO on the routed database |
| A missing `clk` arrival at `u_core_reset_sync.stage1` in tree trial 12b, and DRT-1231 in incremental routes; the causes were not examined | `runs/closure.rst` |

## Targets and results

Figures come from the sign-off of run 30 (release 1.3; RTL `4e5e4c0`, flow `70a8bb3`) and from the project's scripts that its second `make signoff` ran, unless the row says otherwise. `runs/signoff.csv` holds run 30's recorded figures.
Power and IR drop are estimates, because the fakeram views are typical only.

| Target (specification) | Measured | Where from | State |
|---|---|---|---|
| Core clock 889 ps at SS with 5% OCV, 27 ps setup uncertainty | setup slack +28.1 ps at SS (+136.7 ps at TT, +195.6 ps at FF) | sign-off `slack` | met |
| Hold met at FF with 8 ps uncertainty | hold slack +9.7 ps at FF, +16.6 ps at TT, +24.6 ps at SS, both modes | sign-off `slack` | met |
| Clock tree | latency 306.5 ps, skew 78.5 ps at SS; `clk` port registers within 30.2 ps of the mean arrival (limit 44.45 ps); worst clock-pin slew 36.1 ps at TT (limit 60) | sign-off `clocks` | met |
| Ring clock 10 ns, asynchronous | crossings through two-flop synchronizers and a qualified holding register, all listed | sign-off `crossings`, `exceptions` | met |
| Modes `func` and `shift` (100 MHz) | both timed at three corners; shift hold +9.7 ps at FF | sign-off `slack` | met |
| Port budgets 400 / 485 / 445 / 320 ps, ring and scan 4 ns, scan ports in `func` 0 | held in the SDC through `at_mean_arrival` | sign-off `sdc` | met |
| Throughput: 32 x 32 x 8 from 16 channels at 10% within 5,000 cycles | 3,294 cycles, worst of four timesteps | bench run `workload` | met |
| Outline fixed at the RTL freeze, die at most 35,028 um2 | die 236.736 x 147.960 um (35,027 um2, 1.600:1), 54.08% at the floorplan | `make check-floorplan`, sign-off `size` | met |
| Pins: wide ports north in router order, LSB first; the rest south | order and sides held | `make check-floorplan`, sign-off `placement` | met |
| Signals on M1 to M7 | routed on M2 to M7, no wire above M7 | sign-off `routing` | met |
| Static IR drop within 3% per rail, macros at 4 and 6 mW | 1.05% VDD, 1.68% VSS at 105.1 mW of workload power | sign-off `ir`, `power` | met |
| SLVT at most 32% of cells | 0.11% of 63,495 cells | `scripts/check_vt.tcl` | met |
| Pick stage one cycle; last pick to port at most 8 cycles | 4 cycles, traced from each `spk_data` bit back through the register stages to the lanes' field registers; `make stage-balance-test` sees it fail at 9 | `scripts/stage_balance.tcl` | met |
| Stage balance: within 178 ps of the slowest stage | spread 87.3 ps | `scripts/stage_balance.tcl` | met |
| Register fanout at most 24 after placement, clones in scan | at most 24 (7,618 register outputs) | `scripts/check_fanout.tcl` | met |
| Full scan, eight chains within ten flops | 952 to 953 flops in each chain, 7,617 flops in the chains, 7,618 with `after_shift`; every chain shifts on the final netlist, and a shift that leaves a weight write pending keeps the weights; `after_shift`, the SRAM hold, is off the chains by design | `scripts/shift_sim.sh` | met |
| About 50,000 placed cells | 55,974 synthesized, 63,495 routed with the tree, repair, hold cells and scan | sign-off `size` | reported |
| Bit-exact against the model; bench, coverage, mutants | 10 runs pass on the RTL and on the final netlist; 100% lines and branches; 27 of 30 and 20 of 20 mutants caught | sign-off `bench`, `gatesim`, `coverage`, `mutants` | met |
| Final netlist equal to the RTL | equal to the synthesized netlist (`equiv`) and to the RTL (`rtl`, 6 of 6 items) | sign-off `equiv`, `rtl` | met |
| DRC and LVS | no marker beyond those that stock blocks show; no short or open; antenna not applicable (the kit has no antenna rules) | sign-off `drc`, `lvs` | met |
| Liberty and SDC slew, capacitance and fanout | worst data slew 286.2 ps at SS (limit 320), worst capacitance 19.74 fF at FF (limit 23.04); neither Liberty nor the SDC limits fanout | sign-off `electrical` | met |
| Flat timing across a hierarchy | nothing to judge: the design is one level | | not applicable |
| GDS, LEF, netlist, SPEF, SDC, SS and FF timing models | built by `make views`, one corner a session, and read back; ports agree in LEF, netlist and both models | `build/sce/views`, `scripts/check_views.tcl`, `doc/interface_timing.rst` | built |

## Hand-off views

`make views` writes the views of the finished block into `build/sce/views` and reads them back in a fresh session (`scripts/check_views.tcl`).
The integration notes (`doc/integration.rst`) give the pins, the grid, the clocks, the interface timing and the test protocol for the chip team.
The views of release 1.3 are those of run 30, and `runs/release_1_3.rst` lists their sizes and checksums (those of releases 1.1 and 1.2 are in their own records).

| File | Contents |
|---|---|
| `sce.gds` | layout of the block, without the macros' layout |
| `sce.lef` | outline, pins on M5, obstructions on M1 to M7, supply straps on M7 |
| `sce_ss.lib`, `sce_ff.lib` | timing models at SS and at FF, one corner a session, from the `func` constraints without a driving cell |
| `sce.v` | final netlist, scan inserted |
| `sce.spef` | parasitics extracted from the routed layout |
| `sce.sdc` | constraints of the `func` mode |

## RTL freeze

The RTL was frozen at commit `dfe6ac0`.
One change followed, in commit `833acdb`: the lane's stage P registers keep only their significant bits (sums 8 to 0, carries 9 to 1), because run 7g's comparison with the RTL found no partner for the 544 copies of the top bit that synthesis had merged.
`make lane-equiv` proves the new lane equivalent to the frozen one.
The outline stays that of the freeze: the die is 236.736 x 147.960 um (35,027 um2), given to the floorplan as a setting.
Routed in run 26, the standard cells cover 7,994 um2 (62,344 cells, taps and fill aside), beside 11,236 um2 of macros.
Commit `4e5e4c0` changes the weight memory's load port and adds the SRAM hold after a shift (`rtl/sce_weights.sv`, `rtl/sce.sv`, the SRAM wrappers); runs 29 and 30 laid the block out again from it, inside the same outline, and in run 30 the standard cells cover 8,077 um2 (63,495 cells).

## Building and testing

The project needs the installed `signoff` command (the sign-off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout with its Python module, Python 3 with NumPy, and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make ci` | the test command: model checks, the lane proof, four-state reset simulation of the RTL, `signoff run --only lock,design,bench,coverage,mutants`, and the flow to the placed database with the mode, floorplan and early sign-off checks |
| `make place`, `make route`, `make gds`, `make views` | the flow to a stage; each stage is redone only when the content of its inputs changes; `views` ends by reading the views back |
| `make interface-timing VIEWS_RUN='run N'` | port timing of the views against the budgets, for the integration notes |
| `make signoff THREADS=12` | the whole flow, the views, `signoff run signoff/sce.toml --record` (every check, both modes, SS, TT and FF) and the project's own scripts: scan shift simulation, four-state reset simulation, fanout, SLVT share, stage balance and the floorplan check; the closing runs pinned 12 threads for every stage |

`build/` is best made a link to a folder outside the checkout; the flow writes about 1 GB there.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `models/` holds plain-write simulation models of the two fakeram macros |
| `tb/` | the self-checking testbench, ten runs; coverage and mutants run in CI |
| `model/` | bit-exact reference model, its checks, and the generator of `tests/cases/` |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | Yosys and OpenROAD scripts, one per stage, with their settings |
| `scripts/` | the project's own checks: floorplan, fanout, Vt share, stage balance and latency, scan shift and four-state reset simulations; reports such as the hold-buffer census |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, flow, verification, design review |
| `runs/` | run table and records of the runs that decided something |
