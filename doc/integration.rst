Silistra-SCE integration notes
==============================

The chip uses nine copies of the ``sce`` hard macro, one per network layer, in a row along the event router.
Each copy sits with its long north edge against the router, which writes its spike map, loads its weights and takes its spike words.
The layer sequencer, the settings ring, the clocks, the resets and the scan pins reach it on the south edge.
The behaviour at the ports is specified in the interface specification, and the sizes and budgets behind this note are derived in the specification.

Measured figures come from run 30 (RTL ``4e5e4c0``, flow ``70a8bb3``, release 1.3), a complete run from a fresh clone, unless a table says otherwise.
The pins, obstructions and straps in its abstract LEF are the same as in run 26 (release 1.2), so those tables hold for both.
Run 30 passed every check of its sign-off.
The first sign-off of the build failed only because the pending list still expected the electrical check to fail, and a second sign-off of the same build, with that entry removed, passed.
The project's own checks that ran after it passed as well, the stage-balance check among them (see the specification, section Stage budgets).
The LEF, Liberty and netlist delivered with a run rule over the figures here.

Pins
----

Every signal pin is a 0.024 x 0.192 um rectangle on M5 that touches the die boundary, centred on an M5 track (x = 0.012 + 0.048 k um).
The die is 236.736 x 147.960 um, with its origin at the south-west corner.
The floorplan stage places the pins (``flow/floorplan.tcl``), and ``flow/floorplan_settings.tcl`` holds their layer, pitches and order.

.. list-table:: Pins in the LEF of run 30, with the centre x of the first and the last pin of each group
   :header-rows: 1
   :widths: 8 62 18 12

   * - Edge
     - Pins, west to east
     - x (um)
     - Pitch (um)
   * - north
     - ``smap_valid``, ``smap_ready``, ``smap_addr[0]`` to ``[8]``, ``smap_data[0]`` to ``[63]`` (75 pins)
     - 21.276 to 35.484
     - 0.192
   * - north
     - ``wload_valid``, ``wload_ready``, ``wload_addr[0]`` to ``[9]``, ``wload_data[0]`` to ``[63]`` (76 pins)
     - 100.860 to 115.260
     - 0.192
   * - north
     - ``spk_valid``, ``spk_ready``, ``spk_addr[0]`` to ``[13]``, ``spk_data[0]`` to ``[15]`` (32 pins)
     - 179.916 to 185.868
     - 0.192
   * - south
     - ``scan_in[0]`` to ``[7]``, ``scan_en``, ``ring_in``, ``ring_shift``, ``ring_update``, ``ring_out``, ``ring_rst_n``, ``ring_clk``, ``clk``, ``rst_n``, ``seq_start``, ``seq_clear``, ``seq_done``, ``scan_out[0]`` to ``[7]`` (28 pins)
     - 89.580 to 141.420
     - 1.92

Each north group is centred over the macros that it feeds.
The spike-map write lies over the channel of the bitmap macros at the west, the weight load over the channel of the weight pair, and the spike output over the membrane group at the east.
The groups follow the router's order (spike-map write, weight load, spike out), with valid and ready first and every bus LSB first from west to east.
The router's pins should follow the same order, so that no bus crosses another between the router and the engine.
``clk`` is at x = 118.380 um, the middle of the south edge, because the lane array behind it holds most of the flops.
The east and west edges have no pins, so neighbouring engines can be placed close together.

Layers and obstructions
-----------------------

The block routes its signals and its own grid on M1 to M7, and M8 and M9 belong to the chip.
The chip may route over the block on M8 and M9 only.
The LEF abstract is written with ``write_abstract_lef -bloat_occupied_layers``, so it obstructs each used layer as a whole.

.. list-table:: Obstructions in the LEF of run 30
   :header-rows: 1
   :widths: 35 65

   * - Layers
     - Obstruction
   * - M1 to M7, and the Vt implant layers
     - x = 3.456 to 232.794 um (the width of the core), over the full height of the die
   * - M8, M9
     - none, and the block has no shape on them (sign-off ``routing`` of run 30 found no wire above M7)

The strips west and east of the obstruction, 3.456 and 3.942 um wide, hold no geometry of the block.
Note that the M5 obstruction also covers the pin shapes, so the chip's router must reach each pin along M5 from outside the die edge.
No chip-level route has yet been tried against this abstract.

Power grid connection
---------------------

The block's supply pins are its vertical M7 straps, and the chip grid feeds them from M8.
The straps are built by ``flow/pdn.tcl`` with the sizes in ``flow/pdn_settings.tcl``, and they move only when the floorplan changes.

.. list-table:: M7 supply straps in the LEF of run 30
   :header-rows: 1

   * - Net
     - First strap, centre x (um)
     - Last strap, centre x (um)
     - Pitch (um)
     - Width (um)
     - Straps
     - y (um)
   * - VSS
     - 6.156
     - 222.156
     - 10.8
     - 0.544
     - 21
     - 1.071 to 146.889
   * - VDD
     - 7.244
     - 223.244
     - 10.8
     - 0.544
     - 21
     - 1.071 to 146.889

We assume that the chip runs horizontal M8 straps over the block at a pitch of 21.6 um for each net, and that every M8 strap is connected by V7 vias to every M7 strap of its net that it crosses.
The block's IR-drop analysis takes its sources at exactly those crossings.

.. list-table:: Assumed M8 straps of the chip grid (``m8_pitch`` and ``m8_offset`` in ``flow/pdn_settings.tcl``)
   :header-rows: 1

   * - Net
     - Strap centres, y from the block's origin (um)
     - Straps over the block
     - Crossings with the M7 straps
   * - VDD
     - 5.4 + 21.6 k (5.4 to 135.0)
     - 7
     - 147
   * - VSS
     - 16.2 + 21.6 k (16.2 to 145.8)
     - 7
     - 147

The chip should place each engine so that the chip's M8 VDD straps cross it 5.4 um above its origin, modulo 21.6 um.
``flow/power_sources.tcl`` (``make power-sources``) writes the crossings into the sign-off configuration, and sign-off's ``ir`` check holds each of them at the ideal supply.
If the chip's M8 straps fall elsewhere or lie further apart, the block's drop must be analysed again with the real crossings, by setting ``m8_pitch`` and ``m8_offset``, writing the sources again and running that check.

Supply current
~~~~~~~~~~~~~~

.. list-table:: Power and current of the ``workload`` testbench run (sign-off ``power`` of run 30, functional mode at SS)
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - Power (benchmark layer at 10% spike density, ``clk`` at 889 ps)
     - 105.1 mW
   * - Macros, of that
     - 83.8 mW
   * - Leakage, of that
     - 2.0 mW
   * - Current on each rail at 0.63 V
     - 167 mA
   * - Mean current through one M8 crossing
     - 1.13 mA

The power is computed with the SS cell libraries (0.63 V, 100 C) and the switching activity of that run, and the IR-drop analysis uses the same 0.63 V.
The macros' 83.8 mW is the power that their typical-only Liberty gives for the run (31.8 mW), plus the 52 mW that the specification counts for them (4 mW per 256x64 and 6 mW per 256x128 macro).
The power, the current and the drop below are therefore estimates.

Static IR drop
~~~~~~~~~~~~~~

The specification's limit is a static drop of 3% of 0.63 V (18.9 mV) on each rail at SS.
It is the block's own figure, measured from the assumed M8 crossings above, which the block's analysis holds at the ideal supply.
The chip grid's own drop, from the chip's supply down to those crossings, lies outside that figure and adds to it at every cell.
It is the chip team's to budget.
At the block's power density (3.1 W/mm2 over the core in run 30) we expect the chip grid to add 1.3 to 2.7% of 0.63 V (8.2 to 17.0 mV) on each rail.

.. list-table:: Static IR drop of the block from the M8 crossings (sign-off ``ir`` of run 30, 105.1 mW at SS, 0.63 V)
   :header-rows: 1

   * - Rail
     - Block's limit
     - Block, run 30
     - Worst point
   * - VDD
     - 18.9 mV (3%)
     - 6.61 mV (1.05%)
     - bitmap macro ``u_bitmap.g_macro[1].u_sram.u_ram`` at x = 11.8, y = 126.0 um
   * - VSS
     - 18.9 mV (3%)
     - 10.57 mV (1.68%)
     - clock buffer ``clkbuf_0_g_lane[7].u_lane.gclk`` at x = 101.5, y = 63.7 um

The block's grid was designed for 2% of its own, and VSS stays below that in run 30 (1.68%).
Because every crossing is held at the ideal supply, the chip grid's drop adds at its worst crossing of each net, not at the mean.

Clocks
------

``clk`` is the core clock (889 ps).
``ring_clk`` clocks the settings ring (10 ns), and it is asynchronous to ``clk``.
The chip need not relate the two clocks in functional operation, because every crossing between them inside the block goes through synchronizers.
``ring_clk`` may stop between settings transfers, and timesteps run on meanwhile.
It must run through a core reset and the bitmap clearing after it, because the ring sees the reset only through a ready level that it samples on ``ring_clk``.
Otherwise the settings must be updated again after the reset, or the engine waits for them.

The port budgets count from the mean clock arrival at the block's registers.
The chip's tree should therefore balance ``clk`` at the block's pin against its own registers at the router and the sequencer, with the mean arrival below as the block's insertion delay.

.. list-table:: Clock insertion delay in ps, run 30
   :header-rows: 1

   * - Clock
     - Corner
     - Mean arrival at the registers
     - Liberty min and max clock tree path (rise)
   * - ``clk``
     - SS
     - 306.5
     - 228.0 and 318.3
   * - ``clk``
     - TT
     - 225.4
     - no model delivered
   * - ``clk``
     - FF
     - 180.8
     - 144.6 and 209.7
   * - ``ring_clk``
     - SS
     - 168.9
     - 115.8 and 194.8
   * - ``ring_clk``
     - TT
     - 126.8
     - no model delivered
   * - ``ring_clk``
     - FF
     - 103.4
     - 76.8 and 135.1

The mean arrivals come from sign-off's ``clocks`` check on the extracted layout (its figures ``clock_arrival_*`` in the report of run 30), and the minimum and maximum paths from the delivered Liberty models of run 30 at SS and FF.
At SS the ``clk`` tree has a skew of 78.5 ps in run 30 (sign-off figure ``clock_skew_ns``).
The registers that drive or take the ``clk`` ports should lie within 44 ps (5% of the period) of the mean.
In run 30 the farthest of them at SS lies 30.2 ps away (``u_seq.credits[1]``, the spike-word credit count that ``spk_ready`` feeds, item ``port_skew/func/SS/clk`` of the ``clocks`` check), and 16.4 ps at FF and 21.6 ps at TT, so the check passes these items.
``wload_ready`` is its ready register ANDed with ``core_released``, the output of the core reset synchronizer, so sign-off's worst output path to that pin starts at ``core_released`` (+177.5 ps of setup slack at SS).
The report's single ``port_skew_ns`` figure (52.6 ps) is a different item, the ``ring_clk`` port registers at SS, whose limit is 500 ps.
The same check found the worst clock-pin slew at TT to be 36.1 ps, with none of the 7619 pins over the 60 ps limit.

Interface timing
----------------

The Liberty models give the setup and hold time of every input and the clock-to-output delay of every output, each against the rising edge of ``clk`` or ``ring_clk`` at the block's clock pin.
They therefore contain the block's clock tree.
The specification's port budgets count instead from the mean clock arrival at the block's registers, so we take that arrival from the delivered netlist, SPEF and SDC (``scripts/port_timing.tcl``) and compare at each edge:

* input setup margin: T - 27 ps - setup - A - budget
* input hold margin: A - hold - 8 ps
* output setup margin: A + T - 27 ps - budget - latest clock-to-output
* output hold margin: earliest clock-to-output - A - 8 ps

T is the clock period, A the mean arrival and the budget the specification's outside delay of the port, whose minimum is 0 for every port.
Outputs are read at the specification's load of the port (5 fF on the north edge, 10 fF on the south edge).
For example, in the views of run 30 the weight-load inputs at SS need at most 20.3 ps of setup, so with A = 273.3 ps they leave 889 - 27 - 20.3 - 273.3 - 485 = 83.4 ps to the 485 ps budget.
Each figure is the worst over the interface's bits and over rising and falling data.

Note that the models carry no on-chip variation.
For one arc, the setup of ``wload_valid`` in run 13, the SS model gave 30.1 ps, the netlist timed without the derate 34.5 ps, and the netlist with the derate 71.7 ps.
This comparison was not repeated on the views of run 30.
The last table therefore gives the slack of the same ports timed flat from the delivered netlist, SPEF and SDC, with the derate and the budgets, as sign-off judges them but without its input drivers.
The chip's timing run should derate the block's arcs by 5% as well, or keep the difference between the two tables in hand.
In run 30 the models give ``scan_in[0]`` a hold margin of +25.6 ps at SS and +12.5 ps at FF against the ``ring_clk`` mean arrival (run 26 had -29.7 ps and -30.2 ps).
The flat timing has no hold path from this input to compare with, because its input delay is set against ``clk`` and the functional constraints check no hold from ``clk`` to ``ring_clk``.
The scan row of the flat table (39.7 ps at SS, 17.2 ps at FF) is the slack of ``scan_in[1]`` at both corners, and the +12.8 ps and +0.1 ps once quoted for run 12 were likewise those of ``scan_in[2]``.
The input is static in functional operation and only matters while the chains shift, where both clocks run in phase and the shift constraints launch the scan inputs at the mean ``clk`` arrival.
A launch from the chip's own ``clk`` tree, balanced to the block's ``clk`` insertion delay, therefore comes 133.3 ps after the ``ring_clk`` mean at SS and 76.6 ps after it at FF (run 30's mean arrivals from the same views), which leaves about +158.9 ps at SS and +89.1 ps at FF.
These two figures are derived from the two tables and were not timed flat, so the chip's timing run should check the hold of this input against ``ring_clk`` in its shift mode.

``scan_en`` has no arcs in the functional models, because the mode holds it at 0.
``scan_in[0]`` leads into the chain of ``ring_clk`` registers, so the model times it against ``ring_clk``.
The scan ports have no outside budget in the functional mode and are timed over the whole period.
The resets have recovery arcs only and are left out of the tables.
``make interface-timing VIEWS_RUN='run N'`` writes the tables again from the views in ``build/sce/views``.

.. include:: interface_timing.rst

Resets
------

``rst_n`` resets the core and ``ring_rst_n`` the settings ring.
Both are active low and may be asserted and released asynchronously, because each goes through a two-flop synchronizer of its own clock inside the block.
The flops are reset synchronously after that, so each clock must run while its reset is low, and each reset must stay low for at least three periods of its clock.

At power-up the chip should take these steps:

#. Hold both resets low with both clocks running.
#. Release them, in either order. ``wload_ready`` rises about three ``clk`` cycles after ``rst_n`` rises, and ``smap_ready`` 256 cycles later, once the bitmap is clear.
#. Shift the settings into the ring and update them. After a ring reset the ring has no settings to send, and the engine takes no start before an update.
#. Load the weights and write the first spike map.
#. Start the first timestep with ``seq_clear`` high, because the membranes are not reset.

.. list-table:: One reset alone
   :header-rows: 1
   :widths: 14 50 36

   * - Reset
     - What it does
     - What the chip must do after it
   * - ``rst_n``
     - The running timestep is abandoned without ``seq_done``, and spike words not yet taken are lost. Both bitmap halves are cleared, which takes 256 cycles. The weights are kept, and every load that ``wload_ready`` accepted is stored. The engine's settings become invalid, and once the clearing has ended the ring sends its last settings again by itself, if it holds any.
     - Drop ``seq_start`` and keep it low until ``wload_ready`` has risen, since a request held through the reset is not taken. Write the spike map again and start with ``seq_clear`` high.
   * - ``ring_rst_n``
     - The ring's shift register and any update not yet sent to the core are cleared. A running timestep and the settings that the core holds are not affected.
     - Shift and update the settings again. Until then the ring has nothing to send after a core reset, and the engine would wait for an update.

The interface specification (section Resets) gives the edge at which each reset acts and the fate of a transfer accepted just before it.

Settings ring
-------------

The nine engines form one daisy chain of 48-bit shift registers on ``ring_clk``.
The controller drives ``ring_in`` of the first engine, each engine's ``ring_out`` drives the next engine's ``ring_in``, and the last engine's ``ring_out`` returns to the controller.
``ring_clk``, ``ring_shift`` and ``ring_update`` go to all nine engines in parallel.

The controller programs the chain in three steps:

#. It holds ``ring_shift`` high for 9 x 48 = 432 rising edges of ``ring_clk``. The last engine's settings go first, and each engine's bit 0 before its bit 47, so the first engine's bit 47 is sent last.
#. It drops ``ring_shift`` and raises ``ring_update`` for one edge, which copies every engine's register into its holding register.
#. It waits 6 ``ring_clk`` periods before it asks for a start that must use the new settings, or 12 when a core reset may have ended shortly before, since the update then waits for the ring's own resend. The interface specification gives the bounds (section Layer settings ring).

The bits that come back on the last engine's ``ring_out`` during the shift are the previous contents of the chain, which the controller can compare with the settings that it sent last time.
``ring_shift`` and ``ring_update`` must never be high at the same edge.
Settings that arrive during a timestep apply from the next start, so the controller may program the ring at any time.
A second update while a transfer is in flight waits for it, and the core ends up with the later one.
The field layout of the 48 bits is given in the interface specification.

``ring_out`` changes just after the rising edge and feeds the next engine's ``ring_in``, so the skew of ``ring_clk`` between neighbouring engines must stay below that clock-to-output delay.
The chip's timing run with the delivered models checks this hold path.

Start, done and the spike map
-----------------------------

The sequencer (``rtl/sce_seq.sv``) accepts a start only when the engine is idle, has settings, is not clearing its bitmap and has seen ``seq_start`` low since its last start or reset.
The layer sequencer and the router must keep these rules:

- Raise ``seq_start`` with ``seq_clear`` set for the timestep, and hold both until ``seq_done`` rises. The engine samples ``seq_clear`` at the edge that accepts the start, and that edge can come late when the engine waits for settings or for the clearing after a reset.
- Drop ``seq_start`` after ``seq_done`` rises. ``seq_done`` falls after the first edge at which ``seq_start`` is low, and the next request may be raised from the following cycle.
- A request that is dropped before ``seq_done`` rises does not stop the timestep. It runs to its end, and ``seq_done`` is then high for one cycle only.
- Set ``seq_clear`` for the first timestep after a core reset, and for the first one after settings that change TX, TY or OC, since the membrane rows then belong to other neurons.
- Load weights only between timesteps. ``wload_ready`` falls in the cycle after a start is accepted and rises in the cycle after ``seq_done`` rises, and a load accepted in the cycle of the start still belongs to that timestep.
- Have every spike-map write of a timestep accepted no later than the edge that accepts its start. A write accepted one cycle later belongs to the next timestep.
- Write only words inside the map that the next start will read (``smap_addr`` below 2 G TX TY under the settings that this start applies). A word outside it is neither read nor cleared, and it stays until a core reset, so a later, larger layer would read it.

``seq_done`` rises only after the last spike word has been taken at the port, so a sequencer that has seen it knows that every word of the timestep has left the engine.

Spike words to the next layer
-----------------------------

The router carries each spike word of layer n into the spike map of layer n + 1.
Both layers have the same map size, so tile t of layer n is block t of layer n + 1, and output channel ``oc`` of layer n is input channel ``oc`` of layer n + 1.
With G' channel groups in layer n + 1, a spike word {``oc``, ``tile``, 16 bits} becomes:

.. list-table::
   :header-rows: 1

   * - Field
     - Value
   * - channel quad
     - ``oc / 4``
   * - ``smap_addr``
     - ``2 G' tile + oc / 4``
   * - bits of ``smap_data``
     - ``16 (oc mod 4) + 4 r + c``, from spike bit ``4 r + c``

A spike-map write replaces the whole 64-bit word, so the four channels of one quad must be merged into one write.
Writing them one by one would leave only the last.
This is easy, because the engine sends the channels of a tile in order from 0 upwards, so the four words of a quad arrive one after another.
If layer n has a number of output channels that is not a multiple of four, the last quad of each tile is written after its last channel.
A merged word of all zeros need not be written, because the half being filled starts clean.

For example, with G' = 1, the words for tile 9 and channels 4 to 7 all go to ``smap_addr`` 2 x 9 + 1 = 19.
If channel 5 sends ``0x0021`` and the other three send zeros, the router writes ``0x0000_0000_0021_0000`` there.

The writes of layer n's timestep belong to the next timestep that layer n + 1 starts.
The sequencer should therefore start layer n + 1 only after ``seq_done`` of layer n and after the router has had its last merged write accepted.
A write accepted in the same cycle as the start still counts for that timestep.
Layer n may run its next timestep once layer n + 1 has accepted the start of this one, because its writes then go to the half that layer n + 1 is not reading.

Scan
----

The block has full scan in eight chains, from ``scan_in[i]`` to ``scan_out[i]``, stitched after placement.
Every flop is on a chain except ``after_shift``, which holds the SRAM chip enables low after a shift.
Its scan input is tied to ``scan_en``, so it loads a 1 in every shift, and it is cleared when the core reset takes effect.
Each flop's inverted output feeds the next scan input, so a chain with an odd number of flops returns its data inverted.

.. list-table:: Scan chains of run 30, traced on the final netlist by the scan shift simulation
   :header-rows: 1
   :widths: 12 58 30

   * - Chain
     - Flops
     - ``scan_out`` against ``scan_in``
   * - 0
     - 953 (158 ``ring_clk`` flops, the lockup latch ``scan_lockup0``, then 795 ``clk`` flops)
     - inverted
   * - 1 to 7
     - 952
     - not inverted

The chains hold 7,617 flops, and with ``after_shift`` the block has 7,618.
The shift simulation sent a random pattern through every chain of that netlist and saw each bit leave after exactly the chain's length.
It reports the length of each chain only, and the split of chain 0 follows the stitch order.
The 158 ``ring_clk`` flops and the lockup latch were counted by tracing the ``ring_clk`` tree of run 30's final database, which reaches 159 sinks, the latch among them.
A shift must follow the shift mode of the constraints:

- ``scan_en`` is high, and ``rst_n`` and ``ring_rst_n`` are held high (inactive) for the whole shift.
- ``clk`` and ``ring_clk`` both run at 100 MHz from one tester source, in phase, and the scan pins keep the 4 ns budgets of the shift mode.
- The lockup latch is a ``DLLx1`` on ``ring_clk``, open while ``ring_clk`` is low, so the bit leaving the last ``ring_clk`` flop of chain 0 reaches the first ``clk`` flop half a period later. This gives the crossing about half a period of margin against skew between the two clocks.
- The SRAM chip enables are held low while ``scan_en`` is high and from then until the core reset takes effect, so the memories keep their contents through a shift and the core reset after it.

A shift leaves arbitrary values in every flop of the chains, the reset synchronizers included, so both resets must be applied before functional operation resumes.
Only the shift is a timed mode.
A capture cycle with ``scan_en`` low is timed by the functional constraints, which check no hold between ``clk`` and ``ring_clk``, so the test program should mask captures that cross the two clocks.
In functional operation ``scan_en`` must be low and ``scan_out`` carries no meaning.

Estimates from the SRAM views
-----------------------------

The kit's fakeram macros come with an abstract LEF and a Liberty view at the typical corner only (0.7 V, 25 C), and with no layout.
These results rest on those views and are estimates:

- The slack of the internal paths that start or end at a macro. Our analysis derates the macros by 10% instead of 5%.
- The power, the supply current and the IR drop above. The macros make up 83.8 of the 105.1 mW in run 30.
- The macro sizes, and with them the outline and the macro band.

No port reaches a macro without a register between them, so the port arcs of the delivered Liberty models do not pass through a macro's timing view.
The GDS carries no layout for the ten macro instances, and sign-off's DRC and LVS took them as their LEF pins only.

Hand-off views
--------------

``make views`` builds the hand-off views from the final routed database into ``build/sce/views``, always under the same names:

==================  ==========================================================
File                Contents
==================  ==========================================================
``sce.gds``         layout of the block, a copy of the streamed ``6_final.gds``
``sce.lef``         outline, pins, obstructions, supply straps on M7
``sce_ss.lib``      timing model at SS (library ``sce_ss``)
``sce_ff.lib``      timing model at FF (library ``sce_ff``)
``sce.v``           final Verilog netlist, with scan inserted
``sce.spef``        extracted parasitics
``sce.sdc``         constraints of the ``func`` mode, as the models were written from them
==================  ==========================================================

Each Liberty model is written in an OpenROAD session of its own, with only its corner loaded, because with both corners loaded the fast model takes the slow clock-to-output delays.
The models are written from the functional constraints without their ``set_driving_cell``, since the model would otherwise count the driver of the clock port into every arc.
The delivered SDC therefore has no driving cell either, and the chip's own drivers take its place.
The shift mode is not modelled.

After writing them, ``make views`` reads the views back in a fresh session (``scripts/check_views.tcl``, also ``make check-views``).
The LEF, the netlist and both Liberty models must list the same ports with the same direction and bus width.
A missing or unreadable view, or one without ports, stops the target.

The sign-off state of the delivered views is given in the README.
