Placement guides for the south band
===================================

The Floorplan section of the Silistra-SCE specification plans the south band as the window cache at the west end under the bitmap group, the lane array in the middle, and the membrane datapath at the east end under the membrane macros.
Nothing in the flow asked for that arrangement, and in run 7 the placer packed the logic west of the centre.
This record covers the trial that guides the three units into their parts of the band, judged on the placed database.
Every figure here comes from ``make place`` on 4 threads with the RTL at ``dfe6ac0``.
Run 8 is the flow of ``f456009``, and run 9 a variant of it that was not kept.

Before the guides
-----------------

.. image:: placement_guides/placed_before.png

In the placed picture of run 7 the cell cloud ends well short of the core's east edge, and the band under the east membrane pair is nearly empty.
The centres of the units' registers show how far the arrangement drifted west:

.. list-table::
   :header-rows: 1

   * - Registers
     - Run 7 centre (um)
     - Run 8 centre (um)
   * - ``u_window`` (2,352)
     - 37.6, 40.4
     - 47.2, 30.6
   * - lanes (2,103)
     - 120.8, 41.1
     - 137.8, 36.3
   * - active filter (576)
     - 91.5, 40.4
     - 108.2, 53.1
   * - membrane datapath (602)
     - 160.2, 85.0
     - 178.1, 80.7

The core runs from 3.5 to 232.8 um in x, and the macro band starts at y = 62.6 um.
The lanes sat under the weight pair instead of the middle of the band, and the membrane datapath sat in the channel of the west membrane pair.
Nothing was critical in that run (setup slack +21.5 ps, on the ``wload_valid`` input path), so the west-heavy placement cost wire length and M2/M3 demand rather than slack.
As we read the picture and the nets, the placer follows the widest connections.
The window cache is fed from the bitmap macros at the west, and the lanes take 576 filter bits each from the weight pair in the middle and their fields from the window.
The membrane datapath is tied to the lanes by only 16 accumulators of 18 bits, so little pulls the lanes east, and at a density of 0.6 the cloud stops short of the east end.

The guides
----------

Each guide is an odb region with one box in the south band and a group of the unit's cells:

.. list-table::
   :header-rows: 1

   * - Guide
     - Registers
     - Box x (um)
     - Cells
     - Area (um2)
   * - window
     - ``u_window.*``
     - 3.5 to 51.8
     - 8,208
     - 1,383.9
   * - lanes
     - ``g_lane[*].u_lane.*``, active ``filter[*]``
     - 54.8 to 181.4
     - 25,429
     - 3,255.1
   * - membrane
     - ``u_membrane.g_neuron*``, the tile-channel tokens
     - 184.4 to 232.8
     - 7,227
     - 817.4

The box edges are read from the macro columns in the database: the window box ends at the bitmap group's east edge, and the lanes box ends at the west edge of the east membrane pair.
The lanes reach under the west membrane pair because they hold about half of the cell area.
Every box runs from the core's south edge to 3 um under the macro band, and neighbouring boxes are 3 um apart.
The synthesized netlist is flat, and only registers keep their hierarchical names (43,849 of the 54,647 placed cells of run 7 are named ``_NNNNN_``).
A combinational cell therefore joins a guide when every register it feeds, through combinational logic only, belongs to that guide.
Cells that also feed a macro, a port or another unit's register join no guide.
The global stage now takes 6.5 min on 4 threads, against 2.8 min on 8 threads in run 7, and the labelling was not timed on its own.

Trials
------

The global placer of this OpenROAD build treats a group's region as a fence in both directions.
It keeps the group inside and every other cell out, and it took the box's area from the free area of the top level whether the region was INCLUSIVE or SUGGESTED.
In a first test with one box of 3,070 um2 for the window, the free area fell from that of run 7::

    [INFO GPL-1003] Available Free Area         20909.0322
    [INFO GPL-1003] Available Free Area         17886.1025

Detailed placement enforces the group as well, and in that test it pulled into the box the 165 window cells that global placement had left outside.
Four placements were run:

1. The guides held through the timing-driven placement of the flow.
   The resizer's 1,374 buffers join no group, so the placer pushes them out of the boxes.
   HPWL rose from 3.09e5 to 3.76e5 um within 60 iterations and the placer stopped with ``GPL-0307 RePlAce divergence detected``.
2. As 1, but with the resizer's changes reverted after each timing iteration (``-keep_resize_below_overflow 0``).
   The top level diverged anyway, to an HPWL of 1.5e6 um, and the stage ended at -3,926.7 ps.
   The run was stopped there.
3. An untimed global placement with the guides, then the groups removed, then the flow's timing-driven placement starting from that result (``-skip_initial_place``).
   The guided pass diverged below an overflow of about 0.27 and fell back to its snapshot at iteration 345 (``GPL-0999 Revert to iter: 345 overflow: 0.245``).
   The timing-driven pass collapsed the cells and spread them again without trouble.
   This is run 8, and a second run of it gave an identical placed database.
4. As 3, but with the guided pass stopped at an overflow of 0.3, before the divergence (run 9).

Since the groups are gone before the timing-driven pass, the guides only set its starting point.
The fanout and placement stages see no regions, so legalization moved no cell more than 14.5 um (17.8 um in run 7).

Results
-------

Timing is at SS in the functional mode with placement parasitics and ideal clocks, and hold is at FF before the clock tree.
The global route was run on each placed database by ``runs/placement_guides/congestion.tcl``, with the layers and adjustments of the flow's routing settings.
Pin access was left out of that script to save time, so its wire lengths are a little shorter than the flow's.
The register-to-register slack was read with ``report_checks -from [all_registers] -to [all_registers]`` at SS.

.. list-table::
   :header-rows: 1

   * -
     - Run 7 (no guides)
     - Run 8 (guided, kept)
     - Run 9 (guided pass to 0.3)
   * - Setup WNS (ps)
     - 21.5
     - 47.2
     - 22.5
   * - Setup TNS (ps)
     - 0
     - 0
     - 0
   * - Worst register-to-register slack (ps)
     - 48.2
     - 67.6
     - 22.5
   * - Hold WNS at FF (ps)
     - -14.6
     - -14.9
     - -14.9
   * - HPWL after detailed placement (um)
     - 356,189.5
     - 349,180.7
     - 354,589.6
   * - Global-route wire length (um)
     - 518,933
     - 506,117
     - 514,839
   * - Global-route usage, M2 / M3 / all
     - 33.3 / 30.8 / 19.9%
     - 32.7 / 31.4 / 19.3%
     - 32.9 / 30.6 / 19.7%
   * - Global-route overflow
     - 0
     - 0
     - 0
   * - Cells after repair
     - 54,647
     - 54,436
     - 54,532
   * - Cell area after repair (um2)
     - 7,233.3
     - 7,218.0
     - 7,231.1

Run 8 is better than run 7 on setup slack, wire length and total routing demand, with no overflow, so its guides are now part of the global stage.
Its hold slack before the clock tree is 0.3 ps lower and its M3 usage 0.6 points higher, and neither was followed further.
Its worst path is still the ``wload_valid`` input path, now to a clone of ``u_weights.load_addr[0]``.
Run 9 shows the spread that the starting point alone gives.
It has about the same slack but a register-to-register path at 22.5 ps, from a ``threshold`` clone to the write data of a membrane macro.
We read the difference in slack between runs 8 and 9 as mostly the placer's variation from one start to another, so the 25.7 ps gained in run 8 should not be counted on after the next netlist change.
The lower wire length and M2 demand appear in both guided runs.

.. image:: placement_guides/placed_after.png

The placed picture of run 8 (above) fills the south band to its east end, and the registers of each unit moved east (table above).
The guidance is only partial.
The window's registers spread up to 96 um east, past their box, and the membrane datapath's registers still sit mostly in the channels of the membrane macros, next to the macro pins that they read and write, and not under the macros.
The routing demand maps show wires per 1.14 um square on M2 to M7, on one scale for both runs (dark red at 200 and above).
The placed pictures come from ``flow/picture.py``, and the maps from ``demand_map.py`` on the route guides that ``congestion.tcl`` writes, both kept in ``runs/placement_guides``.
The two maps look alike, with the densest bins over the lane array in both.
In run 8 they are slightly busier (99th percentile 176 wires against 173, peak 245 against 225), while the total demand falls.

.. image:: placement_guides/demand_before.png

.. image:: placement_guides/demand_after.png

Open points
-----------

The guided pass of run 8 depends on the placer's fall-back after a divergence, which a future netlist may not reproduce.
Run 9 shows that stopping that pass early is a stable alternative, at about the wire length of run 7.
Only placement was judged.
The clock tree, the route and sign-off were not run on the guided placement, and the routed picture in the README is still the one from run 7.
