Silistra-SCE integration notes
==============================

The chip uses nine copies of the ``sce`` hard macro, one per network layer, in a row along the event router.
Each copy sits with its long north edge against the router, which writes its spike map, loads its weights and takes its spike words.
The layer sequencer, the settings ring and the scan and clock pins reach it on the south edge.
The behaviour at the ports is specified in the interface specification, and the sizes and budgets behind this note are derived in the specification.

Pins
----

All signal pins are on M5, at the die boundary.
The exact coordinates are in the delivered LEF, which rules over this table.

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - Edge
     - Pins, west to east
     - Placement
   * - north
     - ``smap_valid``, ``smap_ready``, ``smap_addr[0]`` to ``[8]``, ``smap_data[0]`` to ``[63]``
     - 0.192 um pitch, centred over the bitmap macros' channel, at the west
   * - north
     - ``wload_valid``, ``wload_ready``, ``wload_addr[0]`` to ``[9]``, ``wload_data[0]`` to ``[63]``
     - 0.192 um pitch, centred over the weight macros' channel, in the middle
   * - north
     - ``spk_valid``, ``spk_ready``, ``spk_addr[0]`` to ``[13]``, ``spk_data[0]`` to ``[15]``
     - 0.192 um pitch, centred over the membrane group, at the east
   * - south
     - ``scan_in[0]`` to ``[7]``, ``scan_en``, ``ring_in``, ``ring_shift``, ``ring_update``, ``ring_out``, ``ring_rst_n``, ``ring_clk``, ``clk``, ``rst_n``, ``seq_start``, ``seq_clear``, ``seq_done``, ``scan_out[0]`` to ``[7]``
     - 1.92 um pitch, with ``clk`` at the middle of the edge
   * - top
     - ``VDD`` and ``VSS``, the block's vertical M7 straps
     - across the whole block

The three north groups follow the router's order (spike-map write, weight load, spike out), and every bus runs LSB first from west to east.
The router's own pins should follow the same order, so that no bus crosses another between the router and the engine.
The east and west edges have no pins, so neighbouring engines can be placed close together.
Routing inside the block uses M1 to M7, and M8 and M9 are left to the chip.

Clocks and resets
-----------------

===============  ======================================================================================
Pin              As seen from outside
===============  ======================================================================================
``clk``          core clock, 889 ps, from the chip's core clock tree
``ring_clk``     settings ring clock, 100 MHz, asynchronous to ``clk``, shared by the nine engines
``rst_n``        core reset, active low, asynchronous assertion, synchronized inside
``ring_rst_n``   ring reset, active low, asynchronous assertion, synchronized inside
``scan_en``      high only in scan shift, when the tester runs both clocks at 10 ns in phase
===============  ======================================================================================

Each reset needs its own clock running while it is asserted, and its minimum length is given in the interface specification.
The two resets are independent.
A core reset abandons a running timestep and clears the engine's settings, and the ring then sends them again by itself, so the controller does not need to reprogram the engine.
The interface specification lists what each reset does.

The chip side of each port may use the outside delay in the specification's port budget table.
In the chip's own timing run, the block's Liberty models take the place of these budgets.

Assumed chip grid
-----------------

The block's supply pins are its vertical M7 straps, over the whole block.
We assume that the chip grid runs horizontal M8 straps over the block at a pitch of 21.6 um for each net, VDD at an offset of 5.4 um and VSS half a pitch above it, and that every M8 strap connects to every M7 strap of its net that it crosses.
These are the values that the flow's power-grid settings use, and the block's IR-drop analysis takes its sources at exactly those crossings.
If the chip's M8 pitch is coarser, the chip team must confirm the block's drop again with its own pitch.

The block's limit is a static drop of 3% of the supply on each rail at SS, measured from the M8 crossings.
The chip grid's own drop, from the bumps down to M8, lies outside that figure and must be budgeted by the chip team on top of it.

Spike words to the next layer
-----------------------------

The router carries each spike word of layer n into the spike map of layer n + 1.
Both layers have the same map size, so tile t of layer n is block t of layer n + 1, and output channel ``oc`` of layer n is input channel ``oc`` of layer n + 1.
With G' channel groups in layer n + 1, a spike word {``oc``, ``tile``, 16 bits} becomes:

=========================  ==================================================
Field                      Value
=========================  ==================================================
channel quad               ``oc / 4``
``smap_addr``              ``2 G' tile + oc / 4``
bits of ``smap_data``      ``16 (oc mod 4) + 4 r + c``, from spike bit ``4 r + c``
=========================  ==================================================

A spike-map write replaces the whole 64-bit word, so the four channels of one quad must be merged into one write.
Writing them one by one would leave only the last.
This is easy, because the engine sends the channels of a tile in order from 0 upwards, so the four words of a quad arrive one after another.
If layer n has fewer output channels than a multiple of four, the last quad of each tile is written after its last channel.
A merged word of all zeros need not be written, because the half being filled starts clean.

For example, with G' = 1, the words for tile 9 and channels 4 to 7 all go to ``smap_addr`` 2 x 9 + 1 = 19.
If channel 5 sends ``0x0021`` and the other three send zeros, the router writes ``0x0000_0000_0021_0000`` there.

The writes of layer n's timestep belong to the next timestep that layer n + 1 starts.
The sequencer should therefore start layer n + 1 only after ``seq_done`` of layer n and after the router has had its last merged write accepted.
A write accepted in the same cycle as the start still counts for that timestep.
Layer n may run its next timestep while layer n + 1 runs this one, because the writes go to the half that layer n + 1 is not reading.

Settings ring
-------------

The nine engines form one daisy chain of 48-bit shift registers on ``ring_clk``.
The controller drives ``ring_in`` of the first engine, each engine's ``ring_out`` drives the next engine's ``ring_in``, and the last engine's ``ring_out`` returns to the controller.
``ring_clk``, ``ring_shift`` and ``ring_update`` go to all nine engines in parallel.

To program the chain, the controller:

#. holds ``ring_shift`` high for 9 x 48 = 432 rising edges of ``ring_clk``, sending the last engine's settings first, each engine's bit 0 first, so that the first engine's bit 47 is sent last;
#. drops ``ring_shift`` and raises ``ring_update`` for one edge, which copies every engine's register into its holding register;
#. waits for the transfer to the core (its time is given in the interface specification) before it asks for a start that must use the new settings.

The bits that come back on the last engine's ``ring_out`` during the shift are the previous contents of the chain, which the controller can compare against the settings it sent last time to check the chain.
``ring_shift`` and ``ring_update`` must never be high at the same edge.
Settings that arrive during a timestep apply from the next start.
The field layout of the 48 bits is given in the interface specification.

Because ``ring_out`` changes just after the rising edge and feeds the next engine's ``ring_in``, the skew of ``ring_clk`` between neighbouring engines must stay below that clock-to-output delay.
The chip's own timing run with the delivered models checks this hold path.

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

The fakeram macros have typical views only, so every timing figure in the Liberty models that passes through a macro is an estimate, derated by 10% in our own analysis.
The kit has no layout for the fakeram macros, so the GDS carries none for the ten macro instances.
The sign-off state of the delivered views is given in the README.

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
For example, in the views of run 7g the weight-load inputs at SS need at most 8.5 ps of setup, so with A = 303.7 ps they leave 889 - 27 - 8.5 - 303.7 - 485 = 64.8 ps to the 485 ps budget.
Each figure is the worst over the interface's bits and over rising and falling data.

Note that the models carry no on-chip variation.
We compared one arc: the setup of ``wload_valid`` is 8.5 ps in the SS model, 8.5 ps in the netlist timed without the derate and 33.8 ps with it.
The last table therefore gives the slack of the same ports timed flat from the delivered netlist, SPEF and SDC, with the derate and the budgets, as sign-off judges them but without its input drivers.
The chip's timing run should derate the block's arcs by 5% as well, or keep the difference between the two tables in hand.

``scan_en`` has no arcs in the functional models, because the mode holds it at 0.
``scan_in[0]`` leads into the chain of ``ring_clk`` registers, so the model times it against ``ring_clk``.
The scan ports have no outside budget in the functional mode and are timed over the whole period.
The resets have recovery arcs only and are left out of the tables.
``make interface-timing VIEWS_RUN='run N'`` writes the tables again from the views in ``build/sce/views``.

.. include:: interface_timing.rst
