Back-end runs
=============

Each row is one run of the stages after placement, from the placed database named in its first column. Setup figures are at SS and hold figures at FF, both in the functional mode. Up to detailed placement they use placement parasitics, at global route the router's estimate, and at the final stage extracted parasitics. Overflow is the global router's total, and DRC is the count that the detailed router left. Area is the standard-cell area without taps and fill.

.. list-table::
   :header-rows: 1

   * - Placement
     - Stage reached
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - 58,687 cells
     - clock tree, macros on register leaves
     - -17.9
     - -50.2
     - 6.7
     -
     -
     - 8,872
     - SRAM clock taps after the tree
   * - 58,687 cells
     - clock tree, macros on own buffers
     - -19.3
     - -43.9
     - 12.6
     -
     -
     - 8,615
     - SRAM clock taps after the tree
   * - 58,687 cells
     - global route
     - 0.6
     - 0
     - 10.1
     - 0
     -
     - 8,648
     - Hold in scan shift mode
