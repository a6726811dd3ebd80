Run table
=========

Every run of the full-size RTL that reached placement or later, in order.
Setup figures are at SS and hold figures at FF, in the functional mode.
Placed runs use ideal clocks and placement parasitics (hold before the tree and its repair), the clock-tree rows placement parasitics with the built tree, and the global-route rows the router's estimate.
Area is standard cells without taps and fill (the macros add 11,236 um2). Overflow is the global router's total and DRC the count that the detailed router left.
Lettered runs continue the placement of the run with that number.
The final row uses parasitics extracted from the routed layout.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Note
   * - 1
     - ``ad8892c``
     - placed
     - -620.3
     - -1,159.7
     - n/a
     - -
     - -
     - 58,562
     - 7,655
     - ``scan_en`` unbuffered (placement record)
   * - 2
     - ``bf129ef``
     - placed
     - -385.5
     - -698.0
     - -0.6
     - -
     - -
     - 58,562
     - 7,655
     - ``scan_en`` unbuffered
   * - 3
     - ``bf129ef``
     - placed
     - 2.2
     - 0
     - -0.6
     - -
     - -
     - 58,687
     - 7,709
     - ``scan_en`` tree repaired
   * - 3a
     - ``bf129ef``
     - clock tree, macros on register leaves
     - -17.9
     - -50.2
     - 6.7
     - -
     - -
     - -
     - 8,872
     - SRAM clock taps record
   * - 3b
     - ``bf129ef``
     - clock tree, macros on own buffers
     - -19.3
     - -43.9
     - 12.6
     - -
     - -
     - -
     - 8,615
     - SRAM clock taps record
   * - 3c
     - ``bf129ef``
     - global route
     - 0.6
     - 0
     - 10.1
     - 0
     - -
     - 68,840
     - 8,648
     - shift-mode hold record; detailed route stopped for the clock-slew fix
   * - 4
     - ``7e70556``
     - placed
     - 10.3
     - 0
     - -14.7
     - -
     - -
     - 55,292
     - 7,288
     - synthesis buffers removed before global placement
   * - 5
     - ``dfe6ac0``
     - placed
     - 13.8
     - 0
     - -14.4
     - -
     - -
     - 54,652
     - 7,235
     -
   * - 6
     - ``dfe6ac0``
     - placed
     - 13.8
     - 0
     - -14.4
     - -
     - -
     - 54,658
     - 7,236
     - port-driving registers cloned too; ``flow-ci`` passes
   * - 6a
     - ``dfe6ac0``
     - clock tree (leaf split, commit ``2bc06e7``)
     - 3.1
     - 0
     - 11.5
     - -
     - -
     - 65,449
     - 8,215
     - clock-pin slew record
   * - 6b
     - ``dfe6ac0``
     - global route
     - 0.5
     - 0
     - 4.5
     - 0
     - -
     - 65,825
     - 8,246
     - detailed route stopped for the second leaf split
   * - 6c
     - ``dfe6ac0``
     - clock tree (leaf split, commit ``06bfcab``)
     - 2.3
     - 0
     - 12.4
     -
     -
     - 65,129
     - 8,175
     - port registers within 37 ps of the mean; routing not finished at this commit
   * - 6d
     - ``dfe6ac0``
     - global route
     - -7.5
     - -24.1
     - 7.6
     - 0
     - -
     - 65,662
     - 8,218
     - detailed route took 2 h 20 min, 64 iterations
   * - 6e
     - ``dfe6ac0``
     - routed and filled
     - -32.7
     - -298.1
     - -1.9
     - 0
     - 2
     - 65,662
     - 8,218
     - setup misses from ``leak[*]``, clocked 100 ps late on the settings gate's tree; two M4 spacing markers at stacked bitmap macros
