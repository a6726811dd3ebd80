Silistra-SCE interface
======================

Silistra-SCE computes one spiking convolution layer (3 x 3 kernel, stride 1, zero padding of one) one timestep at a time.
The router writes its input spike map, loads its weights and takes its spike words, the layer sequencer starts each timestep, and the layer settings arrive on a register ring.
The engine is verified against this specification at its ports, without reference to the RTL.

Ports
-----

All ports except the ring and the resets are synchronous to ``clk``.
A valid/ready transfer takes place at a rising edge of ``clk`` at which both are high.
Every output except ``wload_ready`` is driven straight from a register.
``wload_ready`` is its ready register ANDed with the output of the core reset synchronizer.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - core clock, 889 ps
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous at the pin
   * - ``ring_clk``
     - in
     - 1
     - ring clock, 10 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - ring reset, active low, asynchronous at the pin
   * - ``smap_valid``, ``smap_addr``, ``smap_data``
     - in
     - 1, 9, 64
     - spike-map write
   * - ``smap_ready``
     - out
     - 1
     - spike-map write can be accepted
   * - ``wload_valid``, ``wload_addr``, ``wload_data``
     - in
     - 1, 10, 64
     - weight load
   * - ``wload_ready``
     - out
     - 1
     - weight load can be accepted
   * - ``spk_valid``, ``spk_addr``, ``spk_data``
     - out
     - 1, 14, 16
     - spike word
   * - ``spk_ready``
     - in
     - 1
     - spike word can be taken
   * - ``seq_start``, ``seq_clear``
     - in
     - 1, 1
     - timestep request, and "read every membrane as zero" for that timestep
   * - ``seq_done``
     - out
     - 1
     - timestep finished
   * - ``ring_in``, ``ring_shift``, ``ring_update``
     - in
     - 1 each
     - settings ring, sampled on rising ``ring_clk``
   * - ``ring_out``
     - out
     - 1
     - settings ring, changes after rising ``ring_clk``
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 8, 8
     - scan shift (``scan_en`` is low in functional operation)

A sender keeps ``valid`` and its data stable until the transfer takes place.
The engine does so on the spike output, and the testbench does so on the inputs.
No ready depends on the valid of its port in the same cycle, and ``spk_valid`` does not depend on ``spk_ready``.

Layer geometry
--------------

A layer has ``TX`` x ``TY`` tiles of 4 x 4 output positions, so its output map, and its input map, is ``4 TY`` rows by ``4 TX`` columns.
Tile ``t = ty TX + tx`` covers rows ``4 ty`` to ``4 ty + 3`` and columns ``4 tx`` to ``4 tx + 3``.
Within a tile, lane ``l = 4 r + c`` is the output position at row ``4 ty + r`` and column ``4 tx + c``.
The layer has ``C = 8 G`` input channels in ``G`` groups of eight, and ``OC`` output channels.

The engine computes, for every output channel ``oc`` and position ``(y, x)``,

.. code-block:: text

   sum[oc][y][x] = sum over c, dy, dx of W[oc][c][dy][dx] * in[c][y + dy - 1][x + dx - 1]

where ``in`` is one bit per input position and channel, read as zero outside the map, and ``W`` is a signed 8-bit weight.
The sum is exact in 18 bits, because its magnitude is at most 32 channels x 9 taps x 128 = 36,864.

The layer limits follow from the memory sizes:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Range
   * - ``TX``, ``TY``
     - 1 to 16
   * - ``G``
     - 1 to 4
   * - ``OC``
     - 1 to 64
   * - ``TX TY G``
     - at most 256 (bitmap rows)
   * - ``TX TY OC``
     - at most 512 (membrane rows)
   * - ``OC G``
     - at most 113 (filter records)

Settings outside these limits are a programming error, and the engine's behaviour with them is not specified.

Spike-map write
---------------

The input spike map of the next timestep is written over ``smap_*``.
A word holds one 4 x 4 block of four channels.
Block ``b = by TX + bx`` covers input rows ``4 by`` to ``4 by + 3`` and columns ``4 bx`` to ``4 bx + 3``, and channel quad ``q`` holds channels ``4 q`` to ``4 q + 3``.

.. list-table::
   :header-rows: 1

   * - Field
     - Value
   * - ``smap_addr``
     - ``2 G b + q``
   * - ``smap_data`` bit ``16 j + 4 r + c``
     - spike of channel ``4 q + j`` at row ``4 by + r``, column ``4 bx + c``

A write replaces the whole word.
Every word of the half being written is zero at the start of its filling, so only words that hold a spike need to be written.
Two writes to one address in one timestep leave the second.
The router therefore merges the four channels of one quad into one write (see the integration notes).

``smap_ready`` is high whenever the core is out of reset and the bitmap clearing after reset has finished.
One write can be accepted in every cycle, during a timestep or between timesteps.

A write belongs to the timestep that starts next after it is accepted.
A write accepted in the same cycle as the start is accepted belongs to that starting timestep.
The engine holds its first window read until such a write has reached the memory.
A write accepted in the cycle after the start belongs to the next timestep.

A timestep reads and clears only the words below ``2 G TX TY``, under the settings that its start applies.
A word written above that range is kept, and no timestep clears it until a core reset, so it would be read by a later layer whose map covers it.
The router must therefore write only inside the map of the timestep that will read the write.

Weight load
-----------

Weights are loaded over ``wload_*`` between timesteps.
A word holds the eight weights of one kernel tap for one channel group and one output channel.

.. list-table::
   :header-rows: 1

   * - Field
     - Value
   * - ``wload_addr``
     - ``9 (G oc + g) + 3 dy + dx``
   * - ``wload_data`` bits ``8 k + 7`` to ``8 k``
     - ``W[oc][8 g + k][dy][dx]``, two's complement

``wload_ready`` is low while the core is in reset and while a timestep runs.
It falls in the cycle after a start is accepted and rises in the cycle after ``seq_done`` rises.
After each accepted load it is low for one cycle, so a load can be accepted at most every second cycle.
A load accepted in the same cycle as a start belongs to that timestep, and the first filter read waits until it is written.
A later load to the same address replaces an earlier one.
Each load is a read-modify-write of a 128-bit row that holds two words (addresses ``2 n`` and ``2 n + 1``), and it is written before the next load reads its row, so loads to the two words of one row may follow each other at the full rate.
Weights are kept through a core reset, and every accepted load is stored (see Resets).

Spike output
------------

For every tile and output channel (a tile-channel) the engine sends exactly one word, zero words included, in the order of the loop nest, with the tiles in raster order and the output channels of a tile from 0 upwards.

.. list-table::
   :header-rows: 1

   * - Field
     - Value
   * - ``spk_addr`` bits 13 to 8
     - output channel ``oc``
   * - ``spk_addr`` bits 7 to 0
     - tile ``t = ty TX + tx``
   * - ``spk_data`` bit ``4 r + c``
     - 1 if the neuron at row ``4 ty + r``, column ``4 tx + c`` fired

The receiver may hold ``spk_ready`` low for any time.
The engine holds up to four words, then stalls its passes.
Held words leave on consecutive cycles while ``spk_ready`` is high.
Words are never dropped or repeated.
The last-pick-to-port latency is at most eight cycles when ``spk_ready`` is high.

The pick cannot be seen at the ports, so the port timing is given from the accepting edge of the start.
With ``spk_ready`` high, the first word of a timestep is taken ``9 G + p + 11`` cycles after that edge, where ``p`` is the pass cycles of its tile-channel summed over its ``G`` passes.
With four or more output channels and ``spk_ready`` high, each word follows the one before by exactly the pass cycles of its tile-channel.
``seq_done`` rises at the edge after the one that takes the last word, or later while the read half of the bitmap is still being cleared.

Membrane update
---------------

Each output neuron has a signed 16-bit membrane ``v``, kept in the engine between timesteps.
With the layer's 16-bit unsigned ``leak`` and ``threshold``, a timestep updates it as follows, all in two's complement and without rounding:

.. code-block:: text

   if seq_clear:  v = 0
   if v > 0:      v = max(v - leak, 0)          leak by subtraction toward zero
   if v < 0:      v = min(v + leak, 0)
   s = clamp(v + sum, -32768, 32767)           saturating add of the 18-bit sum
   if s >= threshold:  spike = 1, v = s - threshold
   else:               spike = 0, v = s

The comparison ``s >= threshold`` is between a signed and an unsigned value, so a threshold above 32,767 never fires.
For example, with ``v = 30000``, ``leak = 0``, ``sum = 5000`` and ``threshold = 10000``, the sum saturates at 32,767, the neuron fires and keeps 22,767.

Membranes are not cleared by a reset.
After a core reset, and after power-up, the first timestep must be run with ``seq_clear`` high.
The membranes of a tile-channel are stored by its index ``tile OC + oc``, so after new settings that change ``TX``, ``TY`` or ``OC`` the next timestep must also be run with ``seq_clear`` high.

Start and done
--------------

``seq_start`` and ``seq_done`` form a four-phase handshake:

#. The sequencer raises ``seq_start``, with ``seq_clear`` valid for that timestep, and holds both until ``seq_done`` rises.
#. The engine accepts the start at a rising edge of ``clk`` at which ``seq_start`` is high and the engine is idle, armed, has settings and is not clearing its bitmap.
   At that edge the bitmap halves swap, the pending settings become the active ones and ``seq_clear`` is sampled.
#. The engine raises ``seq_done`` once the last spike word has been taken at the port, the last membrane has been written and the read half of the bitmap has been cleared.
#. The sequencer drops ``seq_start``, and the engine drops ``seq_done`` in the cycle after it sees ``seq_start`` low.

The engine is armed when it has seen ``seq_start`` low since its last reset or its last accepted start, so a request that stays high across a reset is not taken as a new one.
Only a low sampled from edge 3 of the core reset's release on counts, the first edge at which ``wload_ready`` is high again.
It has settings once one settings transfer from the ring has completed since its last core reset.
``seq_done`` is low in reset and never rises for a timestep that a reset abandoned.

The sequencer may raise the next request in the cycle after ``seq_done`` falls, since one edge with ``seq_start`` low arms the engine.
``seq_clear`` is sampled only at the accepting edge, which the sequencer cannot predict while the engine waits for settings or for its bitmap clearing, so ``seq_clear`` must be held with ``seq_start``.
A request dropped before ``seq_done`` rises does not stop the timestep, which runs to its end, and ``seq_done`` is then high for one cycle only.
The sequencer must not rely on this.

For the benchmark layer (32 x 32 x 8 from 16 channels, ``TX = TY = 8``, ``G = 2``, ``OC = 8``) at 10% spike density, the time from the start to ``seq_done`` is within 5,000 cycles.

Layer settings ring
-------------------

The settings travel on a daisy-chained ring of 48-bit shift registers, one per engine, clocked by ``ring_clk``.
At a rising edge of ``ring_clk`` with ``ring_shift`` high, the register shifts one place toward bit 0, taking ``ring_in`` into bit 47.
``ring_out`` is bit 0 of the register, so a controller sends the last engine's settings first, each least significant bit first.
At a rising edge with ``ring_update`` high, the register's value (before any shift at that edge) is copied into a holding register, to be sent to the core.
``ring_shift`` and ``ring_update`` must not both be high at one edge.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 3:0
     - ``tiles_x_m1``
     - ``TX - 1``
   * - 7:4
     - ``tiles_y_m1``
     - ``TY - 1``
   * - 9:8
     - ``groups_m1``
     - ``G - 1``
   * - 15:10
     - ``out_channels_m1``
     - ``OC - 1``
   * - 31:16
     - ``threshold``
     - unsigned firing threshold
   * - 47:32
     - ``leak``
     - unsigned leak per timestep

The holding register goes to the core over a four-phase request and acknowledge, through synchronizers in both directions, and the shadow register that crosses is held stable until the acknowledge.
An update that arrives while a transfer is in flight waits, and a later waiting update replaces an earlier one, so the core always ends up with the latest update.
The core keeps the received settings as pending, and applies them at the next accepted start.
Settings that arrive while a timestep runs do not affect it.

The ring keeps a valid bit for its shadow.
A ring reset clears it, and the transfer of the first ``ring_update`` after the reset sets it.
When the core leaves reset and has finished clearing its bitmap, it tells the ring so through a synchronized ready level, and the ring sends its shadow again if the shadow is valid.
The ready level stays low for the whole clearing (256 ``clk`` cycles, about 23 ``ring_clk`` periods), so while ``ring_clk`` runs the ring sees every core reset however short.
``ring_clk`` may stop between transfers.
It must run through a core reset and its clearing, or else the settings must be updated again after the reset.

A transfer completes within 6 ``ring_clk`` periods after the ``ring_update`` edge when no other transfer is in flight and the core is out of reset.
When one transfer is already in flight, an update completes within 12 ``ring_clk`` periods after its edge.
After a core reset, the settings arrive within 16 ``ring_clk`` periods after ``smap_ready`` rises.
A start accepted after the bound that applies uses the new settings.

Resets
------

Each reset is asynchronous at its pin.
It goes through a two-flop synchronizer of its own clock and one register stage of the reset tree.
Counting as edge 0 the rising edge at which the first synchronizer flop samples the pin low, the reset takes effect at edge 3, so outputs show their reset values after that edge.
The release is delayed by the same three edges.
At the release of the core reset, ``wload_ready`` rises after edge 2, so the first load is accepted at edge 3.
The ring takes a shift or an update at edge 3 of its release.
Each reset's clock must run while the reset is asserted, and the reset must stay low for at least three periods of that clock.

.. list-table::
   :header-rows: 1

   * - Event
     - Core reset (``rst_n``)
     - Ring reset (``ring_rst_n``)
   * - Running timestep
     - abandoned, no ``seq_done``
     - runs on with its active settings
   * - Settings
     - marked invalid, so the engine has none until the ring sends them again
     - core's settings kept
   * - Ring
     - shadow sent again once the core is ready
     - shift register, request, and the valid bits of the holding register and the shadow cleared (their contents are kept)
   * - Bitmap
     - both halves cleared (256 cycles), ``smap_ready`` low meanwhile
     - unchanged
   * - Weights
     - kept (see weight load)
     - unchanged
   * - Membranes
     - undefined until a timestep with ``seq_clear``
     - unchanged
   * - Spike output
     - words not yet taken are dropped, ``spk_valid`` low
     - unchanged
   * - Handshake
     - ``seq_done`` low, not armed until ``seq_start`` is seen low from release edge 3 on
     - unchanged

No port accepts a transfer while the logic behind it is in reset.
``wload_ready`` falls right after edge 1 and ``smap_ready`` at edge 2, so no load is accepted at edge 2 or later and no write at edge 3 or later.
The ring ignores ``ring_shift`` and ``ring_update`` from edge 3 of its own reset.

A transfer accepted before the reset takes effect has these outcomes:

.. list-table::
   :header-rows: 1

   * - Transfer
     - Outcome
   * - spike-map write for a timestep not yet started
     - lost, because both halves are cleared
   * - weight load
     - stored (the last one, accepted at edge 1, is written at edge 3)
   * - spike word taken at edge 3 or earlier
     - taken, since ``spk_valid`` falls only after edge 3

In the first cycle after the core reset ends, which ends at release edge 3, a weight load is accepted and stored.
``smap_ready`` rises 256 cycles after ``wload_ready`` (the testbench allows up to four more), and a write in its first high cycle is stored.
A start is accepted once the ring has sent the settings again and ``seq_start`` has been seen low at release edge 3 or later.
When no update was in flight as the reset began and none was made during it, those settings are the shadow sent again, and the ring sends it only after it has seen the ready level through its two-flop synchronizer.
That first start is therefore accepted more than one ``ring_clk`` period after ``smap_ready`` rises.
In the first ``ring_clk`` cycle after the ring reset ends, which ends at release edge 3, a shift or an update is taken.

A ring reset while a transfer is in flight leaves the shadow's contents as they are, so the core never reads a changing shadow.
If the core had already taken the settings, it keeps them.
Otherwise it keeps its earlier ones.

Where requests meet
-------------------

Each row gives the outcome where two requests meet on one address or resource.
The rules behind them are given in the sections above.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - Two spike-map writes to one address for one timestep
     - The later one stands.
   * - Spike-map write and the window reads or clearing of a running timestep
     - They never meet, because writes go to the other half.
   * - Spike-map write and a start, accepted at one edge
     - The write belongs to the starting timestep and reaches memory before its first window read.
   * - Spike-map write accepted in the cycle after a start
     - The write belongs to the next timestep.
   * - Spike-map write during the bitmap clearing after a core reset
     - It waits, since ``smap_ready`` is low. A write held valid is taken in the first cycle of ``smap_ready`` and stored.
   * - Spike-map write outside the map of the timestep that reads it
     - It is stored and never cleared by a timestep, and only a core reset removes it.
   * - Weight load during a timestep
     - It waits until the cycle after ``seq_done`` rises, since ``wload_ready`` is low.
   * - Weight load and a start, accepted at one edge
     - The load belongs to the timestep, and the first filter read waits until it is written.
   * - Two weight loads to one address, or to the two words of one row
     - The later load stands, and the other word of the row keeps its value.
   * - Weight load and a core reset
     - Every accepted load is stored. None is accepted after edge 1 of the reset, and a load at edge 1 is written at edge 3.
   * - Settings transfer during a timestep
     - The settings are pending until the next start.
   * - Settings transfer and a start at one edge
     - The start applies the earlier pending settings, and the new ones apply from the next start. Just after a core reset the engine has no settings, so the start waits for the transfer.
   * - Two ``ring_update`` edges during one transfer
     - The later one is sent when the transfer ends.
   * - ``ring_update`` while the core is in reset
     - The transfer waits, and the core takes the settings when it leaves reset.
   * - ``ring_shift`` or ``ring_update`` while the ring reset acts
     - They are ignored.
   * - Ring reset during a transfer
     - The shadow does not change. The core keeps the new settings if it had taken them, and its earlier ones otherwise.
   * - Core reset and ring reset together
     - Both take effect. The ring has no valid shadow, so the core waits for an update.
   * - ``seq_start`` while the engine has no settings or clears its bitmap
     - The start waits, and it is accepted at the first edge at which both have ended.
   * - ``seq_start`` held high through a core reset
     - It is not taken until ``seq_start`` has been seen low.
   * - ``seq_start`` dropped before ``seq_done`` rises
     - The timestep runs to its end, and ``seq_done`` is high for one cycle.
   * - Spike words and ``spk_ready`` held low
     - After four words the passes stall, no word is dropped, and ``seq_done`` waits until the last word has been taken.
   * - Core reset with spike words not yet taken
     - The words are dropped and ``spk_valid`` falls after edge 3.

Scan
----

``scan_en`` high selects scan shift through eight chains, from ``scan_in[i]`` to ``scan_out[i]``, with both clocks at 10 ns and in phase and both resets held high.
The memories' chip enables are held low while ``scan_en`` is high and from then until the core reset takes effect.
A shift, and the cycles between it and the core reset, therefore leave all ten memories as they were, and the weights are kept through the shift and the core reset after it.
A shift leaves arbitrary state in every flop of the chains, so both resets must be applied before functional operation.
In functional operation ``scan_en`` is low and ``scan_out`` carries no meaning.
