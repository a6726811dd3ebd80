Silistra-SCE specification
==========================

Silistra-SCE is the spiking convolution engine of the event-vision processor.
The chip runs nine of them in a row along the event router, one per network layer.
Each engine computes one convolution layer (3 x 3 kernel, stride 1, zero padding of one) one timestep at a time, and is delivered as one flat ASAP7 hard macro, ``sce``, clocked at 1.125 GHz (889 ps).
It contains ten fakeram SRAM macros and, by our estimate, about 50,000 placed cells.

What is seen at the ports (timing, data formats, the settings ring, the start/done handshake, resets and colliding requests) is specified in the interface specification, which is the reference for verification.
This document explains how the engine is built and why it is sized and placed as it is.

Operation
---------

The engine is output-stationary.
Sixteen lanes each own one output position of a 4 x 4 tile, and all lanes work on the same output channel at a time with one weight record broadcast to all of them.
This is the mapping of the ShiDianNao paper (Sections 4 and 6), where every processing element owns one output neuron and the kernel value is read once and shared by the whole array.
The difference is that our inputs are spikes, so a lane does not multiply.
It selects the weights of the input channels that spiked and adds them.

A timestep walks the loop nest below.
One (tile, output channel, channel group) is called a pass.

.. code-block:: text

   for tile in raster order                       # TX x TY tiles of 4 x 4 positions
     for oc in 0 .. OC-1
       acc[lane] = 0                              # 18 bits, one per lane
       for g in 0 .. G-1                          # a pass
         field[lane][tap] = window(tile, g)       # 8 channel bits per tap
         repeat max(3, busiest position count)
           every tap picks its lowest set bit and clears it
           acc[lane] += sum over taps of W[oc][g][tap][picked channel]
       membrane update of the 16 positions, one spike word for (tile, oc)

A tap's field holds the eight channel bits of one input position.
The nine taps of the sixteen lanes cover a 6 x 6 window of input positions, and each of the 36 positions is a tap of one to nine lanes.
A pass therefore ends when the busiest of those 36 positions is empty, which takes as many cycles as that position has spikes, and never less than three cycles (the time to fetch the next weight record).

Worked example
~~~~~~~~~~~~~~

Take a layer with one channel group and look at lane 5 (row 1, column 1) of tile 0 for output channel 0.
Its taps cover input rows 0 to 2 and columns 0 to 2.
Say channels 2 and 5 spiked at input (1, 1), the centre tap, and channel 0 spiked at input (0, 2), the upper right tap, and no position of the window has more than two spikes.
The pass then takes max(3, 2) = 3 cycles:

============  ==========================  ==========================  ===============
Cycle         Centre tap picks            Upper right tap picks       Lane adds
============  ==========================  ==========================  ===============
1             channel 2 (weight +40)      channel 0 (weight -12)      +28
2             channel 5 (weight +25)      nothing                     +25
3             nothing                     nothing                     0
============  ==========================  ==========================  ===============

The sum is 53.
With a membrane of 90, a leak of 4 and a threshold of 128, the membrane leaks to 86, adds 53 to give 139, fires, and keeps 139 - 128 = 11.
Bit 5 of the spike word for tile 0 and channel 0 is set.

Knowing the pass length early
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The hard part of the pick loop is its end.
A pass may end only when every tap of every lane is empty, and the advance that this drives reaches several thousand field and pipeline registers.
An OR over the 1,152 field bits followed by that fanout does not fit in one cycle.

We therefore compute the pass length before the pass starts.
When a window is written into the window cache, one tile ahead, the set bits of each of its 36 positions are counted and the largest count is kept per channel group.
This counts set bits over bitmap ranges ahead of use, in the manner of the subtract-and-count method of the Charon paper (Section 4).
The pass counter then knows the last cycle of every pass, and the advance is a registered signal, cloned for fanout.
The advance also waits for the next window, the next filter record, the tile-channel's membrane read and a free spike FIFO entry, each of which is known one cycle ahead.
A simulation assertion checks that every field register is zero at each advance.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Module
     - Contents
   * - ``sce``
     - top level, port registers, instances
   * - ``sce_seq``
     - start/done, tile, channel and group loops, pass counter, replicated advance, prefetch and credit control
   * - ``sce_lane`` (16)
     - nine taps of field register, lowest-set-bit pick and weight select, adder tree, 18-bit accumulator
   * - ``sce_filter``
     - next and active filter registers (576 bits each), replicated broadcast
   * - ``sce_window``
     - 6 x 6 window cache for every group of the current and the next tile, edge padding, pass lengths
   * - ``sce_bitmap``
     - four bitmap SRAMs, spike-map write port, window reads, half swap, zeroing
   * - ``sce_weights``
     - two weight SRAMs, weight-load port (read-modify-write), filter prefetch reads
   * - ``sce_membrane``
     - four membrane SRAMs, bank alternation, read prefetch, leak, saturating add, fire, write-back
   * - ``sce_spike_out``
     - four-entry spike word FIFO with credit to the sequencer
   * - ``sce_ring``
     - ring shift register, holding register, shadow, request/acknowledge transfer to the core
   * - ``sce_sram_256x64``, ``sce_sram_256x128``, ``sce_clock_gate``, ``sce_sync``
     - wrappers for the kit's SRAM macros, the ICG cell and the two-flop synchronizer

The filter register holds W[oc][g] for all nine taps and eight channels (9 x 8 x 8 = 576 bits).
The next record is read from the weight memory while the current pass runs.

Pipeline
--------

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - P
     - Field register to lowest-set one-hot, AND-OR with the broadcast filter, and the first carry-save levels of the nine selected weights. The field register clears its picked bit, or loads the next field at the advance.
   * - A
     - The rest of the compression into the accumulator, and the 18-bit carry-propagate add. The first pass of a tile-channel starts from zero.
   * - M1
     - The prefetched membrane is leaked by subtraction toward zero and added to the accumulator with 16-bit saturation.
   * - M2
     - Compare with the threshold and subtract it on a fire. The fired bits load the head register of the spike FIFO, and the new membranes are written back in the next cycle.
   * - port
     - The FIFO head register drives ``spk_valid``, ``spk_addr`` and ``spk_data`` straight to the pins, within the spike output budget.

The accumulator holds its final value for one cycle only, so the sequencer sends a tile-channel-end token down the pipeline with the last pick, and M1 takes the sum when the token arrives.
The leak does not depend on the accumulator.
The membrane row is read in the cycle of the last pick and leaked in the next cycle, alongside A, so the leak registers end with A and count with it.
If M1 and M2 are reordered for timing, the result must stay bit-exact after saturation.
For example, subtracting the threshold before the clamp must choose 32,767 minus the threshold on overflow, or a membrane of 30,000 with a sum of 5,000 and a threshold of 10,000 would keep 25,000 instead of 22,767.

Latency
~~~~~~~

The pick stage stays one cycle, as the requirements ask.
The last pick of a tile-channel is registered at the end of P, and the accumulator, the saturated membranes and the fired bits follow at the ends of A, M1 and M2.
M2's end register is the FIFO head, which drives the port, so the spike word is at the port four cycles after the last pick when the FIFO is empty and ``spk_ready`` is high.
The specification's limit is eight cycles, because the chip's sensor-to-decision budget is split evenly across nine layers, so four cycles are spare.
Because M2 ends at the port register, no short register-to-register stage follows it on the path.
The stage-balance and latency script checks the count.

Stage balance
~~~~~~~~~~~~~

The stages on this path are P, A, M1 and M2, and each must lie within 20% of the period (178 ps) of the slowest.
We measure a stage's delay as the clock period minus the worst setup slack at its end registers, at SS with extracted parasitics.
If A is 820 ps, every other stage must be 642 ps or more.

A plain pick stage is about 300 ps at SS and a plain accumulate stage about 700 ps, 400 ps apart.
This is why the first carry-save levels move from A into P.
The split is tuned from placed and routed timing, and the stage-balance and latency script reports the four delays, which are kept in the runs record.

Memories
--------

All ten memories are single-port fakeram macros of the kit.
Their views are abstracts with a typical timing view only, so the macro sizes, the outline derived from them and every timing and power figure through a macro are estimates.
The kit's simulation model ORs each write into the stored word, so the project keeps its own plain-write model with the kit's pins and names it for every simulation.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Use
     - Macros
     - Organization
   * - Spike bitmap
     - 4 x fakeram_256x64
     - Two halves of two macros (32 kbit each), one read and one written in a timestep. A word is one 4 x 4 block of four channels. The row is block x G + group and the macro is the channel quad's parity, so one read of both macros of a half gives one block's eight channels.
   * - Weights
     - 2 x fakeram_256x128
     - 1,024 words of eight INT8 weights (one tap of one group and output channel), with word (oc x G + g) x 9 + tap. A read of both macros returns four consecutive words, so a 576-bit record takes three reads.
   * - Membranes
     - 4 x fakeram_256x128
     - Two banks of two macros. A bank row holds the sixteen 16-bit membranes of one tile-channel, and tile-channel k = tile x OC + oc uses bank k mod 2, row k / 2.

The word formats at the ports are given in the interface specification.

Bitmap
~~~~~~

The write half and the read half swap at each accepted start.
The window for a tile needs 9 x G block reads, which are made during the previous tile into the other half of a double-buffered window cache (2 x 4 groups x 36 positions x 8 bits).
The engine zeroes each bitmap word of the read half after its last use, in cycles when no window read is due.
After a core reset it zeroes all four macros (256 cycles) and refuses spike-map writes meanwhile.
The half that the router fills next is therefore always clean, and the router only needs to write words that hold a spike.

Weights
~~~~~~~

The macros have no write mask, so a 64-bit weight load is a read-modify-write of one 128-bit row.
Loads are refused while a timestep runs, so they never meet the filter reads.

Membranes
~~~~~~~~~

Consecutive tile-channels alternate banks, so the read of tile-channel k + 1 and the write-back of tile-channel k always go to different macros.
Every membrane row is read once and written once per timestep.

Capacity limits
~~~~~~~~~~~~~~~

The layer limits follow from these sizes.

==========================  ===========================================================
Limit                       Derivation
==========================  ===========================================================
TX x TY x G at most 256     one bitmap row per block and group, 256 rows per macro
TX x TY x OC at most 512    one membrane bank row per tile-channel, 2 banks x 256 rows
OC x G at most 113          1,024 weight words / 9 words per record = 113 records
G at most 4                 the window cache holds four groups, and ``groups_m1`` is 2 bits
TX, TY at most 16           ``tiles_x_m1`` and ``tiles_y_m1`` are 4 bits each
OC at most 64               ``out_channels_m1`` is 6 bits
==========================  ===========================================================

The benchmark layer (TX = TY = 8, G = 2, OC = 8) uses 128 bitmap rows, 512 membrane rows and 16 records.
It fills the membrane memory exactly.

Throughput
----------

The benchmark layer is 32 x 32 x 8 from 16 input channels at 10% spike density, and it must finish a timestep within 5,000 cycles.
It has 64 tiles x 8 output channels x 2 groups = 1,024 passes.

A pass lasts max(3, the largest spike count among its 36 window positions).
A position's count over eight channels is binomial with n = 8 and p = 0.1:

==========  ====================  ==============================
Count k     P(position >= k)      P(busiest of 36 >= k)
==========  ====================  ==============================
3           0.0381                0.753
4           0.0050                0.166
5           0.0004                0.015
6           0.00002               0.001
==========  ====================  ==============================

The mean pass length is 3 plus the sum of the last column from k = 4 up, which is 3 + 0.166 + 0.015 + 0.001 = 3.18 cycles.
So about one pass in six runs longer than three cycles.
The Poisson approximation (mean 0.8 per position) is pessimistic here, and gives 3.34 cycles.
Edge tiles have padded positions and are slightly shorter, which we ignore.

=================================================  ===============
Term                                               Cycles
=================================================  ===============
1,024 passes x 3.18 cycles                         3,259
first window (9 x G = 18 reads)                    18
pipeline drain to the port, ``seq_done``           about 6
total                                              about 3,280
=================================================  ===============

That leaves about 34% of the 5,000-cycle target (3,440 cycles with the Poisson figure).
For this layer everything else fits inside the passes: a tile lasts about 51 cycles against 18 window reads, a weight record takes three cycles against a pass of at least three, a membrane row is read every two passes, and 512 spike words leave in about 3,300 cycles.
Zeroing uses the read cycles left over, and the last words are zeroed during the last tile.
Layers with fewer than four output channels are paced by the window reads instead, and the advance waits for the window.
The measured figure comes from the testbench's workload run and is kept in the runs record.

Lane count
~~~~~~~~~~

The requirements plan 16 lanes and accept 12 to 20 after trial synthesis.
The formats fix the count at 16.
Twelve lanes (3 x 4 tiles) would need 11 tile rows for a 32-row map, so 88 tiles x 8 channels = 704 tile-channels against 512 bank rows, and the 33rd row would fire into the next engine's padding.
Twenty lanes would need 20 fire bits in a 16-bit spike word and 20 membranes in a 256-bit bank row.
If 16 lanes lands far from 50,000 placed cells at trial synthesis, the planned size is corrected, and nothing is padded or cut.

Clocks, resets and modes
------------------------

``clk`` is the core clock (889 ps, 27 ps setup and 8 ps hold uncertainty).
``ring_clk`` is the ring clock (100 MHz), asynchronous to ``clk``, and clocks only the ring's shift and holding registers and its side of the transfer.
Settings cross from the ring to the core by a four-phase request and acknowledge, on two-flop synchronizers in both directions, and the shadow register is held stable until the acknowledge, so the core never samples a changing value.

=========  =======================================  ============================================
Mode       Clocks                                   Case analysis
=========  =======================================  ============================================
func       ``clk`` 0.889 ns, ``ring_clk`` 10 ns,    ``scan_en`` = 0
           asynchronous
shift      ``clk`` and ``ring_clk`` 10 ns, in       ``scan_en`` = 1, resets inactive
           phase from the tester
=========  =======================================  ============================================

Each reset is asynchronous at its pin and goes through a two-flop synchronizer of its own clock into a synchronous reset, because no ASAP7 scan flop has an asynchronous reset.
From the synchronizer, the reset reaches its registers through a register tree, and the synchronizer stages themselves are never cloned.
Only control state and the field registers are reset.
The synchronized reset is ORed into every clock gate enable, so a register behind a closed gate still sees the reset edge.
What each reset does at the ports is given in the interface specification.
The core reset and the ring reset are independent, and either one alone leaves no half-finished settings transfer.

Port budgets
~~~~~~~~~~~~

The budgets count from the mean clock arrival at the registers, so the clock tree's insertion delay does not reduce them, but a port register that is clocked far from the mean does.
What is left inside the block is the period less the outside delay and the setup uncertainty.

=============================================  =========  ===========  ===============
Ports                                          Outside    Period       Left inside
=============================================  =========  ===========  ===============
``smap_*`` in, ``smap_ready`` out              400 ps     889 ps       462 ps
``wload_*`` in, ``wload_ready`` out            485 ps     889 ps       377 ps
``spk_*`` out, ``spk_ready`` in                445 ps     889 ps       417 ps
``seq_*``                                      320 ps     889 ps       542 ps
ring ports (``ring_clk``)                      4 ns       10 ns        5.97 ns
scan ports (shift mode)                        4 ns       10 ns        5.97 ns
=============================================  =========  ===========  ===============

Inside, that time covers the wire from the pin, the setup of the first register (or the clock-to-output of the last one) and the 5% derate.
Every output is driven straight from a register, and every input goes to a register through little more than its load enable.
The tightest is the weight load at 377 ps, whose registers sit in the weight pair's channel, straight below its pins.
``spk_ready`` is the one input that steers logic in the same cycle (the FIFO pop), and it has 417 ps for a few gates.
The slack at each port is taken from the runs record.

Scan, clock gates and fanout
----------------------------

Scan
~~~~

The design has full scan in eight chains whose lengths differ by at most ten flops.
Flops are synthesized as DFFHQN and swapped to SDFH cells by an OpenDB script, because the flow's own scan insertion fails on ASAP7.
The chains are stitched by placement after global placement.
The chain that crosses from ``ring_clk`` flops to ``clk`` flops has a lockup latch.
The SRAM wrappers hold chip enable low while ``scan_en`` is high.
The flop count, and so the chain length, comes from the runs record; at about 7,000 flops a chain holds about 875.
The shift simulation script shifts a pattern through every chain.

Clock gates
~~~~~~~~~~~

Clock gates are ICG cells with their test enable on ``scan_en``.
They sit on the window cache slots, both filter registers, the settings, the FIFO head and entries, and the lane array, which is clocked only while a timestep runs.

Fanout
~~~~~~

After placement, no register may drive more than 24 loads through its buffers.
The advance, the filter broadcast, the settings, the group select, the accumulator start and the tile-channel-end token all exceed that.
A flow stage after global placement clones each of these registers from placed timing, groups its loads by location, and leaves the clones in the scan chains.
The fanout script checks the limit after placement.

Floorplan
---------

Outline
~~~~~~~

The outline is 1.6:1 (width to height), because the engines sit in a row along the router, at a starting utilization of 54% counting cells and macros over the core.

=========================================  ===================================
Item                                       Area
=========================================  ===================================
4 x fakeram_256x64 (16.72 x 42 um)         4 x 702.2 = 2,809 um2
6 x fakeram_256x128 (16.72 x 84 um)        6 x 1,404.5 = 8,427 um2
macros (estimate)                          11,236 um2
standard cells (estimate)                  about 6,500 um2
core at 54% (estimate)                     (11,236 + 6,500) / 0.54 = 32,840 um2
core at 1.6:1 (estimate)                   about 230 x 144 um
=========================================  ===================================

The cell estimate takes about 7,000 flops (field registers 1,152, filter registers 1,152, window cache 2,304, lane pipeline and accumulators about 1,100, membrane datapath about 800, the rest about 500) as SDFH cells of 0.36 um2, or about 2,500 um2, and about 43,000 other cells at an average of 0.09 um2, or about 3,900 um2.
The flow derives the core from the synthesized cell area, in whole rows, and adds a margin of a few rows around it for the die, which keeps the 1.6:1 ratio.
The exact outline, cell count and utilization therefore come from the runs record.

Macro band
~~~~~~~~~~

The ten macros form one band along the north edge, 84 um deep, under the pins of the ports that they serve.
The bitmap group (two columns of two 256x64) is at the west, under the spike-map write pins.
The weight pair is in the middle, under the weight-load pins.
The membrane group (four 256x128) is at the east, under the spike output pins.

A macro's signal pins lie on one vertical edge, on M4.
The macros are therefore mirrored in pairs so that each pair faces a channel of about 16 um, where its port registers and read logic sit, and the pinless edges abut.
A pair with a 16.4 um channel is 2 x 16.72 + 16.4 = 49.8 um wide, so the four pairs (bitmap, weights and two membrane pairs) take about 199 um of the 230 um width.
The bitmap group is flush with the west edge of the core and the membrane group with the east edge.
A weight pair midway between them would overlap the membrane group, so the pair abuts the membrane group's pinless edge, as near the middle as the band allows.
The one gap that is left, about 30 um between the bitmap group and the weight pair, and the macro channels carry the wide buses south to the lane array.
Macros are placed flush with the core's north edge and on the placement grid, with their M4 pins on the M4 tracks.
Rows shorter than 14 um beside a macro get no tap cells, so every gap beside a macro is either closed or at least 14 um wide.

Lane array
~~~~~~~~~~

The south band, about 60 um deep, holds the lane array.
The plan puts the lanes in two rows of eight, with the active filter register and the sequencer at the centre, the window cache at the west end under the bitmap group and the membrane datapath at the east end under the membrane macros.
The flow guides the window cache, the lanes with the active filter register, and the membrane datapath into these parts of the band for a first, untimed global placement.
The timing-driven placement then starts from that result with no fence, so the guides set the arrangement only roughly.
The data flow of a pass thus runs west to east: bitmap, window, lanes, membrane update, spike out.

The clock enters at the middle of the south edge, closest to the lane array, which holds most of the flops.

Pins
~~~~

The three wide ports share the north edge in the router's order, west to east: spike-map write, weight load, spike out, each bus LSB first.
The spike-map and weight pins are grouped above the channels of the bitmap and weight macros, so their wires run straight down to the port registers.
The spike output pins are grouped above the middle of the membrane group.
The macros obstruct M1 to M4 only, so the spike output wires cross them on M5 to M7 from the spike FIFO beside the membrane datapath.
The south edge holds the clocks, resets, ring, handshake and scan pins, with ``clk`` at its middle.
The pin order and layers are listed in the integration notes.
There are 183 north pins on about 230 um, so pin spacing is not a constraint.

Power grid
----------

Signals use M1 to M7, and M8 and M9 belong to the chip grid.
The block's grid has M1 and M2 rails, M5 and M6 straps with macro grids down to the macros' M4 supply pins, and M7 straps that carry the block's supply pins.
The chip grid's M8 straps cross our M7 straps, and static IR drop is analyzed with sources at those crossings, for an assumed M8 pitch that the integration notes give.

The limit is 3% of 0.63 V (18.9 mV) on each rail at SS, counting 4 mW for each 256x64 and 6 mW for each 256x128 macro.
The macros alone draw 4 x 4 + 6 x 6 = 52 mW, or about 83 mA, which is about 1.6 W/mm2 over the estimated core before any logic.
Their current is drawn in the north band, so the straps there carry most of it.
We design the grid for 2% (12.6 mV), to leave room for the logic power of the final workload, which comes from the runs record.
The figure counts from the M8 crossings, and the chip grid's own drop lies outside it.

Threshold voltage
-----------------

Synthesis and repair draw from the LVT and SLVT libraries, and RVT is used only for the clock gates that the RTL instantiates.
SLVT may make up at most 32% of the cells, for the chip's leakage budget, and LVT is unrestricted.
The project's SLVT script counts the share on the final netlist, and the share comes from the runs record.

Results
-------

The figures that runs produce (cell count and area, utilization, slack at each corner, stage delays, fanout, SLVT share, IR drop and timestep cycles) are kept in the runs record and summarized in the README.
They are not repeated here.
