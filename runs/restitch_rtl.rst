Comparison with the RTL after the restitch
==========================================

In run 11 the sign-off comparison with the RTL passed on ``5_2_cts.odb`` and failed on ``5_3_restitch.odb``, each named as the final database in a scratch configuration::

    PASS  rtl          6 of 6 items passed, 234 s        (5_2_cts)
    FAIL  rtl          4 of 6 items passed, 225 s        (5_3_restitch)
      fail registers: 4054 of 7522 registers' next states differ from the RTL: begun, g_lane[0].u_lane.run, seq_done, ...
      note: 31 registers of the RTL have no partner: u_membrane.end_token[2], u_membrane.end_token[1], ...
      note: 267 registers of the final netlist have no partner: core_reset$_DFF_P__clone0, ...

The two written netlists differ only in 6,728 ``SI`` pins, the ``D`` pin of the lockup latch, the ``A`` pins of the eight ``scan_out`` buffers and the 13 ``wire`` buffers that the stage removes.
Every one of the 7,624 ``SE`` pins reaches the ``scan_en`` port through buffers alone, so with ``scan_en`` held at 0 no ``SI`` pin reaches a register.

Cause
-----

We moved the stage's new ``SI`` connections onto copies of ``5_2_cts.odb`` in parts, with the buffers kept, and ran the comparison on each copy.

.. list-table::
   :header-rows: 1

   * - Links moved onto ``5_2_cts.odb``
     - Result
   * - all 6,737, buffers kept
     - fail, the same 4,054 of 7,522
   * - chains 0 to 3 / chains 4 to 7
     - fail / pass
   * - chain 0, 1 or 2 alone
     - pass
   * - chain 3 alone (838 links)
     - fail
   * - halves and thirds of chain 3, down to 7 links
     - fail only where the next link is included
   * - ``u_window.g_slot[7].positions[233]`` SI onto the QN of ``g_slot[1].positions[136]``, alone
     - fail
   * - the same SI onto the QN of ``g_slot[5].positions[94]``
     - fail
   * - the same SI onto ``scan_in[5]``'s buffer
     - fail
   * - ``5_3_restitch.odb`` with only that SI put back on ``scan_in[3]``'s buffer
     - pass
   * - the restitch of run 11d with a ``BUFx2`` put between ``scan_in[3]``'s buffer and that SI
     - pass

Each failing copy failed with exactly the same counts and names.
``u_window.g_slot[7].positions[233]`` is the flop that the stitch stage put first on chain 3, next to the ``scan_in[3]`` buffer.
The comparison passes while that flop's SI is fed from ``scan_in[3]``, directly or through a buffer, and fails as soon as it is fed from any other net, another scan input included.
The first flops of chains 1, 2 and 4 to 7 moved in the restitch as well, and that did not change the result.
We did not find what sets this flop apart, and we have not reproduced the effect on a small design, so the fault is not shown to be the check's.

Fix
---

``flow/restitch.tcl`` now keeps the flop that the stitch stage put first on each segment in that place, and orders the others as before.
Run on run 11's ``5_2_cts.odb`` (flow ``26c464d``, 4 threads, run 11d), the stage gives::

    chain   flops  leaf crossings         later clocked    flop to flop (um)    SI net HPWL (um)
    3         953    700 ->   205 of  952    184 ->    17     1759 ->    2845     4553 ->    5523
    all             5497 ->  1640           1310 ->   172    15912 ->   25065    49534 ->   58383

.. list-table::
   :header-rows: 1

   * - Figure, run 11's ``5_2_cts.odb``
     - Restitch before
     - Restitch now
   * - leaf crossings (of 7,615 links)
     - 1,633
     - 1,640
   * - links into a later clocked leaf
     - 168
     - 172
   * - scan wire between flops
     - 24,362 um
     - 25,065 um
   * - hold WNS with placement parasitics, SS / FF
     - -44.9 / -53.9 ps
     - -57.4 / -53.9 ps
   * - comparison with the RTL
     - fail, 4,054 of 7,522 registers
     - pass, 8,574 of 8,574 registers

The comparison on the new ``5_3_restitch.odb``::

    registers pass 8574 of 8574 registers' next states proved equal to the RTL
    macros pass 1134 of 1134 macro inputs proved equal to the RTL

The hold figures come before the tree's repair, which follows this stage and repairs the scan links.
The ``cts_repair`` stage, run next on the same copy, put a hold buffer (``hold6796``) between the ``scan_in[3]`` buffer and the first flop of chain 3 and ended at +0.2 ps setup at SS and +0.8 ps hold at FF with 60,869 cells, against 60,874 in run 11.
The comparison passed on its ``5_4_cts_repair.odb`` as well (8,574 of 8,574 registers, 1,134 of 1,134 macro inputs).

Not run: the stages after ``cts_repair`` and the full sign-off on the new order, so the row in ``signoff/pending`` stays until a full run shows the comparison passing on the final netlist.
The shift simulation was not run on the new chains, and the stage's own trace checks are its only check of them here.
