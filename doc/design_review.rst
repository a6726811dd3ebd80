Design review
=============

The plan was reviewed against the requirements before any design work, by readers who had no part in writing it and who were given only the requirements and the plan.
They worked concrete cases through it and recomputed its budgets, and each finding came with its failing case.
A second review of the revised plan, made the same way, found five more cases (SR-1 to SR-5).
Every finding was fixed in the plan, and the fixes are now part of the interface specification and the specification.

The last column names the testbench run, project script or sign-off check that covers each case.
Its results are kept in the runs record, not here.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 32 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - A plain pick stage takes about 300 ps at SS and a plain accumulate stage about 700 ps. They differ by 400 ps, where 20% of the period (178 ps) is allowed.
     - serious
     - The first carry-save levels of the weight sum move from A into P. P, A, M1 and M2 are balanced from measured delays.
     - stage-balance and latency script, on routed timing
   * - DR-2
     - With OC = 1 and G = 1, a tile lasts 3 cycles, but the next tile's window needs 9 block reads and about 10 cycles. The lanes would load a partial window with a wrong pass length.
     - serious
     - The registered advance also waits for the window, the filter record, the membrane read and a FIFO credit. The 5,000-cycle figure is claimed for the benchmark layer only.
     - run ``small`` (OC = 1, G = 1, sparse and dense)
   * - DR-3
     - Twelve lanes (3 x 4) need 11 tile rows for the 32-row benchmark, so 704 tile-channels against 512 bank rows, and the 33rd output row fires into the next engine's padding. Twenty lanes need 20 fire bits in a 16-bit spike word.
     - serious
     - The lane count stays at 16. A size miss at trial synthesis corrects the planned size, and nothing is padded or cut.
     - first synthesis in the runs record; run ``limits``
   * - DR-4
     - The synchronized reset, the accumulator start, the group select and the tile-channel-end token each drive hundreds of loads (the accumulator start alone 16 x 18 = 288), against a limit of 24.
     - serious
     - A flow stage after global placement clones them from placed timing and keeps the clones in scan. The reset goes through a register tree after the synchronizer, whose stages are never cloned, and reaches only control state and field registers.
     - fanout script after placement; shift simulation
   * - DR-5
     - A weight load accepted in the same cycle as the start: its read-modify-write meets the first filter read on the single-port weight macros.
     - serious
     - ``wload_ready`` is registered and low from the cycle after an accepted start, and the first filter read waits for the load's write. Loads are taken at most every second cycle, so each is written before the next one reads its row.
     - run ``start_edges``
   * - DR-6
     - A core reset in mid-timestep with ``seq_start`` held high: the idle engine takes the held request as a new start, with cleared settings and an empty bitmap, and sends false spike words.
     - serious
     - The timestep is abandoned without ``seq_done``. A start is accepted only once settings have arrived and ``seq_start`` has been seen low. The ring sends its shadow again when the core is ready, and an update during a transfer waits.
     - runs ``core_reset`` and ``ring_reset``
   * - DR-7
     - A synchronous reset while the engine is idle: registers behind closed clock gates see no clock edge, so the settings and field registers keep old or power-up values.
     - serious
     - The synchronized reset is ORed into every clock gate enable, and the field registers are reset.
     - four-state reset simulation; sign-off gate-level runs from random starts
   * - DR-8
     - The threshold subtracted before saturation: a membrane of 30,000, a sum of +5,000 and a threshold of 10,000 keep 25,000, where the model keeps 22,767.
     - minor
     - A reordered M1 and M2 must choose 32,767 minus the threshold (or the negative limit) on overflow.
     - run ``saturation``
   * - DR-9
     - The kit's fakeram simulation model ORs each write into the stored word and reads unknown with chip enable low, so zeroing and membrane write-back fail in simulation.
     - serious
     - The project keeps its own plain-write model with the kit's pins, named as the macro model for every simulation.
     - every testbench run and the four-state reset simulation, on that model
   * - DR-10
     - The chip grid's own drop (1.3 to 2.7% at this power density) adds to the block's.
     - serious
     - None to the limit. The 3% is the block's own share, and the block is one level. The grid is designed for 2% measured from the assumed M8 crossings, and the integration notes give the M8 pitch and state that the chip grid's drop lies outside the figure.
     - sign-off ``ir``, with sources at the M8 crossings
   * - SR-1
     - ``seq_done`` was tied to the end of the last pass. With ``spk_ready`` held low at the end of a benchmark timestep, the words of tile 63, channels 4 to 7, are still in the FIFO and the pipeline when done rises, and reach the next layer after its timestep has started.
     - serious
     - ``seq_done`` rises only once the last spike word has been taken at the port, the last membrane has been written and the read half of the bitmap has been cleared.
     - run ``backpressure``
   * - SR-2
     - A core reset of three ``clk`` cycles (2.7 ns) falls between two ``ring_clk`` edges 10 ns apart. The ring never sees the core's ready level drop, so it does not send its shadow again, and the core, whose settings the reset cleared, never accepts a start.
     - serious
     - The core's ready level stays low for the whole bitmap clearing (256 cycles, about 23 ``ring_clk`` periods), so the ring sees every core reset.
     - run ``core_reset``
   * - SR-3
     - A spike-map write accepted in the cycle of the start: the halves swap at that edge, and the plan did not say which timestep the write belongs to. Written one cycle later into the new read half, it can land after the first window read of its block, so tile 0 sees the old word or the new one depending on the write pipeline.
     - serious
     - A write accepted with the start belongs to the starting timestep, and the first window read waits until the write has reached memory.
     - run ``start_edges``
   * - SR-4
     - After power-up the core leaves reset and the ring sends its never-written shadow: TX = TY = G = OC = 1, threshold 0 and leak 0. The engine then accepts a start in which every neuron with a sum of zero or more fires.
     - serious
     - The shadow has a valid bit, cleared by a ring reset and set by the first ``ring_update``. The ring sends only a valid shadow, and after both resets the core waits for an update.
     - run ``ring_reset``; four-state reset simulation
   * - SR-5
     - An update that waits for a transfer in flight, or for the core to leave reset, was taken from the shift register when it finally went. By then the controller has shifted on, for example 48 bits into the next settings, so the core loads the shifted value.
     - serious
     - At the ``ring_update`` edge the register's value is copied into a holding register, and a later waiting update replaces an earlier one. The shadow is held stable until the acknowledge.
     - run ``ring_reset``
