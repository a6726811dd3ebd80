SRAM clock taps after the tree
==============================

The tree builder puts the ten fakeram macros on a macro tree of their own, clocked far from their port registers. We therefore take their clock pins off the clk net before ``clock_tree_synthesis`` and connect them to the register tree afterwards. Both runs below were made on the same stitched database (an earlier placement of 58,713 cells), with hold repaired at FF to a 15 ps margin.

First run: each macro on a register leaf
----------------------------------------

Each macro was put on the leaf net that clocks most of the registers in the fan-in of its inputs. All four bitmap macros shared one leaf. The fakeram clock pin is 25 fF (``capacitance : 0.025`` in pF), so that leaf buffer drove about 100 fF of pins over a 40 um channel. The macros were clocked about 200 ps after their registers::

    278.9         network latency u_window.g_slot[3].positions[238]$_DFFE_PP_/CLK
            500.5 network latency u_bitmap.g_macro[0].u_sram.u_ram/clk

Every path into a macro then needed that 200 ps plus the macro's 50 ps hold time in delay cells::

    ff setup_wns_ps 134.8 setup_tns_ps 0.0 hold_wns_ps -111.3 hold_tns_ps -64283.6
    [INFO RSZ-0046] Found 5620 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 11746 hold buffers.

Second run: a buffer of its own at each macro
---------------------------------------------

Each macro now gets a ``BUFx8`` at its clock pin, fed from the tree net two levels above that leaf. The buffer stands in for the missing tree level, and it drives nothing but the macro pin. On the present placement the macros are clocked at 348 to 366 ps at SS, against a mean register latency of 355 ps, and the logic in front of their inputs covers most of their hold time. Of the hold misses left before repair only two ended at a macro pin. The rest were scan links (1,298) and short functional paths (184) between registers on different branches of the tree::

    ff setup_wns_ps 136.5 setup_tns_ps 0.0 hold_wns_ps -55.7 hold_tns_ps -17102.7
    [INFO RSZ-0046] Found 5115 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 6776 hold buffers.

.. list-table::
   :header-rows: 1

   * - Run
     - Macro clock latency (SS)
     - Hold WNS / TNS at FF before repair
     - Hold buffers
     - Cells after repair
     - Cell area (um2)
     - Setup WNS at SS after repair
   * - Leaf tap
     - 492 to 515 ps
     - -111.3 / -64,284 ps
     - 11,746
     - 72,011
     - 8,872
     - -17.9 ps
   * - Own buffer, two levels up
     - 348 to 366 ps (present placement)
     - -55.7 / -17,103 ps
     - 6,776
     - 68,522
     - 8,615
     - -19.3 ps

The number of levels is ``macro_clock_levels`` in the clock tree settings, and each macro's tap is listed in ``reports/5_2_cts_macro_clocks.txt``. The remaining hold buffers sit mostly on scan links between flops on different branches of the tree. We did not try to reorder the chains by clock branch, because the chains are stitched before the tree is built.
