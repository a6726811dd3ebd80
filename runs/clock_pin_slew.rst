Clock-pin slew on sparse leaves
===============================

The specification's sign-off allows at most 60 ps of slew at any register clock pin at TT. After the first routed run's global route we read the clock pins at TT (the kit's TT libraries, global-route parasitics) and found 195 of 7,641 pins over the limit, the worst at 330 ps::

    clock pin slew at TT, worst: {330.1 u_ring.shadow[28]$_DFFE_PP_/CLK} ... {331.5 u_ring.shadow[19]$_DFFE_PP_/CLK}
    over 60 ps: 195 of 7641

All of them were ring_clk registers or registers behind the two settings clock gates (``threshold``, ``leak``, ``pending_settings`` and their clones). These registers sit next to their loads all over the core, so they are sparse. The tree builder found no clusters among them (``Total number of sinks after clustering: 159`` for ring_clk, the same as before clustering) and left each H-tree leaf driving 10 to 19 sinks over 30 to 40 um. Its obstruction handling had also moved several leaf buffers into one macro channel, away from their sinks. One such leaf::

    19   41.7   13.7   24.0  136.3 ^ clkbuf_4_12_0_ring_clk/Y (BUFx12_ASAP7_75t_L)
                330.1  109.9  246.2 ^ u_ring.shadow[28]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)

Smaller clusters (``-sink_clustering_max_diameter 20 -sink_clustering_size 12``) changed almost nothing, since the sparse sinks still formed clusters of one. After the tree is built, the clock stage now looks at every net whose sinks are all registers or the lockup latch. Where the sinks and the driver together spread wider than 25 um (half perimeter), the sinks are cut into compact groups of at most eight, and each group gets a ``BUFx4`` at its centre.

In the first version the group buffers hung below the old leaf buffer, one level deeper. That also caught 108 leaves of the main clk tree in the macro channels, and three port registers of the bitmap group came out 52 to 54 ps after the mean clock arrival at global route, beyond the 44 ps that sign-off allows at port registers. The group buffers now take the place of the leaf buffer and are fed from the net above it, so every sink keeps its depth in the tree.

.. list-table::
   :header-rows: 1

   * - Clock tree
     - Pins over 60 ps at TT
     - Worst slew at TT
     - Extra buffers
     - Port registers, latest against the mean (SS)
   * - As built
     - 148
     - 144 ps
     - 0
     -
   * - Clusters of 20 um and 12 sinks
     - 148
     - 143 ps
     - 0
     -
   * - Wide leaves split at 30 um, sinks only, one level deeper
     - 87
     - 114 ps
     - 108
     -
   * - Wide leaves split at 30 um, driver counted, one level deeper
     - 0
     - 52 ps
     - 175
     -
   * - Split at 25 um, one level deeper, global route
     - 0
     - 55 ps
     - 261
     - +54 ps
   * - Split at 25 um, in place of the leaf buffer
     - 0
     - 42 ps
     - 153
     - +37 ps

Unless marked, these figures use placement parasitics, with clock wires estimated on M5, and were taken on the present placement before repair. The global-route estimate read more than twice the slew of the placement estimate on the unsplit tree, so the stage uses 25 um rather than 30 to keep a margin. The figure that counts is sign-off's, on the extracted layout.
