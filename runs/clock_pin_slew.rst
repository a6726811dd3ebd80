Clock-pin slew on sparse leaves
===============================

The specification's sign-off allows at most 60 ps of slew at any register clock pin at TT. After the first routed run's global route we read the clock pins at TT (the kit's TT libraries, global-route parasitics) and found 195 of 7,641 pins over the limit, the worst at 330 ps::

    clock pin slew at TT, worst: {330.1 u_ring.shadow[28]$_DFFE_PP_/CLK} ... {331.5 u_ring.shadow[19]$_DFFE_PP_/CLK}
    over 60 ps: 195 of 7641

All of them were ring_clk registers or registers behind the two settings clock gates (``threshold``, ``leak``, ``pending_settings`` and their clones). These registers sit next to their loads all over the core, so they are sparse. The tree builder found no clusters among them (``Total number of sinks after clustering: 159`` for ring_clk, the same as before clustering) and left each H-tree leaf driving 10 to 19 sinks over 30 to 40 um. Its obstruction handling had also moved several leaf buffers into one macro channel, away from their sinks. One such leaf::

    19   41.7   13.7   24.0  136.3 ^ clkbuf_4_12_0_ring_clk/Y (BUFx12_ASAP7_75t_L)
                330.1  109.9  246.2 ^ u_ring.shadow[28]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)

Smaller clusters (``-sink_clustering_max_diameter 20 -sink_clustering_size 12``) changed almost nothing, since the sparse sinks still formed clusters of one. After the tree is built, the clock stage now looks at every net whose sinks are all registers or the lockup latch. Where the sinks and the driver together spread wider than 25 um (half perimeter), the sinks are cut into compact groups of at most eight, and each group gets a ``BUFx4`` at its centre. All sinks of such a net gain the same buffer, so the net's own skew does not grow, and the later repair absorbs the extra delay against the rest of the tree.

.. list-table::
   :header-rows: 1

   * - Clock tree
     - Pins over 60 ps at TT
     - Worst slew at TT
     - Extra buffers
   * - As built
     - 148
     - 144 ps
     - 0
   * - Clusters of 20 um and 12 sinks
     - 148
     - 143 ps
     - 0
   * - Wide leaves split at 30 um, sinks only
     - 87
     - 114 ps
     - 108
   * - Wide leaves split at 30 um, driver counted
     - 0
     - 52 ps
     - 175

These figures use placement parasitics, with clock wires estimated on M5, and were taken on the present placement before repair. The global-route estimate read more than twice the slew of the placement estimate on the unsplit tree, so the stage uses 25 um rather than 30 to keep a margin. The figure that counts is sign-off's, on the extracted layout.
