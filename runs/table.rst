Run table
=========

Placed runs of the full-size RTL, timed at SS with ideal clocks (hold at FF, before the tree and hold repair).
None of these runs was routed, so there is no overflow or DRC figure yet, and areas are standard cells only (macros add 11,236 um2).

.. list-table::
   :header-rows: 1
   :widths: 6 12 12 10 10 10 10 10 20

   * - Run
     - RTL
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Cells
     - Area (um2)
     - Note
   * - 1
     - ``ad8892c``
     - ``4_place``
     - -620.3
     - -1,159.7
     - n/a
     - 58,562
     - 7,655
     - ``scan_en`` unbuffered; see the placement record
   * - 2
     - ``bf129ef``
     - ``4_place``
     - -385.5
     - -698.0
     - -0.6
     - 58,562
     - 7,655
     - ``scan_en`` unbuffered
   * - 3
     - ``bf129ef``
     - ``4_place``
     - 2.2
     - 0
     - -0.6
     - 58,687
     - 7,709
     - ``scan_en`` tree repaired
   * - 4
     - ``7e70556``
     - ``4_place``
     - 10.3
     - 0
     - -14.7
     - 55,292
     - 7,288
     - synthesis buffers removed before global placement
   * - 5
     - ``dfe6ac0``
     - ``4_place``
     - 13.8
     - 0
     - -14.4
     - 54,652
     - 7,235
     - 
   * - 6
     - ``dfe6ac0``
     - ``4_place``
     - 13.8
     - 0
     - -14.4
     - 54,658
     - 7,236
     - registers that drive a port are cloned too; ``flow-ci`` checks pass
