# Silistra-SCE

Silistra-SCE is the spiking convolution engine of an event-vision processor.
One engine computes one 3 x 3 convolution layer of a spiking network, one timestep at a time: sixteen lanes share a 4 x 4 tile of output positions and one output channel, pick the input spikes of their receptive fields one per kernel tap and cycle, add the selected INT8 weights into 18-bit sums, and update 16-bit leaky membranes that fire by threshold.
It is built as one flat ASAP7 hard macro, `sce`, at 1.125 GHz (889 ps) with ten fakeram SRAM macros.

![Routed sce block](doc/layout.png)

The picture is the routed block of run 13 (`make doc/layout.png`): the ten macros along the north edge (bitmap columns west, the weight pair, the membrane group east), M3 and M4 routing and the M7 straps.

**Status: not signed off.** The latest closing run (run 13 in `runs/table.rst`, record `runs/closure.rst`) was one uninterrupted `make signoff THREADS=12` from a fresh clone of commit `ea443c3` with an empty build folder, and took 3 h 7 min.
Its sign-off ended SIGNOFF FAIL with 27 checks passed and one failed: `clocks`, on one clock pin of 7,625 (`pending_settings[31]`, 62.1 ps of slew at TT against 60).
Setup, hold, port skew, electrical rules and the comparison with the RTL all pass, and so do every one of the project's scripts.
The open item is listed in `signoff/pending`.
Since run 13 the ECO gives a register whose clock pin reads over 55 ps at SS a clock buffer of its own before it routes the block again, and the shift-mode hold stage keeps a hold margin of 15 ps instead of the ECO's 25 (commit `323543a`). Both were checked on run 13's routed database up to the ECO's legalization, and neither has been through a route.
No run has given SIGNOFF PASS, so release 1.0 has not been made.

## Targets and results

Figures come from the sign-off of run 13 (RTL `833acdb`, flow `ea443c3`) and from the project's scripts that its `make signoff` ran, unless the row says otherwise. `runs/signoff.csv` holds run 13's recorded figures.
The stage delays come from the stage-balance script as it stands (commit `87dbc47`), run afterwards on run 13's final database. The script that ran inside run 13 timed the wires as free, and passed it at a spread of 92.7 ps.
Power and IR drop are estimates, because the fakeram views are typical only.

| Target (specification) | Measured | Where from | State |
|---|---|---|---|
| Core clock 889 ps at SS with 5% OCV, 27 ps setup uncertainty | setup slack +5.3 ps at SS (+126.3 ps at TT, +169.9 ps at FF) | sign-off `slack` | met |
| Hold met at FF with 8 ps uncertainty | hold slack +18.2 ps at FF, +21.0 ps at TT, +22.3 ps at SS, both modes | sign-off `slack` | met |
| Clock tree | latency 305 ps, skew 83 ps at SS; port registers within 30.0 ps of the mean arrival (limit 44.45 ps); worst clock-pin slew 62.1 ps at TT on one pin (limit 60) | sign-off `clocks` | open (`signoff/pending`) |
| Ring clock 10 ns, asynchronous | crossings through two-flop synchronizers and a qualified holding register, all listed | sign-off `crossings`, `exceptions` | met |
| Modes `func` and `shift` (100 MHz) | both timed at three corners; shift hold +18.2 ps at FF | sign-off `slack` | met |
| Port budgets 400 / 485 / 445 / 320 ps, ring and scan 4 ns, scan ports in `func` 0 | held in the SDC through `at_mean_arrival` | sign-off `sdc` | met |
| Throughput: 32 x 32 x 8 from 16 channels at 10% within 5,000 cycles | 3,294 cycles, worst of four timesteps | bench run `workload` | met |
| Outline fixed at the RTL freeze, die at most 35,028 um2 | die 236.736 x 147.960 um (35,027 um2, 1.600:1), 54.0% at the floorplan, 59.6% routed | `make check-floorplan`, sign-off `size` | met |
| Pins: wide ports north in router order, LSB first; the rest south | order and sides held | `make check-floorplan`, sign-off `placement` | met |
| Signals on M1 to M7 | routed on M2 to M7, no wire above M7 | sign-off `routing` | met |
| Static IR drop within 3% per rail, macros at 4 and 6 mW | 1.06% VDD, 1.75% VSS at 105.4 mW of workload power | sign-off `ir`, `power` | met |
| SLVT at most 32% of cells | 0.10% (71 of 69,509 cells) | `scripts/check_vt.tcl` | met |
| Pick stage one cycle; last pick to port at most 8 cycles | 4 cycles | `scripts/stage_balance.tcl` | met |
| Stage balance: within 178 ps of the slowest stage | P 814.1, A 730.2, M1 882.3, M2 725.7 ps (spread 156.6 ps) | `scripts/stage_balance.tcl` | met |
| Register fanout at most 24 after placement, clones in scan | at most 24 (7,624 register outputs) | `scripts/check_fanout.tcl` | met |
| Full scan, eight chains within ten flops | 953 flops in each chain; every chain shifts on the final netlist | `scripts/shift_sim.sh` | met |
| About 50,000 placed cells | 55,597 synthesized, 69,509 routed with the tree, repair, 12,358 hold buffers and scan | sign-off `size` | reported |
| Bit-exact against the model; bench, coverage, mutants | 10 runs pass on the RTL and on the final netlist; 100% lines and branches; 27 of 30 and 20 of 20 mutants caught | sign-off `bench`, `gatesim`, `coverage`, `mutants` | met |
| Final netlist equal to the RTL | equal to the synthesized netlist (`equiv`) and to the RTL (`rtl`, 6 of 6 items) | sign-off `equiv`, `rtl` | met |
| DRC and LVS | no marker beyond those that stock blocks show; no short or open; antenna not applicable (the kit has no antenna rules) | sign-off `drc`, `lvs` | met |
| Liberty and SDC slew, capacitance and fanout | within the limits, the scan-enable tree too | sign-off `electrical` | met |
| Flat timing across a hierarchy | nothing to judge: the design is one level | | not applicable |
| GDS, LEF, netlist, SPEF, SDC, SS and FF timing models | built by `make views`, one corner a session, and read back; ports agree in LEF, netlist and both models | `build/sce/views`, `scripts/check_views.tcl`, `doc/interface_timing.rst` | built |

## Hand-off views

`make views` writes the views of the finished block into `build/sce/views` and reads them back in a fresh session (`scripts/check_views.tcl`).
The integration notes (`doc/integration.rst`) give the pins, the grid, the clocks, the interface timing and the test protocol for the chip team.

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
Routed in run 13, the standard cells cover 8,508 um2 (69,509 cells, taps and fill aside), beside 11,236 um2 of macros.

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
| `scripts/` | the project's own checks: floorplan, fanout, Vt share, stage balance and latency, scan shift and four-state reset simulations |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, flow, verification, design review |
| `runs/` | run table and records of the runs that decided something |
