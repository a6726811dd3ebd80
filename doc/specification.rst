Silistra-SCE specification
==========================

Silistra-SCE is the spiking convolution engine of the event-vision processor.
The chip runs nine of them in a row along the event router, one per network layer.
Each engine computes one convolution layer (3 x 3 kernel, stride 1, zero padding of one) one timestep at a time, and is delivered as one flat ASAP7 hard macro, ``sce``, clocked at 1.125 GHz (889 ps).
It contains ten fakeram SRAM macros and about 63,000 to 70,000 standard cells once routed (69,548 in run 17, release 1.1, and 63,495 in run 30, release 1.3).

What is seen at the ports (timing, data formats, the settings ring, the start/done handshake, resets and colliding requests) is specified in the interface specification, which is the reference for verification.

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
     - top level, reset synchronizers and the first stage of each reset tree, SRAM hold after a scan shift, instances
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
     - Field register to lowest-set one-hot, AND-OR with the broadcast filter, and two levels of carry-save compression that take the nine selected weights to four vectors. The field register clears its picked bit, or loads the next field at the advance.
   * - A
     - Three more carry-save levels, the last of which takes in the accumulator, and the 18-bit carry-propagate add. The first pass of a tile-channel starts from zero.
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

Lane datapath
~~~~~~~~~~~~~

Each lane holds 130 registers, 2,080 over the sixteen lanes:

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Register
     - Bits
     - Use
   * - ``field``
     - 9 x 8
     - tap fields, loaded at the advance and cleared one bit per pick, reset
   * - ``advance``
     - 3
     - one copy of the advance for each row of three taps, reset
   * - ``partial_sum``
     - 2 x 9 (bits 8 to 0)
     - sum vectors at the end of P
   * - ``partial_carry``
     - 2 x 9 (bits 9 to 1)
     - carry vectors at the end of P
   * - ``first_acc``
     - 1
     - first pick of a tile-channel, selects zero in place of the accumulator, reset
   * - ``sum``
     - 18
     - accumulator, the lane's output to M1

The weights enter P as INT8 values sign-extended to 18 bits, so bits 7 to 17 of each are copies of its sign.
A 3:2 compressor forms each sum bit as the XOR of three input bits and each carry bit as their majority, shifted up one place.
Where all three inputs repeat their top bit, the outputs repeat it too.
After the first level the sums therefore repeat bit 7 and the carries bit 8.
After the second level the sums repeat bit 8 and the carries bit 9.
The shift leaves bit 0 of every carry at zero.
We register only bits 8 to 0 of each sum and bits 9 to 1 of each carry, and stage A widens them again (sum bit 8 and carry bit 9 copied upwards, a zero below the carry).

Until run 7g these registers were 18 bits wide.
Synthesis merged the upper copies (544 registers over the sixteen lanes) and removed the constant carry bits, so the RTL held registers that the netlist did not.
Sign-off's comparison of the netlist with the RTL then found no partner for them, and with the scan chains stitched it reported every register that they reach as differing.
The narrowed RTL matches what synthesis builds and does not change the logic.
``make lane-equiv`` (in CI) proves the lane equivalent to the lane of the RTL freeze, and it was seen to fail on a copy with a wrong sign bit.
The narrowing alone did not settle the comparison, which still failed in run 11.
In run 12, with the restitch stage keeping the first flop of every chain segment in place, sign-off's ``rtl`` check passed, with ``scan_en`` held at 0.
It passed again in runs 13, 14 and 17 with the same counts, proving all 35 outputs, the next states of 8,574 of 8,574 registers, the clocks and resets of 8,572 of 8,572 and all 1,134 macro inputs equal to the RTL.
In run 30 it passed on the present RTL, proving all 35 outputs, the next states of 8,569 of 8,569 registers, the clocks and resets of 8,565 of 8,565 and all 1,134 macro inputs.

Latency
~~~~~~~

The pick stage stays one cycle, as the requirements ask.
The last pick of a tile-channel is registered at the end of P, and the accumulator, the saturated membranes and the fired bits follow at the ends of A, M1 and M2.
M2's end register is the FIFO head, which drives the port, so the spike word is at the port four cycles after the last pick when the FIFO is empty and ``spk_ready`` is high.
The specification's limit is eight cycles, because the chip's sensor-to-decision budget is split evenly across nine layers, so four cycles are spare.
Because M2 ends at the port register, no short register-to-register stage follows it on the path.
The stage-balance script measures the count on the final database: from each ``spk_data`` bit it walks back through the register stages of the netlist to the nearest field register of a lane, and it reads four cycles (``partial``, ``sum``, ``saturated`` and the FIFO head) in run 30.

Stage budgets
~~~~~~~~~~~~~

A register-to-register stage has the period less the setup uncertainty, 889 - 27 = 862 ps, for clock-to-output, logic, wire and setup at SS.
Cells and wires are derated 5% late, so a path of 820 ps at nominal delay just fits (820 x 1.05 = 861 ps), and clock skew between its two ends adds to or takes from that.

The stages on the path from the pick to the port are P, A, M1 and M2, and each must lie within 20% of the period (178 ps) of the slowest.
We measure a stage's delay as the clock period minus the worst setup slack at its end registers, at SS with extracted parasitics.
If A is 820 ps, every other stage must be 642 ps or more.

A plain pick stage is about 300 ps at SS and a plain accumulate stage about 700 ps, 400 ps apart.
This is why the first carry-save levels move from A into P.
The split is tuned from placed and routed timing, and the stage-balance and latency script reports the four delays:

.. list-table:: Stage delays at SS, run 30
   :header-rows: 1

   * - Stage
     - Delay
     - Slack to 889 ps
     - Below the slowest (at most 178 ps)
   * - P
     - 768.5 ps
     - 120.5 ps
     - 0
   * - A
     - 723.5 ps
     - 165.5 ps
     - 45.0 ps
   * - M1
     - 711.6 ps
     - 177.4 ps
     - 56.9 ps
   * - M2
     - 681.2 ps
     - 207.8 ps
     - 87.3 ps

These figures come from the script as it stands, run on run 30's final database by ``make signoff``.
In run 30 P is the slowest stage, on the path from ``g_lane[0].u_lane.field[2][0]`` to ``g_lane[0].u_lane.partial[60]``, where run 26 had M1 slowest.
M2 lies 87.3 ps below it, within the limit, so the check passed in run 30, and in run 17 the spread was 159.8 ps (P 813.8, A 713.6, M1 830.1, M2 670.2 ps).
M2's end registers, the FIFO head ``spk_data``, are reached at 846.1 ps by their worst path from any start point in run 30, but the check counts only the paths from M1.

Up to run 13 the script timed routed databases without their wires, because the extracted parasitics reach the timer only through a SPEF file, and it then read the same run at P 570.2, A 574.2, M1 618.3 and M2 525.6 ps.
The Vt-swap stage takes the cells of such paths to SLVT.

Run 14 missed this target, with M1 at 854.8 ps and M2 185.8 ps below it.
M1's worst path then carried 75.4 ps of clock skew, from a lane register behind its clock gate to a membrane register that the routed tree clocked early, and the placement estimates of the clock tree stage had seen only a few ps of it.
The ECO therefore moves the membrane's ``saturated`` registers, which end M1 and start M2, when the routed tree clocks them too early.
The registers of each leaf whose mean arrival at SS lies more than 10 ps before the ``clk`` mean go behind a ``BUFx4`` clock buffer of their own at their centre, and behind a second one if they are still that early.
This is the ECO's first step, ahead of every hold repair, so the repairs see the later clock.
It shortens M1 and lengthens M2, which has some 200 ps to spare.
Run 17 is the first complete run with this step.
It moved 150 registers on 33 leaves, which the routed tree clocked 10.0 to 20.3 ps before the mean, behind one buffer each.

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

The testbench's workload run measures the worst of four timesteps of the benchmark layer:

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles per timestep
   * - estimate above
     - about 3,280
   * - run 30 (sign-off ``bench``)
     - 3,294
   * - RTL with the narrowed lane registers (CI)
     - 3,294

Lane count
~~~~~~~~~~

The requirements plan 16 lanes and accept 12 to 20 after trial synthesis.
The formats fix the count at 16.
Twelve lanes (3 x 4 tiles) would need 11 tile rows for a 32-row map, so 88 tiles x 8 channels = 704 tile-channels against 512 bank rows, and the 33rd row would fire into the next engine's padding.
Twenty lanes would need 20 fire bits in a 16-bit spike word and 20 membranes in a 256-bit bank row.
Placed, the sixteen lanes came to 54,647 cells in run 7, 9% above the planned 50,000, so the count and the plan stood.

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

OpenSTA passes no clock edge through an ICG whose SE is held at 1, so in shift mode every register behind a clock gate would look unclocked.
The flow's shift-mode hold repairs (before the detailed route and in the ECO) therefore put the case analysis on the scan flops' SE pins instead of ``scan_en``.
The gates then pass the clock as they do while the chains shift, and the gated registers are timed.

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
scan ports (functional mode, ``clk``)          0 (1 ps)   889 ps       861 ps
scan ports (shift mode)                        4 ns       10 ns        5.97 ns
=============================================  =========  ===========  ===============

Inside, that time covers the wire from the pin, the setup of the first register (or the clock-to-output of the last one) and the 5% derate.
Every output except ``wload_ready`` is driven straight from a register, and every input goes to a register through little more than its load enable.
``wload_ready`` is its ready register ANDed with the core reset synchronizer's output, so that it falls one edge ahead of ``smap_ready`` in a core reset (see the interface specification, section Resets).
The tightest is the weight load at 377 ps, whose registers sit in the weight pair's channel, straight below its pins.
In run 17 sign-off found +25.7 ps at SS from ``spk_ready`` and +22.0 ps from ``wload_valid``, against +18.2 ps for the block's worst path, a membrane macro read.
In run 30 the block's worst setup path at SS is itself a weight-load input, from ``wload_valid`` at +28.1 ps, and the integration notes give the margin of every interface.
``spk_ready`` is the one input that steers logic in the same cycle (the FIFO pop), and it has 417 ps for a few gates.

In functional operation ``scan_in`` reaches only SI pins that ``scan_en`` deselects, and ``scan_out`` carries no meaning, so the scan ports have no outside budget there and are timed over the whole period.
The constraints give them a maximum delay of 1 ps rather than 0, because the reference pin of the mean arrival lies a fraction of a picosecond from the mean, and sign-off read an exact 0 as outside the budget.

Scan, clock gates and fanout
----------------------------

Scan
~~~~

The design has full scan in eight chains whose lengths differ by at most ten flops.
Flops are synthesized as DFFHQN and swapped to SDFH cells by an OpenDB script, because the flow's own scan insertion fails on ASAP7.

The SRAM wrappers hold every macro's chip enable low while ``scan_en`` is high and afterwards while the flop ``after_shift`` is set.
That flop is set in every shift and cleared when the core reset takes effect.
A shift, and the cycles between it and the core reset, therefore leave all ten memories as they were, and the weights are kept through the shift and the core reset after it.
Without the hold, the registers that drive the macro inputs would leave the shift with chain data and could write a row at the first edge after ``scan_en`` falls.
``after_shift`` must hold a 1 after every shift, which no chain position can give, so the swap ties its SI to ``scan_en`` and the stitch leaves it off the chains.

The chains are stitched after placement, in placement order, before the clock tree exists.
The scan flops are ordered along a Hilbert curve over the core, and the order is cut into eight chains.
Chain 0 starts with the ``ring_clk`` flops, which are followed by a lockup latch and then by ``clk`` flops.
The latch is a ``DLLx1`` on ``ring_clk`` that is transparent while that clock is low, so in shift mode a bit launched at a rising ``ring_clk`` edge reaches the first ``clk`` flop half a period (5 ns) later, whichever tree is faster.
The first stage of a synchronizer never sits in front of the latch or at the end of a chain, because it may feed only its second stage and scan inputs of its own clock.

Consecutive flops along the curve often hang on different leaves of the clock tree built afterwards.
The SI pin's hold check in the Liberty applies whatever ``scan_en`` holds, so each such link needs hold delay in the functional mode as well.
Once the tree is built, and before setup and hold are repaired on it, every chain is therefore ordered again.
Each chain keeps its flops, its ports and its length, and chain 0 keeps its ``ring_clk`` flops ahead of the latch.
Within a chain the flops are grouped by the net at their clock pin, so a flop behind a clock gate goes with the others on its gated leaf.
The groups are put on a short path from the ``scan_in`` buffer to the ``scan_out`` buffer (in chain 0 on either side of the latch), and a link into a leaf clocked more than 5 ps later at FF costs 2 um of wire for each ps beyond that.
The SI pins are moved onto their new predecessors, and the buffers left on the old links are removed.
In run 7h, on the placement and tree of run 7, this took the links between two leaf nets from 5,447 to 1,622 and the hold buffers before the detailed route from 8,144 to 3,559.

.. list-table:: Scan chains of run 30
   :header-rows: 1

   * - Chain
     - Flops
   * - 0
     - 953 (158 ``ring_clk`` flops, the lockup latch, 795 ``clk`` flops)
   * - 1 to 7
     - 952
   * - all
     - 7,617 (7,325 synthesized registers and 292 clones)

The shift simulation script shifts a pattern through every chain of the final netlist, and in run 30 it found the eight chains above.
It reports lengths only, and the split of chain 0 was counted on run 30's final database, whose ``ring_clk`` tree reaches 159 sinks, the latch among them.
The chains hold 7,617 flops, and ``after_shift`` is the one flop outside them.

Clock gates
~~~~~~~~~~~

Clock gates are ICG cells with their test enable on ``scan_en``.
They sit on the window cache slots, both filter registers, the settings in the ring and in the sequencer, the FIFO head and entries, and the lane array, which is clocked only while a timestep runs.
Each gate hangs on a leaf of the clock tree and drives a branch of its own, so the clock tree stage feeds a gate that comes out late from higher in the tree (see Clock tree).

Fanout
~~~~~~

After placement, no register may drive more than 24 loads through its buffers.
The advance, the filter broadcast, the settings, the group select, the accumulator start and the tile-channel-end token all exceed that.
A flow stage after global placement clones each of these registers from placed timing, groups its loads by location, and leaves the clones in the scan chains.
In run 7 it added 295 clones.
In run 30 it added 292 clones of 121 registers.
The fanout script checks the limit after placement, and found no register output over 24 among the 7,618 in run 30.

Floorplan
---------

Outline
~~~~~~~

The outline is 1.6:1 (width to height), because the engines sit in a row along the router, at a starting utilization of 54% counting cells, taps and macros over the core.
It was sized from the synthesized netlist of the RTL freeze and is fixed in the floorplan settings, so a later change of the RTL (such as the narrowed lane registers) leaves it as it is.

.. list-table:: Core size at the RTL freeze
   :header-rows: 1
   :widths: 55 45

   * - Item
     - Area
   * - 4 x fakeram_256x64 (16.72 x 42 um)
     - 4 x 702.2 = 2,809 um2
   * - 6 x fakeram_256x128 (16.72 x 84 um)
     - 6 x 1,404.5 = 8,427 um2
   * - standard cells after synthesis
     - 6,613 um2
   * - taps
     - about 208 um2
   * - core at 54%
     - (11,236 + 6,613 + 208) / 0.54 = 33,440 um2

The core height is a whole number of rows (0.27 um) near sqrt(33,440 / 1.6) = 144.6 um.
The 84 um macros must end within one row of the north core edge, and their M4 pins, which lie at 0.06 + k x 0.288 um inside the macro, must sit on the M4 tracks (0.012 + k x 0.048 um).
Both hold when the bottom of the macro band lies on a multiple of 0.048 um, which is true for one row count in every eight.
That gives 540 rows (145.8 um) and a core width of 33,440 / 145.8 = 229.338 um in whole sites (0.054 um).
The die adds four rows at the south and north and 3.456 and 3.942 um at the west and east, which makes it 1.6 times as wide as it is high.

.. list-table:: Outline
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Value
   * - die
     - 236.736 x 147.960 um (1.600:1), 35,027 um2 against the goal of 35,028 um2
   * - core
     - 229.338 x 145.800 um from (3.456, 1.080) um, 540 rows
   * - utilization at the floorplan, run 30
     - 54.08%
   * - utilization routed, run 30
     - 58.3% (sign-off figure ``utilisation_pct``, run 17 had 59.6%)

The floorplan stage still stops if the macro pins would leave the M4 tracks, and reports the utilization that the present netlist gives.

Macro band
~~~~~~~~~~

The ten macros form one band along the north edge, 312 rows deep from y = 62.64 um to the north edge of the core, under the pins of the ports that they serve.
The bitmap group (two columns of two 256x64) is at the west, under the spike-map write pins.
The weight pair is in the middle, under the weight-load pins.
The membrane group (four 256x128) is at the east, under the spike output pins.
The two 256x64 macros of a column stand 0.192 um apart, because abutting left the lowest pin of the upper macro 0.048 um above the metal of the lower one, where the router left spacing markers.

A macro's signal pins lie on one vertical edge, on M4.
The macros are therefore mirrored in pairs (MY with pins east, R0 with pins west), so that each pair faces a channel of 16.4 um, where its port registers and read logic sit, and the pinless edges abut.
A keep-out of 1.08 um around every macro leaves rows of 14.2 um in each channel.
With the columns on the site grid, a pair is 49.9 um wide, so the bitmap pair, the weight pair and the two membrane pairs take 199.5 um of the 229.3 um core width.
The bitmap group is flush with the west edge of the core and the membrane group with the east edge.
A weight pair centred on the core would overlap the membrane group, so the pair abuts the membrane group's pinless edge, as near the middle as the band allows.
That leaves one gap of 29.8 um between the bitmap group and the weight pair, and the gap and the macro channels carry the wide buses south to the lane array.
A gap beside a macro is either closed or wide enough for rows of 14 um, like the channels.
The tap cell tool counts its 25 um from the west end of each row segment, so the short segments of the band would get no tap, and the floorplan adds one at the middle of each.

Lane array
~~~~~~~~~~

The south band, about 60 um deep, holds the lane array.
The plan puts the lanes in two rows of eight, with the active filter register and the sequencer at the centre, the window cache at the west end under the bitmap group and the membrane datapath at the east end under the membrane macros.
No fence enforces this.
The timing-driven placer arranges the lane logic itself, and the placed picture shows the result, with the east end of the south band left nearly empty.
The data flow of a pass thus runs west to east, from the bitmap through the window and the lanes to the membrane update and the spike output.

Pins
~~~~

The three wide ports share the north edge in the router's order, west to east: spike-map write, weight load, spike out, each bus LSB first.
The spike-map and weight pins are grouped above the channels of the bitmap and weight macros, so their wires run straight down to the port registers.
The spike output pins are grouped above the middle of the membrane group.
The macros obstruct M1 to M4 only, so the spike output wires cross them on M5 to M7 from the spike FIFO beside the membrane datapath.
There are 183 north pins at a pitch of 0.192 um, so pin spacing is not a constraint.
The south edge holds the clocks, resets, ring, handshake and scan pins at a pitch of 1.92 um, with ``clk`` at its middle, closest to the lane array, which holds most of the flops.
Every pin is on M5, and the integration notes list their positions.

Clock tree
----------

Structure
~~~~~~~~~

The tree is built by the clock tree tool from the ``clk`` and ``ring_clk`` pins with LVT ``BUFx4``, ``BUFx8`` and ``BUFx12`` cells (a ``BUFx12`` at the root) and sink clustering.
Four changes follow the tool, each because the stock tree failed a check:

.. list-table::
   :header-rows: 1
   :widths: 16 48 36

   * - Change
     - What is done
     - Reason
   * - SRAM clock taps
     - The macro clock pins are taken off the net before the tree is built. Each macro then gets a ``BUFx8`` at its clock pin, fed two levels above the leaf that clocks most of its input registers.
     - The tool gave the macros a tree of their own, clocked far from their port registers, and a 25 fF macro pin would slow a shared leaf by about 200 ps. Clocked a little ahead of its input registers, a macro has much of its 50 ps hold time covered.
   * - Registers on trunk nets
     - A register on a net that also drives leaf buffers moves to the nearest leaf net under that net, at the depth of its neighbours, or gets a ``BUFx4`` of its own where there is no such leaf.
     - The tool can leave a register among the leaf buffers, at the end of a long wire. One such register read 63.4 ps of clock-pin slew at TT in run 7g, against the limit of 60 ps.
   * - Leaf splits
     - The sinks of a leaf net that spread over more than 25 um (half perimeter) are cut into compact groups of at most eight, each under a ``BUFx4`` at its centre that takes the place of the leaf buffer.
     - The ``ring_clk`` registers and the gated settings are sparse, and the tool left them on long leaf wires with clock-pin slews of 150 to 330 ps. Taking the place of the leaf buffer keeps every sink at its depth.
   * - Clock gate taps
     - A clock gate whose registers arrive more than 25 ps after the free-running registers of their clock (mean at SS) is fed through a ``BUFx4`` next to it, from whichever of the four nets above its leaf leaves its mean nearest the free-running mean.
     - A gate hangs on a leaf and drives a branch of its own, so its registers are clocked one gate and one branch late. In the first routed run the settings behind the sequencer's gate were clocked 100 ps after the neurons they feed, and setup failed by 32.7 ps on those paths.

The scan chains are then ordered again on the built tree (see Scan), and setup and hold are repaired with propagated clocks in a stage of their own.
From the tree on, the port delays count from the register nearest the mean clock arrival.
After the detailed route, the ECO puts membrane registers that the routed tree clocks early behind clock buffers of their own (see Stage budgets).

.. list-table:: Clock tree at sign-off, run 30
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Run 30
     - Limit
   * - ``clk`` mean arrival at the registers, SS
     - 306.5 ps
     -
   * - ``clk`` skew, SS
     - 78.5 ps
     -
   * - ``clk`` port registers against the mean arrival, SS
     - 30.2 ps
     - 44 ps (5% of the period)
   * - ``ring_clk`` mean arrival, SS
     - 168.9 ps
     -
   * - worst clock-pin slew, TT
     - 36.1 ps (0 of 7,619 pins over the limit)
     - 60 ps

In run 30 the ``ring_clk`` tree was 137.5 ps shallower than the ``clk`` tree at SS (run 17: 137.1 ps).
Run 13 had one clock pin over the slew limit, ``pending_settings[31]`` at 62.1 ps at TT.
In runs 14, 17, 26 and 30 no clock pin is over it and every ``clk`` port register lies within its limit, so the ``clocks`` check passed.
In functional mode the two clocks meet only through synchronizers, but in shift mode the tester drives them in phase, so the paths from the ring's shadow into the core's settings are timed there and need hold delay.

Hold margins
~~~~~~~~~~~~

The specification's hold uncertainty is 8 ps, and hold is judged at FF.
Each repair keeps a margin over that, because the wires change after it:

.. list-table::
   :header-rows: 1
   :widths: 25 25 15 35

   * - Repair
     - Mode and parasitics
     - Margin
     - What follows it
   * - after the tree
     - functional, placement estimate
     - 15 ps
     - global route
   * - on the global route
     - functional, global route
     - 10 ps
     - shift-mode repair, detailed route
   * - before the detailed route
     - shift, global route
     - 15 ps
     - detailed route
   * - ECO
     - shift on the extracted layout, then functional on the placement estimate
     - 15 ps in shift, 25 ps functional
     - every net routed again

The ECO routes every net again after its repair, which moved hold at FF by 14 ps in run 11 and by 20 ps in run 12, so it keeps 25 ps in the functional mode.
These are the margins of release 1.1. Since then the ECO's functional repair reads the routed parasitics of the nets it does not change and keeps 20 ps, which trial 18b, continued from run 17's first route, signed off with 8,427 hold buffers instead of 12,296 and +15.5 ps of hold at FF (``runs/hold_census.rst``).
In run 17 sign-off found no hold miss, with a worst hold slack of +11.4 ps at FF, +20.6 ps at TT and +22.9 ps at SS in both modes.
Since release 1.2 the margins come from measured movement (see the flow document, section Hold margins).
In run 30 sign-off found no hold miss either, with +9.7 ps at FF, +16.6 ps at TT and +24.6 ps at SS in both modes.
At every corner the worst is a scan link into an SI pin, from a clone of ``select_slot[1]`` to ``u_window.g_slot[2].positions[208]``.

Power grid
----------

Signals use M1 to M7, and M8 and M9 belong to the chip grid.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Layer
     - Width
     - Pitch
     - Use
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
   * - M5 over the macros
     - 0.12 um
     - 2.16 um
     - macro grids down to the macros' M4 supply pins
   * - M7
     - 0.544 um
     - 10.8 um
     - straps over the whole block, 21 a net, the block's supply pins

The chip grid's M8 straps are assumed to cross the block at a pitch of 21.6 um for each net, which gives 7 x 21 = 147 crossings with our M7 straps for each net.
Static IR drop is analyzed with sources at those crossings, each held at the ideal supply, and the integration notes give the pitch and offset that the chip must match.

IR-drop budget
~~~~~~~~~~~~~~

The limit is 3% of 0.63 V (18.9 mV) on each rail at SS, counting 4 mW for each 256x64 and 6 mW for each 256x128 macro.
It is the block's own figure, measured from the M8 crossings.
The block is one level, so the whole 3% belongs to its own grid.
The chip grid's own drop, down to the crossings, lies outside it and adds to it at every cell.
That drop is the chip team's to budget, and at this power density we expect it to be 1.3 to 2.7% (8.2 to 17.0 mV) on each rail.

The macros alone draw 4 x 4 + 6 x 6 = 52 mW, or about 83 mA, which is about 1.6 W/mm2 over the 33,437 um2 core before any logic.
Their current is drawn in the north band, so the straps there carry most of it.
We design the grid for 2% (12.6 mV), to leave room for the logic power of the workload.

.. list-table:: Workload power and static IR drop at SS, run 30
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Run 30
   * - power of the ``workload`` testbench run
     - 105.1 mW (83.8 mW in the macros, 2.0 mW leakage)
   * - current on each rail, and over the core
     - 167 mA, 3.1 W/mm2
   * - mean current through one M8 crossing
     - 1.13 mA
   * - drop on VDD from the crossings (limit 18.9 mV)
     - 6.61 mV (1.05%)
   * - drop on VSS from the crossings (limit 18.9 mV)
     - 10.57 mV (1.68%)

Both rails are within the limit, and VSS stays below the 2% that the grid was designed for (1.68%).
The macros' 83.8 mW is what their typical-only Liberty gives for the run (31.8 mW) plus the 52 mW that the specification counts for them, so these figures are estimates.

Threshold voltage
-----------------

Synthesis and repair draw from the LVT and SLVT libraries, and RVT is used only for the clock gates that the RTL instantiates.
SLVT may make up at most 32% of the cells, for the chip's leakage budget, and LVT is unrestricted.
The project's SLVT script counts the share on the final netlist, which was 0.11% (78 of 69,548 cells) in run 17 and 0.11% (73 of 63,495 cells) in run 30.

Recovery goals of release 1.2
-----------------------------

Release 1.1 met every target above, but its implementation carried debt: 12,296 hold buffers in 69,548 routed cells, most of them from hold margins of 15 to 25 ps above the 8 ps hold uncertainty, and a ``clk`` tree whose gated and free-running registers met only at the port, with 85 ps of skew at SS.
Release 1.2 sets four goals of its own for that, apart from the targets above and not part of the requirements.
Each is measured on the final database, and a goal that three well-founded attempts miss is recorded as a miss with its best figure and cause (``runs/recovery_1_2.rst``) and does not hold the release.

.. list-table::
   :header-rows: 1

   * - Goal
     - Limit
     - Reason
     - Measured by
   * - hold cells
     - at most 3,000, by number and by area, per stage
     - every cell inserted for hold: buffers, the kit's delay cells, the ECO's ``eco_delay*`` cells and clock buffers placed to settle hold; padding above what each stage's measured movement needs is area and power for nothing
     - the hold census (``scripts/hold_census.tcl``)
   * - ``clk`` skew and insertion delay
     - skew at SS at most 50 ps over all ``clk`` registers; mean insertion delay at most 305 ps
     - gated and free-running registers on one trunk share clock buffers, so their paths gain reconvergence credit and need fewer hold cells; registers clocked early or late on purpose, such as the membrane's ``saturated`` registers for stage balance, count in the figure and are listed
     - sign-off ``clocks``; the arrival per branch by ``scripts/clock_branches.tcl``
   * - cells, area and power
     - routed cells, standard-cell area, workload power and clock network power below both run 17 (69,548, 8,518 um2, 105.4 mW, 6.35 mW) and trial 18b (65,691, 8,237 um2, 105.2 mW)
     - the recovery must show in the block's size and power
     - sign-off ``size`` and ``power`` (``clock_power_mw``)
   * - everything of release 1.1
     - every target above met; setup at SS at least +18.2 ps; hold at FF at least 0 in both modes with the 8 ps uncertainty
     - stage balance ranks above skew; each flow margin is the measured movement of its stage plus a stated guard
     - sign-off

Run 30 (release 1.3) meets the goals for routed cells (63,495), standard-cell area (8,076.6 um2) and workload power (105.05 mW), and keeps everything of release 1.1, with +28.1 ps of setup at SS and +9.7 ps of hold at FF.
It misses the hold cells (5,752 by the hold census, 436.7 um2), the ``clk`` skew (78.5 ps), the clock network power (6.45 mW against 6.35 mW) and the mean insertion delay (306.5 ps against 305 ps).
The recovery record of release 1.2 (section Goals) gives the misses of that release with their attempts and cause.

Results
-------

The README's table of targets gives the sign-off figures of the latest full run against every target, and the runs record keeps each run.
Figures quoted above name the run that produced them.
