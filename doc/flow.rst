Silistra-SCE physical flow
==========================

The ``sce`` block is built by our own scripts: Yosys for synthesis and OpenROAD for everything after it, one Tcl script per stage, driven by make.
Each stage reads the checkpoint of the stage before it from ``build/sce`` and writes its own, so a run can start again from any stage.
The outline, the macro band and the pin order are derived in the specification (section Floorplan), and the pin positions are listed in the integration notes (section Pins).

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 44

   * - Target
     - Script and settings
     - Checkpoint
     - Work
   * - ``synth``
     - ``flow/synth.tcl``, ``synth_settings.tcl``
     - ``1_synth.v``
     - RTL to ASAP7 cells at SS
   * - ``floorplan``
     - ``flow/floorplan.tcl``, ``floorplan_settings.tcl``
     - ``2_floorplan.odb``
     - fixed die and core, macro band, rows and taps, pins
   * - ``pdn``
     - ``flow/pdn.tcl``, ``pdn_settings.tcl``
     - ``3_pdn.odb``
     - power grid and supply connections
   * - ``scan``
     - ``flow/scan.tcl``
     - ``4_1_scan.odb``
     - every flop becomes a scan flop
   * - ``global``
     - ``flow/global.tcl``, ``place_settings.tcl``
     - ``4_2_global.odb``
     - port buffers, timing-driven global placement
   * - ``fanout``
     - ``flow/fanout.tcl``, ``place_settings.tcl``
     - ``4_3_fanout.odb``
     - clones of registers that drive more than 24 loads
   * - ``place``
     - ``flow/place.tcl``, ``place_settings.tcl``
     - ``4_place.odb``
     - electrical and setup repair, detailed placement

   * - ``stitch``
     - ``flow/stitch.tcl``, ``stitch_settings.tcl``
     - ``5_1_stitch.odb``
     - eight scan chains by placement, lockup latch
   * - ``cts``
     - ``flow/cts.tcl``, ``cts_settings.tcl``
     - ``5_2_cts.odb``
     - clock tree, SRAM and clock-gate taps, registers off trunk nets, leaf splitting
   * - ``restitch``
     - ``flow/restitch.tcl``, ``restitch_settings.tcl``
     - ``5_3_restitch.odb``
     - scan links reordered by leaf clock net
   * - ``cts_repair``
     - ``flow/cts_repair.tcl``, ``cts_settings.tcl``
     - ``5_4_cts_repair.odb``
     - setup and hold repair with propagated clocks
   * - ``grt``
     - ``flow/route.tcl`` (global step), ``route_settings.tcl``
     - ``6_1_grt.odb``
     - global route, repair on its parasitics
   * - ``shift_hold``
     - ``flow/shift_hold.tcl``
     - ``6_1_shift_hold.odb``
     - hold repair in shift mode on the global route
   * - ``route``
     - ``flow/route.tcl`` (detailed step)
     - ``6_2_route.odb``
     - detailed route
   * - ``eco``
     - ``flow/eco.sh`` with ``eco.tcl``, ``eco_route.tcl``, ``eco_hold.tcl``, ``eco_common.tcl``, ``eco_settings.tcl``
     - ``6_3_eco.odb``
     - repair on the extracted layout, full route from the guides, further hold rounds
   * - ``eco_swap``
     - ``flow/eco_swap.tcl``, ``eco_swap_settings.tcl``
     - ``6_4_swap.odb``
     - SLVT twins for drivers of slow pins, no wire change
   * - ``finish``
     - ``flow/finish.tcl``, ``finish_settings.tcl``
     - ``6_final.odb``
     - fill, final netlist, DEF and SPEF, final timing
   * - ``gds``
     - ``flow/gds.py``
     - ``6_final.gds``
     - layout streamed with the platform's layer map
   * - ``views``
     - ``flow/views.tcl``
     - ``views/``
     - GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC, then read back by ``scripts/check_views.tcl``

Running
-------

``make place`` runs the flow up to the placed database, and ``make redo-STAGE`` runs one stage again from its input (``make redo-global``, for example).
OpenROAD runs with ``THREADS`` threads (8 unless given on the command line).
A stage is run again only when the content of one of its inputs changes, that is its scripts and settings, the constraints, the checkpoint before it, or for synthesis the RTL named in ``design.json``.
Each stage keeps the hashes of its inputs in ``build/sce/stamps``, and the stamp is rewritten only when a hash differs, so a file that is saved again unchanged starts nothing.
Logs go to ``build/sce/logs`` and reports to ``build/sce/reports``.
Every stage from placement on writes ``STAGE_summary.txt`` (setup and hold slack, cells, cell area, SLVT share) and ``STAGE_paths.txt`` (the worst paths of each group).

These targets check the placed block:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Target
     - What it runs
   * - ``check-floorplan``
     - ``scripts/check_floorplan.tcl`` on the floorplan and placed databases
   * - ``check-modes``
     - each mode's SDC on the placed database, for names that match nothing, and ``check_setup`` in functional mode
   * - ``early``
     - ``signoff run signoff/sce.toml --early build/sce/4_place.odb``
   * - ``flow-ci``
     - the placed flow and the three targets above
   * - ``ir-estimate``
     - static drop of the placed grid at the assumed M8 crossings
   * - ``doc/sce_placed.png``
     - a picture of the placed block, drawn by ``flow/picture.py``

Two targets work on the hand-off views.
``check-views`` reads them back and compares their ports, which ``views`` also does after writing them.
``interface-timing`` writes the port timing tables of the integration notes (``doc/interface_timing.rst``) from the views and needs the run that made them, for example ``make interface-timing VIEWS_RUN='run 7g'``.

A stage stops with a line starting ``ERROR:`` when it meets one of these:

- an SDC name that matches nothing (every stage that reads the SDC, and ``check-modes``)
- an unconstrained endpoint or any other ``check_setup`` finding (global placement, and ``check-modes`` on the placed database)
- a macro outside the core, off the manufacturing grid or overlapping another (floorplan)
- a supply pin on no net or a grid that ``check_power_grid`` rejects (power grid), and a supply pin on no net after repair (placement)
- a register over the load limit (fanout and placement)
- a cell that ``check_placement`` rejects (fanout and placement)

``check_setup`` runs in a fresh session after placement, because in the repair session it reported nine endpoints behind the new tie cells (``scan_out`` and one D pin) as unconstrained, which a fresh session on the same database does not.
In shift mode only the names are checked, because OpenSTA passes no clock edge through a clock gate whose SE is held at 1, so every register behind a gate looks unclocked.
Sign-off's early run holds both modes to ``check_setup``.

``scripts/check_floorplan.tcl`` holds the flow's settings and its databases to the floorplan targets and prints one line for each check, ``PASS`` or ``FAIL``, with a non-zero exit status after any failure.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Check
     - Passes when
   * - settings
     - the flow sizes the core at 54% and the outline at 1.6:1
   * - utilization
     - cells, taps and macros cover 54% +- 0.5 of the core at the floorplan
   * - outline
     - the die is 1.6:1 within 0.005
   * - macros
     - each group has its count of macros by master and name, and no other macro exists
   * - macro placement
     - each macro is R0 or MY, inside the core, on the site grid, with its M4 pins on track, and each column reaches the north edge within a row
   * - macro orientation
     - MY macros face R0 macros across one channel, other neighbours abut or leave a gap with rows of 14 um, and the groups are flush west and east
   * - macro keep-out
     - no cell but a tap lies within the keep-out of a macro
   * - pins
     - every north pin is on the north edge, on M5, in the router's order, every south pin on the south edge in its order with ``clk`` at the middle, and no pin is elsewhere
   * - routing settings
     - the flow routes signals and clocks on layers up to M7
   * - routing layers
     - no pin, strap or wire lies above M7
   * - supply pins
     - the block's supply pins are on M7
   * - scan flops
     - every register is a scan flop whose SE is on the ``scan_en`` tree

The scan chains themselves are traced by the project's chain tracer on the stitched netlist.

Constraints
-----------

The constraints are in ps and fF, arranged by clock and interface.
``constraints/func.sdc`` and ``constraints/shift.sdc`` each read ``constraints/common.sdc``, which holds the derates and the port drivers, the same in both modes.
The flow times ``func`` at SS and FF, and sign-off times both modes at every corner.

.. list-table::
   :header-rows: 1
   :widths: 14 26 26 34

   * - Mode
     - ``clk``
     - ``ring_clk``
     - Case analysis
   * - ``func``
     - 889 ps
     - 10 ns, asynchronous
     - ``scan_en`` = 0
   * - ``shift``
     - 10 ns
     - 10 ns, in phase with ``clk``
     - ``scan_en`` = 1, ``rst_n`` = 1, ``ring_rst_n`` = 1

Both modes have 27 ps of setup and 8 ps of hold uncertainty on both clocks.
Cells and nets are derated by 5% early and late, and the fakeram macros by 10%, since their Liberty has a typical view only.
Every input is driven by a ``BUFx4_ASAP7_75t_R``, clocks included.

Port delays count from the mean clock arrival at the registers, through the ``at_mean_arrival`` procedure that sign-off provides.
Before the clock tree it gives the plain clock, and afterwards it adds the register nearest the mean arrival as the reference pin.
Every input and output has a minimum delay of 0.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Ports (functional mode)
     - Clock
     - Input, max
     - Output, max
     - Load
   * - ``smap_valid``, ``smap_addr``, ``smap_data``, ``smap_ready``
     - ``clk``
     - 400 ps
     - 400 ps
     - 5 fF
   * - ``wload_valid``, ``wload_addr``, ``wload_data``, ``wload_ready``
     - ``clk``
     - 485 ps
     - 485 ps
     - 5 fF
   * - ``spk_valid``, ``spk_addr``, ``spk_data``, ``spk_ready``
     - ``clk``
     - 445 ps
     - 445 ps
     - 5 fF
   * - ``seq_start``, ``seq_clear``, ``seq_done``
     - ``clk``
     - 320 ps
     - 320 ps
     - 10 fF
   * - ``ring_in``, ``ring_shift``, ``ring_update``, ``ring_out``
     - ``ring_clk``
     - 4 ns
     - 4 ns
     - 10 fF
   * - ``scan_in``, ``scan_out``
     - ``clk``
     - 1 ps
     - 1 ps
     - 10 fF

In shift mode every port takes 4 ns in and out (the ring ports on ``ring_clk``, all others on ``clk``) and every output a load of 10 fF.

The functional mode has three pairs of exceptions, each a ``set_max_delay -ignore_clock_latency`` of one ``clk`` period (889 ps) with a ``set_false_path -hold`` on the same paths.
There are no full false paths.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Paths
     - Reason
   * - from ``rst_n`` and ``ring_rst_n``
     - each pin goes only to the first stage of its own two-flop synchronizer
   * - ``ring_clk`` to ``clk``
     - the shadow register is loaded with the request and held until the acknowledge, and the core takes it two ``clk`` edges after the request reaches its synchronizer at the earliest
   * - ``clk`` to ``ring_clk``
     - the acknowledge and the core-ready level are single bits into ``ring_clk`` synchronizers

In functional operation ``scan_in`` reaches only deselected SI pins and ``scan_out`` carries no meaning, so the scan ports have no outside budget and are timed against ``clk`` over the whole period.
Their maximum delay is 1 ps rather than 0, because the reference pin lies a fraction of a picosecond from the mean arrival, and sign-off read an exact 0 as outside the budget.
The reset pins get a zero input delay, which gives them a clock.
In shift mode the exceptions are left out, so the scan link from the ``ring_clk`` flops to the ``clk`` flops keeps its hold check.

Synthesis
---------

Yosys reads the RTL with ``read_slang``, flattens it and runs the generic synthesis with Kogge-Stone carry look-ahead for the adders.
We leave out the kit's adder map (full and half adder cells) and let ABC map the look-ahead adders for delay.
ABC maps with a delay-oriented script (``map`` followed by buffering and sizing against its own timing estimate) onto the LVT cells alone.
The placement repair later swaps the cells that need it to SLVT, which keeps the SLVT share low and visible.
The platform's ``x1p`` and ``xp`` cells are not used, as in the kit's own flow.

Every flop is mapped to ``DFFHQNx1``, the one flop that ``SDFHx1`` replaces pin for pin, and ``DFFHQx4`` (which has no scan twin) is barred.
Registers take the names of the wires they drive before the flops are mapped, so the netlist keeps the RTL's register names.
The clock gates are the ``ICGx1_ASAP7_75t_R`` cells that the RTL instantiates, and the fakeram macros are read as black boxes from their Liberty views.
The cell counts go to ``reports/synth_cells.txt``.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Synthesized netlist, RTL freeze (``dfe6ac0``)
     - Count
   * - cells
     - 55,137
   * - flops
     - 7,325
   * - buffers
     - 3,916
   * - logic cells without buffers
     - 51,221
   * - standard cell area
     - 6,613 um2

Floorplan
---------

The outline is fixed at the RTL freeze and given in ``floorplan_settings.tcl``, so a later change of the RTL leaves it as it is.
It was sized from the frozen netlist: 6,613 um2 of cells, 11,236 um2 of macros and about 208 um2 of taps at 54% utilization needed a core of 33,440 um2.
The core height is a whole number of rows (0.27 um) that meets two conditions.
The 84 um macros must end within one row of the north core edge, and their M4 pins, which lie at 0.06 + k x 0.288 um inside the macro, must sit on the M4 tracks (0.012 + k x 0.048 um).
Both hold when the bottom of the macro band lies on a multiple of 0.048 um, that is for one row count in every eight.
This gave 540 rows (145.8 um) and a core width of 33,440 / 145.8 = 229.338 um, in whole sites.
The die is 1.6 times as wide as it is high, with four rows of margin at the south and north and 3.5 and 3.9 um at the west and east.
The stage still stops if the macro pins would leave the tracks, and reports the utilization that the present netlist gives.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Floorplan
     - Value
   * - die
     - 236.736 x 147.960 um (1.600:1, 35,027 um2)
   * - core
     - 229.338 x 145.800 um at (3.456, 1.080) um, 540 rows
   * - utilization at the floorplan, RTL freeze
     - 53.9% (cells, taps and macros over the core)
   * - macro band
     - y = 62.64 to 146.64 um

The macros are found by their masters and instance names (``*bitmap*``, ``*weight*`` and ``*membrane*``), never by a list, and the stage stops if a group does not have its expected count.
Within a group the columns alternate MY (pins east) and R0 (pins west), each on the site grid, so each pair faces a 16.4 um channel and neighbouring pairs abut on their pinless edges.
A keep-out of 1.08 um (four rows) surrounds every macro, which leaves rows of 14.2 um in each channel.
The bitmap group is flush with the west edge of the core and the membrane group with the east edge.
The weight pair goes as near the middle of the core as the band allows, but a gap beside it that could not hold rows of 14 um is closed.
For this core the space between the bitmap and membrane groups is 79.7 um wide.
Centred on the core, the weight pair would reach into the membrane group, so it abuts that group, and the single gap of 29.8 um lies between the bitmap group and the weight pair.

The rows are cut around the macros with the same keep-out, and ``tapcell`` puts a tap every 25 um along each row, in alternate positions from row to row.
It counts that distance from the west end of each row segment, so the short segments of the macro band (the channels and the gap) get endcaps but no tap.
The floorplan therefore adds one tap at the middle of every segment that has none, which keeps each cell there within half a segment of a tap.

The pins are placed by ``place_pin`` at computed positions on M5, as listed in the integration notes.
Each north bus is centred over the channel of the macros that it feeds (the spike output over the middle of the membrane group), at a pitch of 0.192 um (four M5 tracks).
The south pins have a pitch of 1.92 um, with ``clk`` at the middle of the edge.

Power grid
----------

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Layer
     - Width
     - Pitch
     - Purpose
   * - M1, M2
     - 0.018 um
     - 0.54 um
     - rails along the rows
   * - M5
     - 0.12 um
     - 5.4 um
     - straps over the core, joined to the M2 rails
   * - M6
     - 0.288 um
     - 5.4 um
     - straps over the core and the macros
   * - M7
     - 0.544 um
     - 10.8 um
     - straps over the whole block, the block's supply pins
   * - M5 over macros
     - 0.12 um
     - 2.16 um
     - macro grid down to the macros' M4 supply pins, up to M6

The vias between M6 and M7 take a cut pitch of 0.078 um, because the kit's deck wants 45 nm between V6 cuts, more than the 34 nm that pdngen uses by default.
The chip grid is assumed to run M8 straps at a pitch of 21.6 um for each net (VDD at an offset of 5.4 um, VSS half a pitch above), and the block is fed where they cross our M7 straps, 147 points a net.

``make ir-estimate`` analyzes the placed grid at SS with those sources.
The macros take the specification's 4 mW and 6 mW, and the logic switches at a tenth of the clock rate, for 68.5 mW in all.
The worst drop is 10.4 mV on VDD (1.65%) and 9.5 mV on VSS (1.51%), within the 2% that the grid is designed for.
The worst points are clock gate cells below the bitmap group, whose gated clock nets have no tree yet, and the macros' own worst drop is about 6.6 mV.
These figures are estimates, because the macro views are typical only and there is no workload activity and no clock tree yet.
Sign-off measures the final drop.

Scan flops
----------

``SDFHx1`` has the pins of ``DFFHQNx1`` and two more (``SI`` and ``SE``), so odb cannot swap the master in place.
``flow/scan.tcl`` rebuilds each flop under its own name with the same clock, data and output nets, puts ``SE`` on ``scan_en``, and until the chains are stitched ties ``SI`` to the flop's own ``QN``.
That keeps every SI pin timed, and gives each flop output the one scan load that it will carry in its chain.
The one exception is ``after_shift``, the flop that holds the SRAM chip enables low from a shift until the core reset acts.
It must hold a 1 after every shift, which no chain position can promise, so its ``SI`` goes on ``scan_en`` and it loads a 1 at every shift edge.

Placement
---------

Global placement first removes the synthesis buffers, since timing-driven placement buffers the nets again from the placed wires.
With ABC's buffers left in, its rebuffering pass took ten minutes more.
Every input and output then gets a port buffer.
``buffer_ports`` and ``repair_design`` both leave alone a net that case analysis holds, so ``scan_en`` gets its buffer from ``insert_buffer``, and the case analysis on ``scan_en`` is lifted while the placer and repair build its tree.
Without that, the unbuffered ``scan_en`` net (over 7,000 loads and tens of ns of slew) made the worst slack of the block, through the SRAM wrappers' chip enables.
The placement density is 0.6, because the cells cover only about 38% of the free core and would otherwise spread far apart.
Global placement runs timing-driven and routability-driven.

No register may drive more than 24 loads, counted through buffers and inverters, with its own SI pin and any output port among them.
``flow/fanout.tcl`` finds every register over that limit, splits its loads into groups of at most 23 by cutting the longer side of their bounding box, and gives every group but one a clone at the centre of its loads.
The original keeps the group with the worst slack, whose loads drew it to its place during timing-driven placement, and it keeps any output port.
A clone has the original's clock, data and scan enable, and a new inverter next to it where some of its loads saw the complement.
Clones share the original's data input, so a register that drives other registers can go over the limit once they are cloned, and the stage repeats until none is over (two passes on the present netlist).
The first stage of a synchronizer and the stage after it are never cloned.

The ``place`` stage repairs slew and capacitance, spreads tie cells, legalizes, repairs setup (with SLVT swaps allowed), legalizes again and mirrors cells to shorten wires.

Results
-------

Run 6 (RTL ``dfe6ac0``) placed with ideal clocks at SS:

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Checkpoint
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Cells
     - Cell area
   * - ``4_2_global``
     - 81.6 ps
     - 0
     - -14.3 ps
     - 54,015
     - 7,091 um2
   * - ``4_3_fanout``
     - -113.8 ps
     - -1,982 ps
     - -14.2 ps
     - 54,399
     - 7,196 um2
   * - ``4_place``
     - 13.8 ps
     - 0
     - -14.4 ps
     - 54,658
     - 7,236 um2

The fanout stage cloned 124 registers into 295 clones.
Its slack before repair is worse because the clones' nets are not buffered yet.
The hold figure is at FF before the clock tree and hold repair.
No cell was SLVT after placement.

Scan chains
-----------

``flow/stitch.tcl`` orders the scan flops along a Hilbert curve over the core and cuts the order into eight chains of 952 or 953 flops.
A flop whose ``SI`` the ``scan_en`` tree drives (``after_shift``) is left off the chains.
The ``ring_clk`` flops come first in chain 0, followed by a ``DLLx1`` lockup latch on ``ring_clk`` and then the ``clk`` flops.
The latch is transparent while its clock is low, so a bit launched by a ``ring_clk`` edge reaches the first ``clk`` flop half a period later, whichever tree is faster.
The flop in front of the latch is never a synchronizer's first stage, because sign-off's crossing check requires that stage to feed one flop of its own clock and nothing else.
Each chain starts at a ``scan_in`` port buffer and ends at a ``scan_out`` port buffer.
``scripts/shift_sim.sh`` shifts a pattern through every chain of the final netlist.
It then loads the weights, shifts in a pattern that leaves a weight write pending in the load pipeline, applies both resets and runs a timestep, whose spike word shows that the weights were kept.

Clock tree
----------

The tree is built by ``clock_tree_synthesis`` from the ``clk`` and ``ring_clk`` ports with ``BUFx4``, ``BUFx8`` and ``BUFx12`` (LVT) and sink clustering.
The builder places its buffers at their branch points without its own blockage moves (``-no_obstruction_aware``), and puts a buffer at least every 60 um of tree wire.
With those moves it had shifted the upper buffers of the east half off the macros to the centre of the core, so in run 12 they drove 90 to 137 um of wire to leaves between the membrane macros, and those leaves were clocked up to 98 ps after the lanes at FF.
The legalizer now moves a buffer that lands on a macro into the nearest row, and on run 12's placement the tree has 12 clock nets over 60 um instead of 30 (``runs/closure.rst``).
Five things are changed after the tree builder, each because the stock tree failed a check.

- The SRAM clock pins are taken off the tree before it is built, because the builder would give the macros a tree of their own, clocked far from their port registers. Each macro then gets a ``BUFx8`` at its clock pin, fed two levels above the leaf that clocks most of its input registers. The macro is clocked a little ahead of those registers, which covers much of its 50 ps hold time.
- The builder can leave a register on a trunk net among the leaf buffers, at the end of a long wire. One such register in run 7 read 63.4 ps of clock-pin slew at TT after routing, against the limit of 60 ps. Each register on a net that also drives leaf buffers is moved to the nearest leaf net under it, at the depth of its neighbours, or gets a ``BUFx4`` of its own where there is no such leaf (``reports/5_2_cts_trunk_registers.txt``).
- Leaf nets whose sinks spread over more than 25 um (half perimeter) are cut into compact groups of at most eight sinks, each under a ``BUFx4`` at its centre that takes the place of the leaf buffer. The builder had left the ``ring_clk`` registers and the gated settings on long leaf wires, with clock-pin slews of 150 to 330 ps. The number of groups follows the span of the whole net, so a group of unevenly spread sinks can still span a macro, and each group wider than 25 um is halved again until it fits. In run 13 a group of two settings registers 42 um apart, on both sides of a membrane macro, left one of them at 62.1 ps of clock-pin slew at TT.
- A clock gate hangs on a leaf of the tree and drives a branch of its own, so its registers are clocked later than the free-running ones. Each gate whose registers are late by more than 25 ps on average at SS is fed through a ``BUFx4`` next to it from one of the four nets above its leaf, whichever leaves the mean nearest the free-running mean. In the first routed run the settings behind the sequencer's gate were clocked 100 ps after the neurons they feed, and setup failed by 32.7 ps on those paths. On the placement of run 7 the gates of three lanes were 33 to 35 ps late and came within 7 ps.
- Sign-off holds every register on a port path to within 5% of the period (44.45 ps) of the mean ``clk`` arrival at each corner. In run 11 the spike FIFO's index registers sat on one late branch and read 67.1 ps at SS after routing, and some 50 ps already on the placement estimate of the tree. The port registers of each leaf whose mean is more than 20 ps late at SS are moved to a buffer of their own at their centre, fed from one of the four nets above the leaf, whichever brings them nearest the mean. Every feed level is tried with a ``BUFx4``, a ``BUFx8`` and a ``BUFx12``, and with a ``BUFx12`` beside the bypassed buffer that drives one ``BUFx4`` at the registers, and the trial nearest the mean whose registers stay under 45 ps of clock slew at SS, and which moves the mean arrival of the registers that its feed already clocks (through repeaters and clock gates) by no more than 5 ps, is kept. Those registers are collected once every tap holds its own, so that no feed's list holds the registers of another tap, which have no driver until their trials. Without that last condition trial 20 fed the taps of 6 registers of lane 5 and 3 of lane 7 from their clock gates' outputs through a ``BUFx12``, which delayed the gates' other 123 and 126 registers by some 30 ps and set the tree stage's 61.2 ps register skew; with it the same placement gave 49.4 ps (trial 21). In run 12 the taps were single ``BUFx4`` or ``BUFx12`` cells that drove up to 151 um of wire, and their registers read up to 174 ps of clock slew at SS after the route. Port registers on a leaf more than 20 ps early (the filter's chain ends behind its clock gates, 38 ps early) go behind one more ``BUFx4`` on their own leaf (``reports/5_2_cts_port_taps.txt``).

The constraints are then read again with ``::clock_tree_built`` set, so the port delays count from the register nearest the mean arrival.
Setup and hold are repaired in a stage of their own (``cts_repair``, hold with a margin of 13 ps at FF, derived under Hold margins below), after the scan links have been ordered on the tree.

Scan chains on the tree
-----------------------

The chains are stitched before the tree exists, so consecutive flops along the curve often hang on different leaf nets.
The SI pin's hold check in the Liberty holds whatever ``scan_en`` is, so the hold repair after the tree put delay cells on those links (in run 7a, 6,696 of its 7,988 hold buffers sat on links between two leaves).
``flow/restitch.tcl`` therefore orders every chain again on the built tree, before that repair.

Each chain keeps its flops, its ports and its length, and chain 0 keeps its ``ring_clk`` flops ahead of the lockup latch.
Within a chain (in chain 0 on either side of the latch) the flops are grouped by the net at their clock pin, so a flop behind a clock gate goes with the others on its gated leaf.
The groups are put on a path from the ``scan_in`` buffer (or the latch) to the latch (or the ``scan_out`` buffer) by nearest neighbour and 2-opt on their centres.
The flop that the stitch stage put first after the ``scan_in`` buffer or the latch stays first, because the sign-off comparison with the RTL failed in run 11 once the first flop of chain 3 was fed from another flop (``runs/restitch_rtl.rst``).
The last flop of each segment stays last as well, since a chain's last flop drives its ``scan_out`` port and the tree stage has already tapped it if it was late.
A link into a leaf that is clocked more than 5 ps later at FF than the leaf it leaves costs 2 um of wire for each ps beyond that, because such a link needs hold delay.
The flops of each group follow the same way from the link into the group towards the next group.
A synchronizer's first stage is never the last flop in front of the latch or the ``scan_out`` buffer, as in the stitch stage.

The SI pins are moved by odb onto the QN net of their new predecessor, so the chains invert exactly as before.
The buffers left on the old links then drive nothing and are removed, and a buffer that still feeds a functional load is kept.
No cell moves, so the stage needs no legalization.
The chains are traced again from their ports and held to their old flops, ends and latch, and ``reports/5_3_restitch.txt`` lists, per chain, the links that change leaf net, the links into a later clocked flop and the wire between the flops, before and after.
The new links get their hold delay from the repair that follows.

Routing
-------

Signals are routed on M2 to M7 and clocks on M4 to M7.
The global router holds back half of M2, 40% of M3, a quarter of M4 and M5 and a fifth of M6 and M7.
With a flat quarter on every layer, the detailed router met 24,282 markers after its first pass, most of them end-of-line spacing on M2, while the global route used only 21% of the resources.
Repair on global-route parasitics follows (slew, capacitance, setup, then hold with a margin of 12 ps), routed incrementally.

Shift-mode hold is repaired after that, on the same parasitics.
In shift mode the tester drives ``clk`` and ``ring_clk`` in phase, so the shadow-to-holding paths of the settings ring, which the functional constraints leave without a hold check, are timed, and the ``ring_clk`` tree is 137.1 ps shallower than the ``clk`` tree at SS (run 17's sign-off).
On the placement estimate this repair saw a tenth of the misses that the extracted layout gave, so it waits for the global route.
As in the ECO below, the case analysis is put on the scan flops' SE pins rather than on ``scan_en``, so the clock gates pass the clock and the registers behind them are timed, and the kit's delay cells are allowed.
That repair sees no functional setup, so the functional constraints are then read over the shift ones and setup and hold are repaired again, hold with the same 12 ps as the stage before (run 11a had stopped at the route gate after a delay cell landed on a functional path).

The detailed router starts only when setup at SS is no worse than -30 ps on the global route, and stops the stage if a net is left unrouted.

ECO on the routed database
--------------------------

``flow/eco.sh`` runs the ECO in three kinds of OpenROAD session, so that a crash of the router ends only its own session: ``flow/eco.tcl`` extracts the routed layout and repairs what the detailed route changed, ``flow/eco_route.tcl`` routes the block again, and ``flow/eco_hold.tcl`` extracts that route and checks hold.

#. The membrane's ``saturated`` registers end M1 and start M2, and the specification holds every stage to within 178 ps of the slowest. A stage's delay contains the clock skew of its worst path, and the routed tree clocks 150 of these registers, on 33 leaves, 10.0 to 20.3 ps before the mean at SS (run 17), where the placement estimates of the tree stage saw only a few ps. The registers of each leaf whose mean arrival at SS, taken midway between early and late as sign-off takes the ``clk`` mean, lies less than 15 ps after that mean are moved behind a ``BUFx4`` of their own at their centre, and behind a second one if they are still short of that. This shortens M1 and lengthens M2, which has some 200 ps to spare, and it comes first so that every hold repair below sees the later clock. On run 16's first route it took M1 from 849.0 to 825.2 ps (trial 16a). Up to run 23 only leaves more than 10 ps before the mean were moved: in run 17 one buffer was enough on each of 33 leaves, and the stage-balance script read M1 at 830.1 ps and M2 at 670.2 ps, 159.8 ps apart. With the shared trunk of release 1.2 the routed lanes are clocked 8 to 41 ps after the free-running registers (run 23, latest arrivals at SS), and run 23 read M1 at 865.2 ps against M2 at 665.5 ps (spread 199.7 ps); its ten worst M1 endpoints were neuron 11's registers, left on port taps at -2 to -4 ps (trial 24). With every leaf aimed past the mean, trial 25 moved all 256 registers of 66 leaves behind 112 buffers, to 15.2 to 38.0 ps after the mean, and read M1 at 838.6 ps and M2 at 689.5 ps on its ECO route (spread 149.1 ps).
#. Hold is repaired in shift mode, on the extracted parasitics. OpenSTA passes no clock edge through an ICG whose SE is held at 1, so with ``scan_en`` at 1 every register behind a clock gate would look unclocked. The case analysis is therefore put on the scan flops' SE pins alone, so the gates pass the clock as they do while the chains shift. The ``ring_clk`` flops are then clocked about 100 ps before the registers behind the ring's settings gate, and the 48 paths from the shadow register to ``pending_settings`` need that much delay. The kit's delay cells (``HB*``, barred elsewhere) are allowed for this repair.
#. The functional constraints are read over the shift ones. ``read_sdc`` adds to what is already read, so the shift mode goes first, because the functional false paths between the clocks would hide the paths above.
#. Drivers of clock nets whose worst clock pin reads over 60 ps of slew at SS are upsized one step, since sign-off holds clock pins to 60 ps at TT.
#. A register whose clock pin still reads over 55 ps of slew at SS gets a ``BUFx4`` of its own beside it, fed from the net above its driver, so that it keeps its depth in the tree. This is a guard behind the tree stage's leaf groups, for a pin that the route makes slower than its estimate.
#. Each net of the ``scan_en`` tree whose worst pin reads over 200 ps of slew at SS on the routed parasitics has its pins cut into compact groups of at most 12, each under a ``BUFx4`` at its centre. Placement estimates read these nets far below their routed slew, and in run 12 the port buffer's net of 56 SE pins read 337 ps after the first route (the limit is 320 ps).
#. A data net with more than 64 input pins whose worst pin reads over 240 ps of slew at either corner on the routed parasitics gets the same treatment, in groups of at most 24 under a ``BUFx6f``. ``repair_design`` upsizes drivers and buffers on wire estimates, so it leaves alone a net whose driver is already the largest buffer. In run 29, ``net5105`` (144 loads behind a ``BUFx24`` in the weight row merge) read 264.5 ps after the first route and 332.7 ps at FF after the ECO's third route, once the setup repair had upsized its loads, and three slew rounds left it over the limit.
#. Slew and capacitance are repaired with 10% margin (the ``scan_en`` tree with its case analysis lifted), then setup with 5 ps of margin and hold at FF with 20 ps, with the scan inputs (SI) left out; the SI pins then get the shift-mode margin of 13 ps once more, after the clock edits above. A scan link's hold check is the same in both modes, and in trial 24 the functional repair at 20 ps padded again, with 3,378 buffers, the links that the shift-mode repair had brought to 13 ps. The resizer estimates the nets it repairs from placement, because it builds a repaired net's parasitics from the routing guides that the database keeps when it has no estimate, and stopped on one whose guides reach one of its seven pins (RSZ-0074). Every other net keeps the parasitics extracted from the first route (``estimate_parasitics -placement``, then ``read_spef``). Up to release 1.1 all nets were estimated from placement, with a 25 ps margin, which padded 7,324 endpoints in run 17; on routed parasitics with 20 ps, trial 18 padded 3,302 and ended with 3,869 fewer hold buffers and hold +16.3 ps at FF, against +11.4 ps (``runs/hold_census.rst``).
#. The cells that were not changed are locked while the new and resized ones are legalized, so nothing else moves.
#. The global route runs incrementally around the repairs (``global_route -start_incremental`` before them, ``-end_incremental`` after), so the nets whose pins changed or moved get new guides and the others keep theirs. The session writes ``6_3_eco_edit1.odb``.
#. The route session destroys every signal wire and the detailed router routes the block from the guides. Markers or an unrouted net stop the stage.
#. The hold session extracts the route. Where functional hold at FF is still below zero, it repairs hold again on that extraction with the same margin, and where a data pin reads over 320 ps of slew at either corner (the Liberty limit) it splits the nets of more than 24 pins that are over it, as above, and repairs slew and capacitance with 10% margin; either writes the next round's database, which is routed in full again, up to three rounds in all, and what is left goes to sign-off. Otherwise it writes ``6_3_eco.odb``. The slew round was added after trial 24, whose second route gave one scan flop's net 20.9 fF of wire where the first route had 13.1 fF: its pins went from 271 to 371 ps, and the flop, already swapped to SLVT, still read 320.8 ps in sign-off.

Routing only the changed nets, with the other wires kept, was tried three times and does not work in the OpenROAD of this flow: with the old global route the router took up every net's guide, met about two million markers on the old wires and crashed (checkConnectivity on ``wload_data[57]``); with the incremental global route, in the repair's session, it crashed after "checkConnectivity break" on ``spk_addr[10]`` (trial 20); in a session of its own it reported 1.28 million violations in its first pass and ran out of memory at 26 GB (trial 22).
Routing everything again moved hold at FF by up to 16.8 ps at the endpoints under 40 ps on the ECO's parasitics (trial 18b), and 3 ps of guard makes the ECO's 20 ps margin.

Routing everything again leaves a few pins over the slew limits.
``flow/eco_swap.tcl`` then swaps the driver of each net with a data pin over 300 ps at SS (Liberty's limit is 320 ps), or a clock pin over 60 ps, to its SLVT twin, which has the same footprint and pins, so the wires stay as they are.
A clock pin whose slew comes from its leaf wire is not helped by this, and needs a buffer of its own in the tree stage.
The same stage then swaps the LVT cells of every path with less than 20 ps of setup slack at SS to their SLVT twins, round by round, because the second route can leave a few endpoints short (run 11: -10.5 ps on nine paths from the membrane macros of bank 1 and from ``wload_valid``). The limit was 5 ps up to release 1.1; trial 18's ECO left +15.0 ps, below run 17's +18.2 ps, and the swap of 37 cells on 5 paths under 20 ps gave +22.3 ps (trial 18b).
Clock buffers on those paths are left alone, because a faster root buffer moves the reference register of the port delays (run 11b missed hold at ``scan_in[6]`` by 0.3 ps that way), and run 11c took 76 cells to SLVT for +15.6 ps at SS.
A faster cell also shortens the hold paths through it, and the stage reports hold at both corners afterwards.
Last, the taps of the port registers change Vt where their registers lie more than 30 ps from the mean ``clk`` arrival at SS, RVT when early and SLVT when late, because routing moved the long taps of run 12 some 20 ps earlier than the tree stage had estimated. On run 12's routed database, before its ECO, the RVT twins moved three such taps from -42.1 to -28.6 ps and from -40.2 to -24.8 ps.

The finish stage fills the rows with fillers of every Vt flavour and writes the final database, DEF, netlist and SPEF.
ASAP7 has one set of extraction rules, so one SPEF serves both corners.

Hold margins
------------

Each hold repair pads endpoints up to a margin above the 8 ps hold uncertainty of the SDC, and the margin has to cover how far hold moves between the parasitics that the repair sees and the routed layout.
``scripts/hold_movement.tcl`` measures that movement by timing one database under a stage's estimate and under the SPEF extracted from it, endpoint by endpoint.
We ran it on run 17's first route and on the second-route and final databases of run 17 and trial 18b (run record *Hold margins from estimate to route*).
The figures count the endpoints under 40 ps at FF on the estimate, since those are the ones a repair pads or leaves near its margin, and leave out the scan links within one leaf, which are described below.

The tree and global-route stages take the loss that 99% of those endpoints stay within, because a repair on better parasitics follows them and picks up the last 1%.
The ECO takes the worst loss, because nothing repairs hold after it.
Each margin adds a guard of 3 ps, because all samples come from one placement and the statistics differ by up to 1.6 ps between its routes.

.. list-table::
   :header-rows: 1

   * - Repair
     - Parasitics
     - Loss at FF
     - Margin
   * - ``cts_repair``
     - placement estimate
     - 9.7 ps, 99% (run 17)
     - 13 ps
   * - ``grt``, and the functional repair of ``shift_hold``
     - global-route guides
     - 8.9 ps, 99% (run 17)
     - 12 ps
   * - ``eco``, functional mode
     - first route, placement estimate for changed nets, then a full second route
     - 16.8 ps, worst, ECO estimate to the second route (trial 18b)
     - 20 ps, and further rounds while functional hold at FF is below zero
   * - ``eco``, shift mode, and the scan inputs in the functional repair
     - as above
     - 9.9 ps, worst, scan links, ECO estimate to the second route (run 17)
     - 13 ps
   * - shift-mode repair of ``shift_hold``
     - global-route guides
     - 8.9 ps, 99%, guides to route (run 17, functional endpoints; shift mode not measured apart)
     - 12 ps

On placement estimates most of the loss between two leaves is clock skew that the routed tree adds (4.6 to 6.1 ps of it on average where an endpoint loses more than 5 ps), since clock wires are estimated as M5.
The guides see most of that skew, and the ECO, which reads the routed tree, all of it.

A scan link between two flops on the same leaf net carries no skew to speak of, and on run 17's first route the lowest such link read 14.4 ps without padding.
In the ECO's second route these links lost at most 9.9 ps (run 17), so they need no padding, and with their lowest estimate at 15.0 ps the stages before the ECO leave them alone.
Up to run 23 the ECO's single margin of 20 ps padded those under it as well (2,435 links in trial 18b), since the resizer takes one margin for every endpoint. The ECO now repairs the scan inputs at 13 ps in both modes, by holding them out of the functional repair at 20 ps with a hold false path that is lifted again before the 13 ps pass; the stage stops if the SI pins are still untimed after that.

Hand-off views
--------------

``make views`` writes the hand-off views into ``build/sce/views`` from the finished block.
The GDS is streamed by ``flow/gds.py`` from the final DEF, and ``flow/views.tcl`` writes the abstract LEF, the functional SDC and one timing model per corner, each model in a session of its own.
The netlist, the SPEF and the GDS are copies of the finish and GDS stages' files.
``scripts/check_views.tcl`` then reads the views back and compares their ports.

Writing the views again from the same database must give the same bytes, so that a rebuild can be compared with a release by its checksums.
Two views carry a date: the GDS in its library record and in every cell, and the SPEF in its ``*DATE`` line.
Both get one fixed date, taken from ``SOURCE_DATE_EPOCH`` when the environment sets it and otherwise the Unix epoch (1 January 1970, 00:00:00 UTC).
A rebuild matches a release record's GDS and SPEF checksums only when it runs with the release's ``SOURCE_DATE_EPOCH``, or without one if the release had none.
Release 1.1 was written before the date was fixed, so its two checksums carry the dates of run 17 and no rebuild can match them.

KLayout can only write zeros in place of the GDS dates, so ``flow/gds.py`` writes the stream with zeros, fills in the fixed date, and then renames the file into place.
It stops if a date field is not zero, a record cannot be parsed, or the number of dated records differs from the cells written plus the library.
The views stage copies the finish stage's SPEF with its ``*DATE`` line replaced, through a temporary file, and stops if the header has no such line.
A ``SOURCE_DATE_EPOCH`` that is not a whole number of seconds stops both stages.
Note that ``build/sce/6_final.spef`` itself still carries the time at which the finish stage wrote it, which only matters when that file is compared directly.

The SDC carries no date, but ``write_sdc`` puts the derates of the two fakeram masters in an order that changes with the thread count and the build folder's path, and repeats when both are the same.
Its checksum therefore holds only for a rebuild in ``build/sce`` at the release's thread count, and otherwise the SDC is compared line by line after sorting.
The experiment on trial 18b's views and their checksums are in the run record Hand-off views with a fixed date.
