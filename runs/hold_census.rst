Hold buffers of run 17, and the ECO's parasitics
================================================

Run 17, the closing run of release 1.1, routed 12,296 hold buffers among 69,548 cells.
This record counts where they sit, finds why the ECO on the routed database placed most of them, and describes the change that followed.

Census
------

``scripts/hold_census.tcl`` reads a routed database and the checkpoints before it in the same build.
Up to commit ``fbc6f56`` it named the stage that inserted each buffer called ``hold*``, followed each buffer down to the pins it pads, and for an SI or D pin related the clocks of the launching and capturing registers in the tree.
It counts structure only and times nothing.
Run on run 17's ``6_final.odb`` (``SCE_CENSUS_DB``), that version printed::

    hold buffers: 12296 in /var/cache/closing-build/sce/6_final.odb
    stage             buffers
    5_4_cts_repair       4791
    6_1_grt                54
    6_1_shift_hold        258
    6_3_eco              7193

    stage            endpoint          buffers
    5_4_cts_repair   SI                   1502
    5_4_cts_repair   logic input          2231
    6_3_eco          SI                   5434
    6_3_eco          several kinds        1170
    6_3_eco          logic input           510
    ...

    pin  launch and capture clocks                 buffers
    SI   clk, same leaf                               4091
    SI   clk, gated to other gate                     2024
    SI   clk, same gate, other leaf                    241
    SI   clk, gated to free                            226
    ...

The records of run 17 gave 12,242 hold buffers, counted from the ``RSZ-0032`` lines of the tree, shift-mode and ECO logs.
They left out the 54 that the global-route stage inserted, so the count is 12,296.

The ECO inserted 7,193 of them: 198 in its shift-mode repair and 6,995 in its functional repair, which found 7,324 endpoints under its 25 ps margin at FF.
Most of these pads sit on scan links, and 4,091 of all the buffers at SI pins pad links between two flops on the same leaf net.
The SI pin's hold check has no ``when`` condition (``runs/scan_restitch.rst``), so the functional mode times these links as the shift mode does, and the shift-mode repair of the same stage had already brought them to 15 ps.

Cause
-----

``scripts/hold_slack.tcl`` counts the hold slack at FF in the functional mode at the SI and D pins of the scan flops, on a database with its parasitics.
On run 17's first route (``6_2_route.odb`` with ``6_3_eco_before.spef``) and on its final database (with sign-off's ``parasitics/FF.spef``) it printed:

.. list-table::
   :header-rows: 1

   * - Hold slack at FF (ps)
     - SI, first route
     - SI, final
     - D, first route
     - D, final
   * - 5 to 10
     - 1
     - 0
     - 0
     - 0
   * - 10 to 15
     - 71
     - 6
     - 20
     - 0
   * - 15 to 20
     - 2,924
     - 16
     - 156
     - 10
   * - 20 to 25
     - 3,153
     - 158
     - 406
     - 50
   * - 25 to 30
     - 683
     - 2,253
     - 263
     - 245
   * - 30 to 40
     - 476
     - 4,664
     - 1,198
     - 1,792
   * - 40 and above
     - 316
     - 527
     - 5,581
     - 5,527

No pin read under 5 ps.
The worst SI pin at the end is ``g_lane[5].u_lane.partial[41]`` at +11.4 ps, which is also the block's worst hold slack at FF in sign-off.
Its path did not change in the ECO: the same three hold buffers of the tree stage, with the capture clock 5.3 ps later after the second route.
It read 17.9 ps on the first route, and the ECO did not pad it, because the ECO's functional repair ran on placement estimates for every net (``flow/eco.tcl`` before this change), and those read it at 25.3 ps.
The 25 ps margin was set to cover what the second route moves when the repair judges on placement estimates (14 ps in run 11, 20 ps in run 12, 13.6 ps at this pin in run 17), and it was paid for on 7,324 endpoints, most of them scan links: on the routed first route 6,077 SI pins lay between 15 and 25 ps.

How far the second route moves hold, seen on run 17 (``hold_slack.tcl`` output of both databases, compared pin by pin):
of the 6,618 SI and D pins under 25 ps at the first route, not counting those of the ``saturated`` registers, whose clocks the ECO delays on purpose, 78 ended lower than they began, by 8.0 ps at most (``g_lane[15].u_lane.sum[2]`` SI, 23.7 to 15.7 ps), and the median rose by 12.1 ps, the ECO's padding.

Change
------

The ECO's functional repair now reads the first route's parasitics for every net that it does not change (``estimate_parasitics -placement``, then ``read_spef`` for both corners), so only the nets that the resizer edits are estimated from placement.
Its hold margin goes from 25 to 20 ps (``flow/eco_settings.tcl``), which leaves 12 ps over the largest fall seen above.
``read_spef`` warns (``STA-1651``) on the nets whose pins the earlier steps of the same stage changed, the 198 shift-mode buffers and the 33 stage-boundary clock buffers among them; those nets keep their routed wire, and the nets made since the extraction carry none.

Run on run 17's first route up to the end of the functional repair (a copy of ``flow/eco.tcl`` cut after its ``6_3_eco_func_repair`` report), the repair found 3,302 endpoints under the 20 ps margin, against 7,324 under 25 ps in run 17.
Its ``RSZ-0032`` line reported 564 hold buffers, but trial 18 below, which ran the same repair, added 3,126 cells named ``hold*`` in that repair, counted in the database.
In run 17 the line and the database agreed (6,995).
The resizer's counter went back to zero twice during that repair, so the line gives only the last 564 (section The resizer's count in trial 18's ECO, below), and the figures below count the database.

Trials 18 and 18b
-----------------

Trial 18 continued run 17's build from its first route with the change (commit ``f61ae27``, clone of that commit, ``make signoff THREADS=12`` on a copy of run 17's build folder).
The shift-mode stage ran again, because it reads the ECO's settings, and wrote a database identical to run 17's (``cmp``), so the first route was not repeated.
The ECO's second route left +15.0 ps of setup at SS, and the Vt-swap stage, which swapped the cells of paths under 5 ps, found none.
Sign-off passed (28 checks), and every project script passed, but setup was 3.2 ps below run 17's +18.2 ps.

The swap stage now takes paths under 20 ps at SS to SLVT (``flow/eco_swap_settings.tcl``, commit ``ae452f5``).
Trial 18b continued trial 18's build from its ECO with that change: 37 cells on 5 paths went to SLVT.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Run 17 (release 1.1)
     - Trial 18
     - Trial 18b
   * - verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
   * - setup at SS, TT, FF (ps)
     - +18.2, +119.6, +156.4
     - +15.0, +114.0, +158.8
     - +22.3, +130.0, +168.6
   * - hold at FF, TT, SS (ps)
     - +11.4, +20.6, +22.9
     - +16.3, +22.2, +23.3
     - +15.5, +20.5, +22.9
   * - worst hold endpoint at FF
     - ``g_lane[5].u_lane.partial[41]`` SI
     - ``g_lane[6].u_lane.sum[15]`` SI
     - ``g_lane[15].u_lane.sum[2]`` SI
   * - hold buffers (``hold_census.tcl``)
     - 12,296
     - 8,427
     - 8,427
   * - of them from the ECO
     - 7,193
     - 3,324
     - 3,324
   * - cells, cell area
     - 69,548, 8,518 um2
     - 65,691, 8,237 um2
     - 65,691, 8,237 um2
   * - utilization of the core
     - 59.6%
     - 58.8%
     - 58.8%
   * - wire length
     - 488,238 um
     - 485,497 um
     - 485,497 um
   * - SLVT share (``check_vt.tcl``)
     - 0.11%
     - 0.06%
     - 0.12%
   * - clock latency and skew at SS
     - 305 and 85 ps
     - 304 and 82 ps
     - 304 and 82 ps
   * - ``clk`` port registers from the mean at SS
     - 21.3 ps
     - 20.6 ps
     - 20.6 ps
   * - worst clock-pin slew at TT
     - 33.9 ps
     - 32.9 ps
     - 32.9 ps
   * - stage balance P, A, M1, M2 (ps)
     - 813.8, 713.6, 830.1, 670.2
     - 806.2, 712.1, 827.0, 667.3
     - 806.2, 712.1, 827.0, 667.3
   * - power, leakage
     - 105.4 mW, 2.09 mW
     - 105.2 mW, 2.04 mW
     - 105.2 mW, 2.05 mW
   * - IR drop VDD, VSS
     - 1.05%, 1.57%
     - 1.05%, 1.57%
     - 1.05%, 1.57%
   * - time from the ECO to the end of ``make signoff``
     - 3 h 03 min (17:32 to 20:35)
     - 2 h 56 min
     - 40 min (from the swap stage)

The hold slack at the scan flops' pins in trial 18b (``hold_slack.tcl`` on its final database with sign-off's FF parasitics)::

    slack (ps)         SI        D
    15 to 20           96       79
    20 to 25         3119      432
    25 to 30         2615      321
    30 to 40         1347     1252
    40 to 60          359     3620
    >= 60              88     1920

No pin is under 15 ps, where run 17 had 22.
The worst, ``g_lane[15].u_lane.sum[2]`` SI at +15.5 ps, is the link that lost most in run 17's second route (23.7 to 15.7 ps).

The routed layout of trial 18b, made by ``make doc/layout.png`` in its clone and copied here:

.. image:: hold_census_trial18b.png

Both scripts stop with an error when their database or SPEF is missing (seen with paths that do not exist); they are reports and judge nothing.

Hold cells by stage and kind
----------------------------

The next release must bring the cells inserted for hold down to 3,000 or fewer on the final database.
The census now counts every such cell, not only the resizer's buffers.
A hold cell is a cell that the flow inserts because of a hold check, whatever its master:

- the resizer's hold cells, which ``repair_timing -hold`` names ``hold<N>``, on a buffer or, where the kit's delay cells are allowed (the shift-mode repairs), on an ``HB`` cell,
- the ECO's own delay cells, ``eco_delay<N>``, which ``insert_buffer`` puts at shift-mode endpoints that the resizer leaves short,
- the lockup latch of chain 0, ``scan_lockup0``, which is there only to keep the shift from ``ring_clk`` to ``clk`` clear of their skew.

The SRAM clock taps (``macro_clock_buffer<N>``) are shown in a row of their own and are not counted.
Each macro needs a buffer of its own at its 25 fF clock pin whatever its hold, and what covers the macro's 50 ps hold time is the tap's feed point, two levels above the leaf of its input registers, which costs no cell.
The census reports the number of cells of each kind per stage, their area from the masters' sizes, and their share of all standard cells and of the standard-cell area (macros, taps and fillers aside, as in the stage summaries).
The stage of a cell is the first of the checkpoints ``5_1_stitch``, ``5_2_cts``, ``5_4_cts_repair``, ``6_1_grt``, ``6_1_shift_hold`` and ``6_3_eco`` from which it is present in every later one.
A cell of any of these kinds that ``6_3_eco.odb`` does not hold, or one of their names on a master of another kind (``hold<N>`` on an inverter, say), stops the census with an error.

We read every flow script for the places that make an instance, and compared the checkpoints of run 17 name by name to see what each stage added.
No stage made a cell that the census would miss under another name, and every hold repair in the logs of run 17 and trial 18 reports no resized and no cloned gate.

.. list-table:: Cells made by the flow, run 17
   :header-rows: 1
   :widths: 14 30 40 8 8

   * - Stage
     - Where
     - Names and purpose
     - Run 17
     - Hold cell
   * - ``floorplan``
     - ``tapcell``, ``odb::dbInst_create``
     - ``TAP_*``, ``TAP_SEGMENT_*``, well taps
     - physical
     - no
   * - ``global``
     - ``buffer_ports``, ``insert_buffer``, timing-driven ``global_placement``
     - port buffers ``input<N>``, ``output<N>`` and ``scan_en_buffer``, and the timing-driven placer's buffers ``place<N>`` and ``wire<N>``
     - 2,870
     - no
   * - ``fanout``
     - ``odb::dbInst_create``
     - ``<register>_clone<N>`` and their ``_inv`` inverters, register fanout
     - 527
     - no
   * - ``place``
     - ``repair_design``, ``repair_tie_fanout``, ``repair_timing -setup``
     - ``load_slew<N>``, ``wire<N>``, tie cells
     - 288
     - no
   * - ``stitch``
     - ``odb::dbInst_create``, ``repair_design``
     - ``scan_in_buffer<N>``, ``scan_out_buffer<N>``, ``wire<N>``
     - 30
     - no
   * - ``stitch``
     - ``odb::dbInst_create``
     - ``scan_lockup0``, the lockup latch from ``ring_clk`` to ``clk``
     - 1
     - yes
   * - ``cts``
     - ``clock_tree_synthesis``
     - ``clkbuf_*``, and ``delaybuf_*``, which balance the latency of the branches of ``clk`` (``CTS-0033``)
     - 1,235
     - no
   * - ``cts``
     - ``odb::dbInst_create``
     - ``macro_clock_buffer<N>``, SRAM clock taps
     - 10
     - own row
   * - ``cts``
     - ``odb::dbInst_create``
     - ``<net>_split<N>_buffer`` (leaf slew), ``gate_clock_buffer<N>`` (gated branches, setup), ``port_clock_buffer<N>`` and ``port_clock_far_buffer<N>`` (port registers near the mean arrival), ``trunk_register_buffer<N>`` (none in run 17)
     - 315
     - no
   * - ``cts_repair``
     - ``repair_timing -setup``, ``-hold``
     - ``hold<N>`` on ``BUFx2``, none from the setup repair
     - 4,791
     - yes
   * - ``grt``
     - ``repair_design``, ``repair_timing -setup``
     - ``load_slew<N>``, ``wire<N>``, ``rebuffer<N>``
     - 34
     - no
   * - ``grt``
     - ``repair_timing -hold``
     - ``hold<N>`` on ``BUFx2``
     - 54
     - yes
   * - ``shift_hold``
     - ``repair_timing -hold`` in shift mode, then ``-setup`` and ``-hold`` in the functional mode
     - ``hold<N>`` on ``HB4xp67``, none from the functional repairs
     - 258
     - yes
   * - ``eco``
     - ``odb::dbInst_create``
     - ``stage_clock_buffer<N>`` (stage balance of M1 and M2), ``clock_pin_buffer<N>`` (clock-pin slew, none in run 17), ``<net>_group<N>_buffer`` (``scan_en`` slew)
     - 349
     - no
   * - ``eco``
     - ``repair_timing -hold`` in shift mode, ``insert_buffer``
     - ``hold<N>`` on ``HB4xp67``, ``eco_delay<N>`` (none in run 17)
     - 198
     - yes
   * - ``eco``
     - ``repair_design``, ``repair_timing -setup``
     - ``load_slew<N>``, ``wire<N>``
     - 54
     - no
   * - ``eco``
     - ``repair_timing -hold``
     - ``hold<N>`` on ``BUFx2``
     - 6,995
     - yes
   * - ``finish``
     - ``filler_placement``
     - ``FILLER_*``
     - physical
     - no

The scan stage makes each scan flop under the name of the flop it replaces, and the restitch, Vt-swap and route stages add no cell (the restitch removes 13 link buffers).
Trial 18b made the same cells up to its first route, and in its ECO 3,126 hold buffers, 198 hold delay cells, 33 stage-boundary buffers, 316 ``scan_en`` group buffers and 66 repair buffers.

Run on the final databases of run 17 and trial 18b, the census printed the figures below.

.. list-table:: Hold cells of run 17 (69,548 cells, 8,517.8 um2)
   :header-rows: 1

   * - Stage
     - Kind
     - Cells
     - um2
     - Share of cells
     - Share of area
   * - ``5_1_stitch``
     - lockup latch
     - 1
     - 0.2
     - 0.00%
     - 0.00%
   * - ``5_4_cts_repair``
     - hold buffer
     - 4,791
     - 349.3
     - 6.89%
     - 4.10%
   * - ``6_1_grt``
     - hold buffer
     - 54
     - 3.9
     - 0.08%
     - 0.05%
   * - ``6_1_shift_hold``
     - hold delay cell
     - 258
     - 26.3
     - 0.37%
     - 0.31%
   * - ``6_3_eco``
     - hold delay cell
     - 198
     - 20.2
     - 0.28%
     - 0.24%
   * - ``6_3_eco``
     - hold buffer
     - 6,995
     - 509.9
     - 10.06%
     - 5.99%
   * - every stage
     - ECO delay cell
     - 0
     - 0
     - 0
     - 0
   * - all
     - hold cells
     - 12,297
     - 909.9
     - 17.68%
     - 10.68%
   * - ``5_2_cts``
     - SRAM clock tap, not counted
     - 10
     - 1.7
     - 0.01%
     - 0.02%

.. list-table:: Hold cells of trial 18b (65,691 cells, 8,237.1 um2)
   :header-rows: 1

   * - Stage
     - Kind
     - Cells
     - um2
     - Share of cells
     - Share of area
   * - ``5_1_stitch``
     - lockup latch
     - 1
     - 0.2
     - 0.00%
     - 0.00%
   * - ``5_4_cts_repair``
     - hold buffer
     - 4,791
     - 349.3
     - 7.29%
     - 4.24%
   * - ``6_1_grt``
     - hold buffer
     - 54
     - 3.9
     - 0.08%
     - 0.05%
   * - ``6_1_shift_hold``
     - hold delay cell
     - 258
     - 26.3
     - 0.39%
     - 0.32%
   * - ``6_3_eco``
     - hold delay cell
     - 198
     - 20.2
     - 0.30%
     - 0.25%
   * - ``6_3_eco``
     - hold buffer
     - 3,126
     - 227.9
     - 4.76%
     - 2.77%
   * - every stage
     - ECO delay cell
     - 0
     - 0
     - 0
     - 0
   * - all
     - hold cells
     - 8,428
     - 627.8
     - 12.83%
     - 7.62%
   * - ``5_2_cts``
     - SRAM clock tap, not counted
     - 10
     - 1.7
     - 0.02%
     - 0.02%

The 12,296 and 8,427 hold buffers of the records above are the resizer's cells alone, buffers and delay cells, and the lockup latch makes the 12,297 and 8,428 here.
One hold buffer of each run is a ``BUFx2_ASAP7_75t_SL`` after the Vt swap, and the census counts it under its stage like the others.
The endpoint and clock tables of the census walk the buffers and delay cells only and print the same figures as before.
Trial 18b is 5,428 cells over the 3,000, and the tree stage's repair alone (4,791, with a 15 ps margin on placement estimates) is more than the whole allowance.

``make hold-census-test`` checks the census's counting on a known set.
It loads the stitch stage's checkpoint (``build/sce/5_1_stitch.odb`` unless ``HOLD_CENSUS_TEST_DB`` names another), which holds the lockup latch, and adds cells stage by stage with ``insert_buffer`` as the case file ``tests/cases/hold_census/known.txt`` lists them: ten SRAM taps on the macros' clock pins as the tree stage, hold buffers on SI pins under the resizer's ``hold`` name as the tree repair, the global route and the ECO, ``HB4xp67`` hold cells as the shift-mode repairs, and ``eco_delay`` cells and one more SRAM tap as the ECO.
``insert_buffer`` appends the resizer's running number to the name it is given, so ``hold`` becomes ``hold<N>`` as in ``repair_timing``, and the ECO's ``eco_delay0`` becomes, for example, ``eco_delay06654``, which the census's pattern takes as well.
It takes the names after each stage as that stage's checkpoint would hold them, runs the census's own counting, and compares cells and area with the case, whose areas are typed in from the LEF sizes.
It then adds a hold buffer after the last stage and expects the census to stop, and swaps that cell to an inverter and expects the census to stop again.
It is not part of ``make ci`` or ``make signoff``, because it needs a built checkpoint.
On a copy of run 17's checkpoint it printed ``HOLD CENSUS TEST PASS: 38 cells inserted into 5_1_stitch.odb``.
It was seen to fail, each time with exit status 2 from make, on these inputs:

- ``HOLD_CENSUS_CASE=tests/cases/hold_census/miscount.txt``, which expects one ECO hold buffer too many: ``MISMATCH: 6_3_eco hold_buffer: 5 cells counted, 6 expected``, the same for the area, then ``HOLD CENSUS TEST FAIL: 2 mismatches``,
- the census with its ``eco_delay`` name pattern cut to ``^eco_delay$``, which no cell matches (restored afterwards): ``MISMATCH: 6_3_eco eco_delay_cell: 0 cells counted, 6 expected``,
- a checkpoint that does not exist: ``ERROR: no checkpoint 'build/sce/none.odb' in HOLD_CENSUS_TEST_DB``.

The census itself stopped with exit status 1 on a copy of trial 18b's checkpoints in which ``6_3_eco.odb`` was the first route: ``ERROR: hold11790 is in no checkpoint up to 6_3_eco``.
Its first run on run 17 with the lockup latch counted stopped as well (``invalid command name "NULL"``, exit status 1), since the endpoint walk looked for the latch's ``A`` pin, and the walk now leaves the latch out.
The test does not read checkpoint files, which only the runs on run 17 and trial 18b exercise, and it does not check the endpoint and clock tables.

The resizer's count in trial 18's ECO
-------------------------------------

Trial 18's ECO log reports ``[INFO RSZ-0032] Inserted 564 hold buffers.`` for its functional repair, while the database gained 3,126 cells named ``hold*`` in that repair.
The database is right.
The resizer's counter went back to zero each time it took back a buffer it had just inserted, which it did twice, so the line counts only the buffers inserted after the second time.

The databases and the log of trial 18 show this much:

- Between ``6_2_route.odb`` and ``6_3_eco.odb``, compared name by name, 3,739 cells were added and none removed. Of them, 198 ``HB4xp67_ASAP7_75t_R`` cells are ``hold11790`` to ``hold11987``, the shift-mode repair's, as its own ``RSZ-0032`` line says, and 3,126 ``BUFx2_ASAP7_75t_L`` cells run from ``hold12054`` to ``hold15181`` without ``hold13064`` and ``hold14617``. The resizer numbers every cell it makes from one counter, and the numbers between the two groups went to the ``load_slew`` and ``wire`` buffers of ``repair_design``. The setup repair in between only resized one cell.
- The legalization that follows the repair reports ``Total cells: 3746``, the 3,739 new cells and 7 resized ones that the ECO leaves unlocked. With 564 hold buffers it would have been 1,184.
- The repair's table reads ``+1.2%`` of area at its final row. The base of that column is the cells with the macros, about 19,200 um2 here (the shift-mode repair's 198 ``HB4xp67`` cells, 20.2 um2, read +0.1%, and the tree stage's 4,791 ``BUFx2``, 349.3 um2, read +1.8%). 3,126 ``BUFx2`` cells are 227.9 um2, or 1.2%, and 564 would be 41.1 um2, or 0.2%.

We then ran the repair again.
A copy of ``flow/eco.tcl`` was cut after its functional setup repair and run on a copy of trial 18's first route (``6_2_route.odb``, the same file as run 17's), reading a copy of trial 18's extraction ``6_3_eco_before.spef`` instead of extracting again, with 2 threads.
It ran ``repair_timing -hold -hold_margin 20 -verbose`` three times, with ``set_debug_level RSZ repair_hold`` at 1, 3 and 3 and, in the third run, ``RSZ journal 1`` as well, and took the ``hold*`` names before and after.
The copy and its logs are kept in the build folder only.
All three found the same 3,302 endpoints, printed ``Inserted 564 hold buffers``, left setup at +10.5 ps (SS) and hold at +20.0 ps (FF) as trial 18's ``6_3_eco_func_repair`` report did, and added 3,126 cells, exactly trial 18's names.

The debug output has one ``insert holdN`` line for each buffer made, 3,128 in all, and each insertion sits between ``journal begin`` and ``journal end``.
Twice the journal was restored instead::

    [DEBUG RSZ-repair_hold] repair end g_lane[6].u_lane.sum[15]$_DFF_P_/SI hold_slack=16.461 setup_slack=673.863
    [DEBUG RSZ-repair_hold]  clear$_DFF_P_/QN hold_slack=24.299/16.461 setup_slack=673.863/675.120 fanouts=1
    [DEBUG RSZ-journal] journal begin
    [DEBUG RSZ-repair_hold]  insert hold13064
    [DEBUG RSZ-journal] journal restore starts >>>
    [DEBUG RSZ-journal] Undid 0 up 0 up_match 0 down 0 buffer 0 clone 0 swap 0 vt_swap 0 unbuf
    [DEBUG RSZ-journal] journal restore ends <<<

The second restore took back ``hold14617``, made for ``g_lane[9].u_lane.sum[12]`` SI.
Both pins kept the paths they had at the first route.
The verbose table, a row every ten endpoints, shows the buffer count falling to zero at both places while the area goes on rising::

    Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
         1040 |       0 |    1009 |            0 |    +0.4% |   7.701 |   0.000 | u_membrane.g_bank[0].g_macro[1].u_sram.u_ram/wd_in[49]
         1050 |       0 |       7 |            0 |    +0.4% |   7.701 |   0.000 | u_membrane.g_bank[0].g_macro[1].u_sram.u_ram/wd_in[49]
         2750 |       0 |    1543 |            0 |    +1.0% |  14.599 |   0.000 | u_weights.g_macro[1].u_sram.u_ram/wd_in[116]
         2760 |       0 |       0 |            0 |    +1.0% |  14.599 |   0.000 | u_weights.g_macro[1].u_sram.u_ram/wd_in[116]
        final |       0 |     564 |            0 |    +1.2% |  20.001 |   0.000 | u_window.g_slot[3].positions[66]$_DFFE_PP_/SI

By name, 1,010 buffers were kept from before the first restore, 1,552 between the two, and 564 after the second (``hold14618`` to ``hold15181``), 3,126 in all.
The 564 is the figure of the ``RSZ-0032`` line and of the table's final row, and the repair's debug lines per pass add up to it too (466, 90, 2, 5 and 1 over five passes).
Run 17's functional repair took nothing back (its 6,995 numbers, ``hold12042`` to ``hold19036``, have no gap), and its line agreed with the database.
In the other hold repairs of run 17 and trial 18 the lines agree with the database as well.

What was shown: the count in ``RSZ-0032`` and in the table's buffer column restarts from zero at each journal restore, whose own tally (``Undid 0 ... buffer``) does not include the hold buffer it removes, so the line misses every buffer inserted before the last restore.
What is only likely: that the restore sets the hold repair's counter to its own tally instead of taking one off. The OpenROAD sources are not on this machine.
Why the resizer took back those two buffers was not found, because the debug levels we used print no reason.
Since a restore can happen in any hold repair, the records count hold cells from the database with the census and never from ``RSZ-0032``.

State
-----

The flow of the main line carries both changes.
Trials 18 and 18b were continued from run 17's build, not made by one ``make signoff`` from a fresh clone, so release 1.1 (run 17) stays the signed-off block until a closing run of the new flow.
Since the first route is the same database as run 17's, such a run is expected to reproduce trial 18b; that has not been run.
