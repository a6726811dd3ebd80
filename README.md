# Silistra-SCE

Silistra-SCE is the spiking convolution engine of an event-vision processor.
One engine computes one 3 x 3 convolution layer of a spiking network, one timestep at a time: sixteen lanes share a 4 x 4 tile of output positions and one output channel, pick the input spikes of their receptive fields one per kernel tap and cycle, add the selected INT8 weights into 18-bit sums, and update 16-bit leaky membranes that fire by threshold.
It is built as one flat ASAP7 hard macro, `sce`, at 1.125 GHz (889 ps) with ten fakeram SRAM macros.

![Routed sce block](doc/layout.png)

The picture is the routed block of run 26, release 1.2 (`make doc/layout.png`): the ten macros along the north edge (bitmap columns west, the weight pair, the membrane group east), M3 and M4 routing and the M7 straps.

**Release 1.2 is signed off at every target of the specification.**
It was built as run 26 (`runs/table.rst`), one uninterrupted `make signoff THREADS=12` from a fresh clone of commit `268c8c2` with an empty build folder, which took 3 h 05 min.
Its sign-off ended SIGNOFF PASS with 27 checks passed, every project script passed after it, and `make signoff` ended with exit status 0.
`signoff run signoff/sce.toml --release` then passed on the same build (`runs/release_1_2.rst`).
`signoff/pending` is empty.
Tag `v1.2` marks the commit that adds the records of that run; its RTL, constraints and flow are those of `268c8c2`.

Release 1.2 recovers area and hold cells from release 1.1 (commit `a5989df`, tag `v1.1`, run 17) and sets four goals of its own (specification, Recovery goals of release 1.2).
Against run 17 it has 62,344 routed cells instead of 69,548, 7,993.6 um2 of standard cells instead of 8,518, 4,972 hold cells instead of 12,297, 105.09 mW of workload power instead of 105.4, and setup +23.0 ps at SS instead of +18.2.
The `clk` tree is one tree with a shared trunk for gated and free-running registers, the hold margins of each stage come from measured movement, and the ECO repairs on the routed parasitics, routes the block again and repeats while hold or slew is short (`doc/flow.rst`).
Three goals are missed and recorded with their attempts and causes in `runs/recovery_1_2.rst`: hold cells (4,972 against 3,000; most are the post-tree repair's, a third of those at scan inputs), `clk` skew (78.8 ps against 50 ps; the route adds some 25 to 30 ps between free-running registers and lanes to the tree stage's 49.4 ps) and clock network power (6.49 mW against 6.35 mW; the 112 stage taps that keep the stage balance cost about 0.15 mW).
The mean insertion delay (303.5 ps), cells, area and workload power meet their goals.

Release 1.1 stays buildable from its tag; release 1.0 (commit `cf07fc4`, tag `v1.0`, run 14) had missed the stage-balance target by 7.8 ps.
Run 23, the first closing run of the release 1.2 flow, failed sign-off on routing, DRC and LVS (the ECO's lost patches) and on stage balance; both causes and their fixes are in the recovery record.

Other points that stay open or unexamined:

| Point | Where it is described |
|---|---|
| The timing models of run 26 give `scan_in[0]` a hold margin of -29.7 ps at SS against the `ring_clk` mean arrival; launched at the `clk` mean, as in shift mode, that becomes about +102.8 ps at SS and +44.0 ps at FF, derived from the models' tables and not timed flat | `doc/integration.rst`, Interface timing |
| Three mutants survive the port testbench (27 of 30 caught); the register checks that catch them are not kept, since sign-off cannot run them | `doc/verification.rst`, Mutant survivors |
| Recovery goals missed in release 1.2: 4,972 hold cells (goal 3,000), `clk` skew 78.8 ps (goal 50), clock network power 6.49 mW (goal below 6.35) | `runs/recovery_1_2.rst`, Goals |
| The ECO routes every net again, because an incremental route of the changed nets crashed (trial 20) or did not converge (trial 22) in this OpenROAD; hold at FF ended at +6.1 ps, and the ECO's second-round slew repair runs no hold repair unless hold is already below zero | `doc/flow.rst`, ECO on the routed database |
| A missing `clk` arrival at `u_core_reset_sync.stage1` in tree trial 12b, and DRT-1231 in incremental routes; not examined | `runs/closure.rst` |

## Targets and results

Figures come from the sign-off of run 26 (RTL `833acdb`, flow `268c8c2`, release 1.2) and from the project's scripts that its `make signoff` ran, unless the row says otherwise. `runs/signoff.csv` holds run 26's recorded figures.
Power and IR drop are estimates, because the fakeram views are typical only.

| Target (specification) | Measured | Where from | State |
|---|---|---|---|
| Core clock 889 ps at SS with 5% OCV, 27 ps setup uncertainty | setup slack +23.0 ps at SS (+119.7 ps at TT, +164.6 ps at FF) | sign-off `slack` | met |
| Hold met at FF with 8 ps uncertainty | hold slack +6.1 ps at FF, +10.5 ps at TT, +14.7 ps at SS, both modes | sign-off `slack` | met |
| Clock tree | latency 303.5 ps, skew 78.8 ps at SS; `clk` port registers within 32.6 ps of the mean arrival (limit 44.45 ps); worst clock-pin slew 32.9 ps at TT (limit 60) | sign-off `clocks` | met |
| Ring clock 10 ns, asynchronous | crossings through two-flop synchronizers and a qualified holding register, all listed | sign-off `crossings`, `exceptions` | met |
| Modes `func` and `shift` (100 MHz) | both timed at three corners; shift hold +6.1 ps at FF | sign-off `slack` | met |
| Port budgets 400 / 485 / 445 / 320 ps, ring and scan 4 ns, scan ports in `func` 0 | held in the SDC through `at_mean_arrival` | sign-off `sdc` | met |
| Throughput: 32 x 32 x 8 from 16 channels at 10% within 5,000 cycles | 3,294 cycles, worst of four timesteps | bench run `workload` | met |
| Outline fixed at the RTL freeze, die at most 35,028 um2 | die 236.736 x 147.960 um (35,027 um2, 1.600:1), 54.0% at the floorplan | `make check-floorplan`, sign-off `size` | met |
| Pins: wide ports north in router order, LSB first; the rest south | order and sides held | `make check-floorplan`, sign-off `placement` | met |
| Signals on M1 to M7 | routed on M2 to M7, no wire above M7 | sign-off `routing` | met |
| Static IR drop within 3% per rail, macros at 4 and 6 mW | 1.05% VDD, 1.57% VSS at 105.1 mW of workload power | sign-off `ir`, `power` | met |
| SLVT at most 32% of cells | 0.13% of 62,344 cells | `scripts/check_vt.tcl` | met |
| Pick stage one cycle; last pick to port at most 8 cycles | 4 cycles | `scripts/stage_balance.tcl` | met |
| Stage balance: within 178 ps of the slowest stage | P 792.2, A 715.7, M1 837.4, M2 684.7 ps (spread 152.8 ps) | `scripts/stage_balance.tcl` | met |
| Register fanout at most 24 after placement, clones in scan | at most 24 (7,624 register outputs) | `scripts/check_fanout.tcl` | met |
| Full scan, eight chains within ten flops | 953 flops in each chain; every chain shifts on the final netlist | `scripts/shift_sim.sh` | met |
| About 50,000 placed cells | 55,597 synthesized, 62,344 routed with the tree, repair, 4,972 hold cells and scan | sign-off `size` | reported |
| Bit-exact against the model; bench, coverage, mutants | 10 runs pass on the RTL and on the final netlist; 100% lines and branches; 27 of 30 and 20 of 20 mutants caught | sign-off `bench`, `gatesim`, `coverage`, `mutants` | met |
| Final netlist equal to the RTL | equal to the synthesized netlist (`equiv`) and to the RTL (`rtl`, 6 of 6 items) | sign-off `equiv`, `rtl` | met |
| DRC and LVS | no marker beyond those that stock blocks show; no short or open; antenna not applicable (the kit has no antenna rules) | sign-off `drc`, `lvs` | met |
| Liberty and SDC slew, capacitance and fanout | within the limits, the scan-enable tree too | sign-off `electrical` | met |
| Flat timing across a hierarchy | nothing to judge: the design is one level | | not applicable |
| GDS, LEF, netlist, SPEF, SDC, SS and FF timing models | built by `make views`, one corner a session, and read back; ports agree in LEF, netlist and both models | `build/sce/views`, `scripts/check_views.tcl`, `doc/interface_timing.rst` | built |

## Hand-off views

`make views` writes the views of the finished block into `build/sce/views` and reads them back in a fresh session (`scripts/check_views.tcl`).
The integration notes (`doc/integration.rst`) give the pins, the grid, the clocks, the interface timing and the test protocol for the chip team.
The views of release 1.2 are those of run 26, and `runs/release_1_2.rst` lists their sizes and checksums (those of release 1.1 are in `runs/release_1_1.rst`).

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
