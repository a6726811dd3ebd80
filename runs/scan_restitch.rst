Scan chains reordered on the clock tree
=======================================

The stitch stage orders the scan flops along a Hilbert curve before the clock tree exists, so neighbours in a chain often hang on different leaf nets of the tree.
In run 7a, 5,447 of the 7,611 links between two flops joined different leaf nets.
The SI pin of ``SDFHx1`` has a hold check in the Liberty without a ``when`` condition beside the ones conditioned on ``SE``, so OpenSTA times SI hold in the functional mode as well, and the hold repair of the tree stage (15 ps at FF) buffered those links.
Of its 7,988 hold buffers, 6,696 sat on links between two leaves (4,367 links carried one to eight), and 2 on links within a leaf.
The buffers therefore came from the tree stage, and the shift-mode stage added only 108 more.

Fix
---

The new ``restitch`` stage (``flow/restitch.tcl``) runs on ``5_2_cts.odb`` and writes ``5_3_restitch.odb``, which the global route now reads.
It groups the flops of each chain by the net at their clock pin, puts the groups on a short path from the ``scan_in`` buffer to the ``scan_out`` buffer (in chain 0 on either side of the lockup latch), and the flops of each group on a short path through it.
The SI pins are moved by odb, and the buffers left on the old links, which then drive nothing, are removed.
Chain membership, length, ports, the domain order in chain 0 and the synchronizer rules of the stitch stage are kept and checked again on the traced chains.

A first version ordered the groups by distance alone.
It cut the leaf crossings to 1,622, but many of the remaining crossings ran into a later leaf, and the global route stage then needed 1,360 hold buffers.
The stage now also charges 2 um of wire for each ps by which a link's target leaf is clocked more than 5 ps after its source leaf at FF (``flow/restitch_settings.tcl``), which took the later-clocked crossings from 844 to 123 and the hold buffers at the global route to 1,146.
From ``build/sce/reports/5_3_restitch.txt``::

    chain   flops  leaf crossings         later clocked    flop to flop (um)    SI net HPWL (um)
    0         953    701 ->   233 of  951    127 ->    22     2422 ->    3309     4159 ->    6348
    ...
    all             5447 ->  1622            844 ->   123    15867 ->   23779    39847 ->   58545

    buffers removed from the old links:
       5730 BUFx2 hold
         11 BUFx6f wire
          1 BUFx6f load_slew

The other 966 hold buffers of those links also feed functional loads, and they stay.
The number of crossings is close to its floor, because the 1,297 leaf nets hold six flops on average and many are shared between two chains.

Results
-------

Both runs continue run 7 (RTL ``dfe6ac0``) from the same ``5_2_cts.odb``, with 4 threads.
The baseline is run 7a to 7c, and the new run is 7h (this commit's flow, ``make restitch grt shift_hold``).
Hold buffers are counted as instances named ``hold*`` by ``repair_timing``, and cells and area leave out taps, endcaps and the macros.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 7 (baseline)
     - Distance only
     - Run 7h
   * - hold buffers inserted at ``grt``
     - 48
     - 1,360
     - 1,146
   * - hold buffers inserted at ``shift_hold``
     - 108
     - 158
     - 155
   * - hold buffers in ``6_1_shift_hold.odb``
     - 8,144
     - 3,776
     - 3,559
   * - shift hold WNS before repair, SS / FF
     - -94.0 / -65.1 ps
     - -102.8 / -69.8 ps
     - -99.4 / -67.5 ps
   * - shift hold WNS after repair, SS / FF
     - 37.4 / 15.0 ps
     - 40.4 / 14.7 ps
     - 39.9 / 14.8 ps
   * - func setup WNS at ``grt``, SS / FF
     - 0.9 / 167.0 ps
     - 0.4 / 166.9 ps
     - 5.0 / 172.1 ps
   * - func hold WNS at ``grt``, SS / FF
     - 22.6 / 9.8 ps
     - 25.1 / 9.6 ps
     - 23.2 / 10.0 ps
   * - clk setup skew at ``grt``, SS
     - 254.7 ps
     - -
     - 254.8 ps
   * - clk latency spread at ``grt``, SS (rise)
     - 140.2 ps
     - -
     - 136.0 ps
   * - ``ring_clk`` setup skew at ``grt``, SS
     - 75.1 ps
     - -
     - 69.2 ps
   * - global route wire, usage
     - 574,229 um, 21.92%
     - -
     - 575,120 um, 22.13%
   * - cells at ``grt`` / ``shift_hold``
     - 64,329 / 64,437
     - 59,903 / 60,061
     - 59,688 / 59,843
   * - cell area at ``grt`` / ``shift_hold``
     - 8,118 / 8,126 um2
     - 7,795 / - um2
     - 7,779 / 7,790 um2

Setup TNS is 0 in every column, and hold TNS after repair is 0 in both modes.
The shift-mode hold WNS before repair is the request into the ``clk`` synchronizer, not a scan link::

    Startpoint: u_ring.request$_SDFFE_PP0P_
    Endpoint: u_ring.u_request_sync.stage1$_DFF_P_
              -102.8   slack (VIOLATED)

Its flop now drives a shorter scan link, so its QN is faster (62.4 against 67.5 ps at SS in the first version), and the shift-mode stage repairs that one path as before.
The shift-mode stage adds more buffers than before because the global route stage repairs the new links to its own 10 ps margin, and the shift-mode stage then brings them to 15 ps.
In the first version 80 SI pins lay between 10 and 15 ps of shift-mode hold slack at FF on the global route, against 22 in the baseline.
The ordering lengthens the scan wire between flops by half, which the global route absorbs (0.16% more wire, 0.2% more usage).

Clock arrival at 5_2_cts
------------------------

``scripts/clock_branches.tcl`` on ``5_2_cts.odb`` (run 7a), register clock arrival at SS with placement parasitics.
The branches are the nets three levels below each clock port, where the builder's separate trees for the free-running registers (``clk_regs``) and for the clock gates part.

.. list-table::
   :header-rows: 1

   * - Branch
     - Registers
     - Min (ps)
     - Mean (ps)
     - Max (ps)
     - Spread (ps)
   * - ``clk_regs``
     - 1,656
     - 355.8
     - 377.9
     - 427.0
     - 71.2
   * - ``clknet_leaf_3_clk``
     - 373
     - 333.5
     - 360.5
     - 384.2
     - 50.7
   * - ``delaynet_2_clk``
     - 1,159
     - 366.9
     - 381.3
     - 407.9
     - 41.1
   * - ``clknet_1_0__leaf_clk``
     - 4,274
     - 367.3
     - 381.5
     - 413.6
     - 46.2
   * - all of ``clk``
     - 7,462
     - 333.5
     - 379.6
     - 427.0
     - 93.6
   * - ``ring_clk``, four branches
     - 25 to 57
     - 186.9
     - 214.2
     - 235.5
     - 8.8 to 24.6 (48.6 in all)

Within a leaf net the arrivals differ by 0.3 ps on average and 6.5 ps at most, while the leaf means of ``clk`` range from 333.6 to 426.9 ps over 1,245 leaves.
A link between two leaves also loses the clock reconvergence credit below their common branch, so even a link into a leaf clocked no later can miss hold at FF.
That is why the number of endpoints repaired at the global route fell only from 1,021 to 983 with the clock-aware order, although the hold TNS at FF on the restitched database (placement parasitics) fell from -2,430 to -884 ps.

Checks
------

The stage stops when a traced chain forks, ends elsewhere, passes a buffer after the change, or differs from its old flops, ends or latch.
With a fault put in on purpose (a flop of chain 2 moved onto the QN net of chain 1's first flop, in a copy of the script) the stage stopped::

    ERROR: chain 1 has 2 scan loads on _003500_ after 1 flops

``scripts/shift_sim.sh`` reads the chains from the netlist's connectivity, not from a stored list, and passed on the ``6_1_shift_hold.odb`` of both versions::

    SCAN CHAINS PASS: 8 chains of 952 to 953 flops, 7620 flops
    SHIFT SIM PASS: 8 chains, at least 256 bits each came out after exactly the chain length

Not run: the detailed route, the ECO stages and sign-off on the new order, so its effect on the routed and extracted timing is not known.
The new links are repaired to 10 ps at the global route instead of 15 ps at the tree stage, which accounts for part of the saving.

Later change
------------

The runs above reorder the chains after the tree stage's hold repair, so the buffers of the old links had to be removed again.
The tree's repair is now a stage of its own (``cts_repair``) that follows ``restitch``, and in run 10 it placed 4,080 hold buffers instead of 7,992, with 4,521 in ``6_1_shift_hold.odb`` (``runs/closure.rst``).
