Silistra-SCE verification
=========================

The top-level testbench (``tb/sce_tb.sv``, module ``sce_tb``) checks the engine at its ports against the interface specification.
It was written from that specification and never looks inside ``dut``.
Every expected spike word comes from the reference model, through the case files in ``tests/cases``.
Where a run needs an expectation that the model did not write, it is derived from those files (a rerun of a timestep with ``seq_clear`` gives the words of that case's first timestep again).

How the testbench works
-----------------------

The bench generates ``clk`` from the ``+period_ns`` plusarg (0.889 ns by default) and ``ring_clk`` at 10 ns.
The ring clock starts 3.217 ns in, so its edges drift across the core clock's and repeat only every four ring periods.
During a scan shift ``ring_clk`` follows ``clk``, and both run at 10 ns.
Inputs change on falling edges, and outputs are sampled 50 ps before each rising edge, so the RTL and a zero-delay netlist are judged alike.
Every run starts with both resets low for five ring periods (about 56 ``clk`` cycles) with the clocks running, and no output is judged until the core reset has acted.

A monitor samples the ports in every cycle and stops the run at the first broken rule, with the case, timestep, word index, expected and received values.
These rules hold in every run:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Port or event
     - Rule checked
   * - spike words
     - Each word taken equals the next word of the case file, in order. No word appears when no timestep runs, and none after the last one.
   * - ``spk_valid`` stalled
     - While ``spk_ready`` is low, ``spk_valid``, ``spk_addr`` and ``spk_data`` stay as they are.
   * - ``seq_done`` rising
     - Only in a running timestep, and only once every word of it has been taken at an earlier edge.
   * - ``seq_done`` falling
     - Not while ``seq_start`` is high, and within three cycles after ``seq_start`` falls.
   * - ``wload_ready``
     - Low while a timestep runs, high in the cycle after ``seq_done`` rises, and otherwise low only in the cycle after an accepted load. Its fall with ``seq_start`` high marks the accepted start.
   * - start acceptance
     - A start is accepted only where the run expects one (never before settings arrive or while the request has not been seen low).
   * - ``smap_ready``
     - Rises 256 to 260 cycles after ``wload_ready`` rises out of reset, then stays high until the next core reset.
   * - core reset
     - From the fifth sample after ``rst_n`` falls, ``smap_ready``, ``wload_ready``, ``spk_valid`` and ``seq_done`` are low. ``wload_ready`` is high within five cycles after ``rst_n`` rises.
   * - ring reset
     - From the fifth sample after ``ring_rst_n`` falls, ``ring_out`` is low.
   * - ``ring_out``
     - While the bench shifts a word in, ``ring_out`` shows the register's previous contents bit by bit.

The monitor is off from the first edge of a scan shift until the core reset that follows it has acted, because on a netlist the shift loads chain data into every flop.

The bench counts a reset from the edge at which the first synchronizer flop takes the pin, as the interface specification does.
The reset acts at the third edge after that, and outputs are judged from the next sample.
The interface specification delays the release by the same three edges, but the bench allows up to five.

The settings are shifted in 48 ``ring_clk`` cycles and updated at the next edge.
The bench raises ``seq_start`` six ring periods after the update edge, so a transfer that takes longer than the specification's bound shows up as a start with the old settings.
Weights are loaded as fast as ``wload_ready`` allows (every second cycle), and the spike map is written with only its nonzero words unless a run says otherwise.

Runs
----

Each run reports ``BENCH PASS`` as its last line, or stops at ``BENCH FAIL`` with the reason.
A watchdog ends every run after 400 us of simulated time, and each wait in the bench has its own bound.
All ten runs together take about 1 s of simulation on the RTL.

.. list-table::
   :header-rows: 1
   :widths: 16 48 36

   * - Run
     - What it drives and checks
     - Covers
   * - ``workload``
     - The ``workload`` case (the benchmark layer, 10% density), all four timesteps with ``spk_ready`` high. Each map is written during the previous timestep, into the other half. Prints ``FIGURE timestep_cycles N``, the worst number of cycles from the accepting edge to the edge where ``seq_done`` rises, and fails above 5,000.
     - throughput claim, activity for power
   * - ``backpressure``
     - ``full_density``, ``small_dense`` and two timesteps of ``workload`` with ``spk_ready`` high half or 70% of the time. ``spk_ready`` is also held low for 300 cycles from a start and for 300 to 400 cycles with one or two words left.
     - SR-1, stall rules
   * - ``small``
     - ``small_sparse``, ``small_dense``, ``full_density``, ``edge_single`` and ``edge_strip``, all timesteps, with new settings over the ring before each case.
     - DR-2, borders and padding
   * - ``limits``
     - ``limit_tiles``, ``limit_groups``, ``limit_records`` and ``limit_channels``, all timesteps.
     - DR-3, layer limits
   * - ``saturation``
     - ``saturation`` and ``threshold_high``, all timesteps.
     - DR-8, signed threshold compare
   * - ``start_edges``
     - On ``full_density``: a weight word first loaded wrong and then loaded right in the start cycle, and another in the cycle before the start. Two loads to one address back to back, with a neighbour between reloads. A map word written only in the start cycle. A wrong word written in the cycle after a start, which must not affect that timestep and is then overwritten. Settings of ``small_sparse`` updated while a stalled timestep runs, which must finish with the old settings, and the next start (``small_sparse``) with the new ones.
     - DR-5, SR-3, collision table
   * - ``core_reset``
     - A core reset of 12 cycles after three words of a timestep, with ``seq_start`` held high. A weight load and a map write are held valid through the reset, so they go in at the first cycle of ``wload_ready`` and of ``smap_ready``. No start may be taken for 800 cycles while the request stays high. The request is then dropped and raised, and the timestep must give the case's words. A second core reset of six cycles (5.3 ns) lies between two ``ring_clk`` edges. Before it, the whole write half is filled with ones and other settings are shifted into the ring without an update. After it, ``small_sparse`` must run with its own settings and a clean bitmap. A third core reset, with no update pending, has the request raised two cycles after the release and the map left empty. Its start must come more than one ring period (11 cycles) after ``smap_ready`` rises, and every word must be all ones, since ``small_sparse`` has a threshold of 0. The last part uses a layer of one tile, one group and one output channel at threshold 0 and leak 0, whose only nonzero weight word is the centre tap (word 4) at -100 in every byte. With the map all ones, every lane then sums -800, or +800 once word 4 holds +100. A load of +100 to word 4 is offered for one edge only, at each edge from two before edge 0 to edge 3 of a core reset, with one reset for each. The word must be 0xffff where the load was taken and 0x0000 where it was not, a load offered up to edge 1 must be taken, and ``wload_ready`` must be low at edges 2 and 3. Four scan shifts of 40 edges follow (``scan_en`` high, ``scan_in`` at 0), each with the load offered at one of edges 36 to 39. At the end of each, ``scan_en`` falls and both resets are held low together for 60 cycles. The settings are sent again and the timestep must give 0x0000 without a reload of the weights.
     - DR-6, SR-2, core reset rules, bitmap clearing, settings sent again after a core reset, weight loads around a core reset, memories held through a scan shift
   * - ``ring_reset``
     - After power-up, ``seq_start`` is raised before any ``ring_update`` and no start may be taken for 400 cycles. The start must then be taken within six ring periods of the first update. A ring reset alone (with an update and shifts while it acts) leaves the core's settings. A ring reset in mid-shift, with shifting held on from its release, must take the shifts from at most the fifth edge. A ring reset just after an update, with ``ring_update`` held high for five edges from its release, must deliver the cleared register (a layer of one tile and one channel, checked by address). An update while the core is held in reset, followed by 48 more shifts, must deliver the updated settings. Two updates two edges apart, with one shift between them, must leave the core with the second.
     - DR-6, SR-4, SR-5, ring reset rules, two updates in one transfer
   * - ``random +seed=1``, ``random +seed=2``
     - Three of the small cases in random order, with random gaps of up to three cycles between loads and writes, map writes in random order, some with a random word first, zero words written in some cases, random ``spk_ready`` (30 to 90%) with one stall of 20 to 200 cycles per timestep, and random delays around the handshake.
     - write ordering, later write stands
   * - every run
     - The monitor rules above, on the project's plain-write memory models.
     - DR-9

Results
-------

.. list-table:: Sign-off's simulation checks
   :header-rows: 1
   :widths: 34 33 33

   * - Check
     - Run 7g (RTL ``dfe6ac0``)
     - CI after the lane narrowing (RTL ``833acdb``)
   * - bench runs
     - 10 of 10 pass
     - 10 of 10 pass
   * - gate-level runs (synthesized and final netlists)
     - 10 of 10 pass on each
     - not run
   * - line coverage (at least 90%)
     - 470 of 470
     - 470 of 470
   * - branch coverage (at least 90%)
     - 231 of 231
     - 231 of 231
   * - mutants, all modules (at least 85%)
     - 27 of 30
     - 27 of 30
   * - mutants, control logic (at least 70%)
     - 20 of 20
     - 20 of 20
   * - ``workload`` timestep (at most 5,000)
     - 3,294 cycles
     - 3,294 cycles

Known misses
------------

These are not checked, or checked only in part:

- The last-pick-to-port latency and the FIFO depth of four words cannot be seen at the ports. The stage-balance script measures the first on the final database by tracing the register stages from the lanes' field registers to ``spk_data``, and ``make stage-balance-test`` shows it reading one more cycle for each register added on that path and failing at nine.
- After a ring reset in mid-transfer, the interface specification allows the core to keep either the old or the new settings, and the bench does not check which. It checks only that the next update arrives.
- The words of an abandoned timestep and of the one-tile layer from a cleared ring register are checked by address only. The first ran with a weight that the bench had spoiled on purpose, and the second has no case file.
- When a load and a start are accepted at one edge, ``wload_ready`` cannot tell the bench whether the start was taken at that edge or the next. Only the timestep's words show that the load belonged to it.
- The start-cycle tests rely on the chosen weight word (a centre tap, set to +127 or -128 against the case's firing) and map word (the densest) changing the output of ``full_density``.
- Membranes after a core reset are undefined and not read, since every timestep after a reset runs with ``seq_clear``.
- The RTL has no scan chains, so on the RTL the shifts of ``core_reset`` only run the functional logic with ``scan_en`` high. On a netlist the same shifts move chain data, and what lands in the weight load pipeline depends on the chain order. On the stitched netlist, for example, ``wload_ready`` held chain data that was low at edges 36 to 39, so no load was taken there. The shift simulation below sets that pipeline on purpose.
- The release of each reset is checked to within five edges, not to the three that the interface specification gives.
- State that never reaches a port is not checked. This covers the lane clock gates while the engine is idle, the reset value of the tap fields and the bitmap half that is written first after a reset, and the mutant survivors below fall here.

These cases of the interface specification are never driven:

- a spike-map write outside the map of the timestep that reads it, which stays until a core reset
- a settings transfer that completes at the edge that accepts a start, where the start applies the earlier settings
- ``seq_start`` dropped before ``seq_done`` rises, where the timestep runs to its end and ``seq_done`` is high for one cycle
- a ring reset while a timestep runs, which must let the timestep finish with its active settings

Shift simulation
----------------

``scripts/shift_sim.sh`` runs a netlist, written from the stitched or final database, with the kit's cell models in Icarus (``make shift-sim`` on the final database).
It first shifts a random pattern through every chain, and each bit must come out at ``scan_out`` after exactly its chain's length.
It then brings the block up with both resets, zero settings through the ring (one tile, one group, one output channel, threshold 0, leak 0) and weight words 0 to 8, all zero except word 4 at -100.
A timestep on the all-ones map must give 0x0000.
Next it shifts in a pattern that sets ``modify_read`` and ``modify_write`` of ``u_weights`` to 1, ``load_addr`` to 4 and ``load_word`` to +100, which is a write of +100 to word 4 about to happen, and random bits everywhere else.
Register clones take the same value, and ``load_addr[1]`` is found as the flop ``u_weights.g_macro[1].mine``, which synthesis keeps in its place.
After both resets, the settings and the same timestep, the word must still be 0x0000.
The chain tracer (``scripts/scan_chains.py``) writes the position of each flop on its chain and the inversion from ``scan_in`` to its SI, from which the pattern is built, and the simulation fails if any of these registers has no flop.

Mutant survivors
----------------

``signoff run --only mutants`` passes its bars.
The draw on the present RTL, with the narrowed lane registers, catches 27 of 30 mutants over all modules (one more was set aside by rule, without proof) and 20 of 20 in control logic (two more were proved equivalent).
The same draw before commit ``7497c3a`` caught 26 of 30 and 20 of 20.

The ring's core-ready synchronizer inverted (``rtl/sce_sync.sv`` in ``u_ring``) survived the earlier draws and is now caught by the third core reset of ``core_reset``.
With this mutant the ring sends its shadow as the core reset begins, the core takes it as it leaves reset, and the start is taken 1 cycle after ``smap_ready`` rises, where the design takes 39.
The mutants run shows it as mutant 10, caught by ``test=core_reset`` with ``start taken 1 cycles after smap_ready rose, before the ring could send the settings again``.

Three survivors remain, the same three as in run 7g, where they were numbered 22, 23 and 28.
As far as we can tell none of them changes a port, so no port test can catch them.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Mutant
     - Change
     - Why the ports do not show it
   * - 23
     - The lane's reset stuck at 1 in its clock-gate enable (``rtl/sce_lane.sv``).
     - The lane clock then runs while the engine is idle, but every lane register reloads its own value there (empty fields, zero carry-save vectors, an accumulator that adds zero), so only power changes.
   * - 24
     - The core reset stuck at 0 in the bitmap's ``write_half`` reset (``rtl/sce_bitmap.sv``).
     - Both halves are cleared after a reset and are used alike, so the half that is written first is not seen at the ports.
   * - 29
     - Bit 4 of a tap field's reset value in lane 2 (``rtl/sce_lane.sv``).
     - The stray bit is picked in the first lane clock cycle of the next timestep, and the accumulator starts from zero at the first real pick of the tile-channel, well after it, so the stray weight never reaches a membrane.

We wrote register checks for these three as a second testbench that runs the port bench's ``core_reset``, ``ring_reset`` and ``small`` runs and reads the design by hierarchical name.
It requires that no lane clock edge occurs while ``seq_start`` is low or ``seq_done`` is high, that every tap field is zero while the core reset is in effect and while the engine is idle, and that ``write_half`` is 0 while the core reset is in effect.
It passed on the design and failed on a hand-mutated copy of each mutant.
The field copy set bit 0 in every lane, and the ``write_half`` copy failed only after we made the second core reset follow an odd number of starts.
It is not kept, because sign-off cannot run it.
Inside the port bench, such a reference fails the design check (``bench/inside``).
As a second testbench it does not build in the mutants check, which simulates a flattened netlist where the hierarchical names do not exist.
The three survivors therefore stay listed as misses.
