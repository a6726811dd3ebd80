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
   * - 7
     - ``dfe6ac0``
     - placed (floorplan ``79bfb78``)
     - 21.5
     - 0
     - -14.6
     - -
     - -
     - 54,647
     - 7,233
     - stacked bitmap macros 0.192 um apart
   * - 7a
     - ``dfe6ac0``
     - clock tree (``351a293``)
     - 2.2
     - 0
     - 14.8
     - -
     - -
     - 64,261
     - 8,111
     - three lane gates fed higher in the tree
   * - 7b
     - ``dfe6ac0``
     - global route
     - 0.9
     - 0
     - 9.8
     - 0
     - -
     - 64,329
     - 8,118
     - M2 and M3 held back more; 21.9% used
   * - 7c
     - ``dfe6ac0``
     - shift-mode hold on the global route
     - 0.9
     - 0
     - 9.8
     - 0
     - -
     - -
     - -
     - 110 endpoints repaired, -94.0 to +37.4 ps in shift mode
   * - 7d
     - ``dfe6ac0``
     - routed and extracted
     - 6.3
     - 0
     - -0.4
     - 0
     - 0
     - -
     - -
     - detailed route 47 min on 12 threads
   * - 7e
     - ``dfe6ac0``
     - ECO, first pass, finished
     - 6.4
     - 0
     - -0.4
     - 0
     - 0
     - 64,491
     - 8,134
     - sign-off: hold -0.71 ps at FF, 48 shift-mode hold misses, 42 SE slews
   * - 7f
     - ``dfe6ac0``
     - ECO, second pass (``7a93320``), routed again
     - 7.2
     - 0
     - 9.3
     - 0
     - 0
     - 64,975
     - 8,180
     - sign-off: setup +6.3, hold +9.3 ps; 10 data pins over slew, one clock pin 64.4 ps at TT
   * - 7g
     - ``dfe6ac0``
     - Vt swap of 8 drivers (``523a524``), finished
     - 6.5
     - 0
     - 9.3
     - 0
     - 0
     - 64,975
     - 8,180
     - sign-off: one clock pin 63.4 ps at TT; rtl and sdc open
   * - 7h
     - ``dfe6ac0``
     - scan chains reordered on the 7a tree, global route and shift-mode hold
     - 5.0
     - 0
     - 10.0
     - 0
     - -
     - 59,688
     - 7,779
     - hold buffers 8,144 to 3,559 (scan restitch record)
   * - 8
     - ``dfe6ac0``
     - placed (guides, trial, not adopted)
     - 47.2
     - 0
     - -14.9
     - 0 (estimate)
     - -
     - 54,436
     - 7,218
     - placement guides; HPWL 349.2k um against 356.2k in run 7
   * - 9
     - ``dfe6ac0``
     - placed (guided pass to overflow 0.3, not kept)
     - 22.5
     - 0
     - -14.9
     - 0 (estimate)
     - -
     - 54,532
     - 7,231
     - register-to-register 22.5 ps against 48.2 in run 7
   * - 10
     - ``833acdb``
     - global route and shift-mode hold (flow ``f548df7``, trial of the closing configuration)
     - 0.8
     - 0
     - 9.9
     - 0
     - -
     - 61,014
     - 7,867
     - chains ordered on the tree before its repair; 4,521 hold buffers at ``shift_hold`` (closure record)
   * - 11a
     - ``833acdb``
     - shift-mode hold; stopped at the route gate (flow ``cbfb147``)
     - -89.7
     - -89.7
     - 9.4
     - 0
     - -
     - 61,342
     - 7,901
     - a shift-mode delay cell on a functional path (closure record)
   * - 11
     - ``833acdb``
     - finished, sign-off, one ``make signoff`` from a fresh clone of ``beae42a``
     - -10.5
     - -60.3
     - 1.0
     - 0
     - 0
     - 61,886
     - 7,954
     - sign-off FAIL: setup on 9 endpoints, port skew 67.1 ps, rtl (closure record)
   * - 11b
     - ``833acdb``
     - run 11 from the Vt-swap stage (``3a35569``), sign-off stopped after ``slack``
     - setup met
     - 0
     - -0.3 (SS)
     - 0
     - 0
     - 61,886
     - 7,954
     - 93 cells to SLVT, root clock buffers among them; ``scan_in[6]`` 0.3 ps short of hold at SS
   * - 11c
     - ``833acdb``
     - run 11 from the Vt-swap stage (``6ecf4b2``), sign-off
     - 15.6
     - 0
     - 1.0
     - 0
     - 0
     - 61,886
     - 7,954
     - SIGNOFF OPEN: ``clocks`` (port skew 67.1 ps) and ``rtl`` open; 76 cells to SLVT
   * - 11d
     - ``833acdb``
     - run 11's ``5_2_cts.odb`` through ``restitch`` only, first flop of each segment kept
     - -94.8
     - -375.4
     - -53.9
     - n/a
     - n/a
     - 56,793
     - 7,557
     - tree before its repair; comparison with the RTL passes on ``5_3_restitch.odb`` (restitch RTL record)
   * - 11e
     - ``833acdb``
     - run 11's ``5_1_stitch.odb`` through ``cts``, ``restitch`` and ``cts_repair`` at ``47f7da4``
     - 0.9
     - 0
     - 14.8
     - n/a
     - n/a
     - 61,033
     - 7,868
     - port-register taps, first and last flops kept: port registers -21.5 to +23.7 ps of the mean at SS (run 11's tree: -37.9 to +57.8 ps)
   * - 12
     - ``833acdb``
     - signed off (``make signoff`` from a fresh clone of ``47f7da4``, 12 threads, 2 h 35 min)
     - 9.4
     - 0
     - -5.1
     - 0
     - 0
     - 62,127
     - 7,978
     - SIGNOFF FAIL: hold at FF (2 endpoints), port skew 55.6 ps and clock-pin slew 136.7 ps at single-buffer port taps, 23 scan-enable pins over 320 ps; ``rtl`` passes; stage balance fails at M1 809.0 ps (closure record)
   * - 12a
     - ``833acdb``
     - run 12's ``5_1_stitch.odb`` through ``cts``, ``restitch`` and ``cts_repair`` at ``77a9e8e``, tree as in run 12
     - 0.4
     - 0
     - 12.9
     - n/a
     - n/a
     - 61,126
     - 7,876
     - slew-limited port taps; 30 clock nets over 60 um; latest port leaf +57.8 ps before its tap (closure record)
   * - 12b
     - ``833acdb``
     - as 12a with ``-no_obstruction_aware``; stopped in ``cts``
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - our tree stage found no propagated ``clk`` arrival at ``u_core_reset_sync.stage1``; not examined
   * - 12c
     - ``833acdb``
     - as 12a with ``-no_obstruction_aware`` and ``-distance_between_buffers 60``, ``cts_repair``
     - 2.4
     - 0
     - 14.9
     - n/a
     - n/a
     - 61,557
     - 7,906
     - adopted (``ea443c3``): 12 clock nets over 60 um, mean ``clk`` arrival 325.5 ps at SS (355.8), latest port leaf +21.9 ps before its tap
   * - 12d
     - ``833acdb``
     - as 12a with ``-distance_between_buffers 60``, ``cts_repair``
     - 3.6
     - 0
     - 14.6
     - n/a
     - n/a
     - 61,388
     - 7,894
     - 28 clock nets over 60 um; latest port leaf +67.4 ps before its tap
   * - 13
     - ``833acdb``
     - signed off (``make signoff`` from a fresh clone of ``ea443c3``, 12 threads, 3 h 7 min)
     - 5.3
     - 0
     - 18.2
     - 0
     - 0
     - 69,509
     - 8,508
     - SIGNOFF FAIL on one clock pin (``pending_settings[31]``, 62.1 ps at TT); hold, port skew (30.0 ps) and scan-enable slew closed; 12,358 hold buffers (closure record)
   * - 13a
     - ``833acdb``
     - run 13's ``5_1_stitch.odb`` through ``cts``, ``restitch`` and ``cts_repair`` at ``cf07fc4``
     - 0.7
     - 0
     - 6.3
     - n/a
     - n/a
     - 61,606
     - 7,911
     - adopted (``cf07fc4``): leaf-split groups halved until each spans at most 25 um, 297 split buffers instead of 247; worst register or macro clock-pin slew 38.0 ps at SS on estimates (46.1 in run 13); the hold figure is a scan-input path left for the later hold stages
   * - 14
     - ``833acdb``
     - signed off (``make signoff`` from a fresh clone of ``cf07fc4``, 12 threads, 2 h 45 min)
     - 19.4
     - 0
     - 14.0
     - 0
     - 0
     - 69,430
     - 8,507
     - SIGNOFF PASS (28 checks), then ``--release`` PASS (29 checks); release 1.0. The stage-balance script failed (M2 669.0 ps, 185.8 ps below M1; limit 178) (closure record, release record)
   * - 14a
     - ``833acdb``
     - run 14's ``5_1_stitch.odb`` through ``cts``, ``restitch`` and ``cts_repair``, with clock gates tapped from 10 ps late instead of 25
     - 2.8
     - 0
     - 14.8
     - n/a
     - n/a
     - 61,238
     - 7,883
     - six lane gates tapped besides lane 14's; 1 port tap instead of 15; adopted after release 1.0 on a stage-balance reading whose two columns had been exchanged: the trial reads M1 822.0 and M2 686.1 ps (spread 135.9) on estimates, run 14 807.2 and 687.3 ps (119.9) (closure record, after release 1.0)
   * - 15
     - ``833acdb``
     - ``make signoff`` from a fresh clone of ``23d40c8`` (12 threads), stopped in the detailed route
     - 2.8
     - 0
     - 14.8
     - n/a
     - n/a
     - 61,238
     - 7,883
     - figures after ``cts_repair``; the same tree as trial 14a, and stage balance on estimates M1 822.0 and M2 686.1 ps (spread 135.9); stopped because the gate taps from 10 ps made M1 longer
   * - 15a
     - ``833acdb``
     - run 15's ``5_1_stitch.odb`` through ``cts``, ``restitch`` and ``cts_repair`` with clock gates tapped from 25 ps late
     - 0.7
     - 0
     - 6.3
     - n/a
     - n/a
     - 61,606
     - 7,911
     - run 14's tree again (15 port taps); stage balance on estimates M1 807.2 and M2 687.3 ps (spread 119.9); the limit went back to 25 ps (``295b7a1``)
   * - 16
     - ``833acdb``
     - ``make signoff`` from a fresh clone of ``295b7a1`` (12 threads), stopped at the start of the ECO
     - -5.2
     - n/a
     - 9.6
     - n/a
     - 0
     - n/a
     - n/a
     - first route, extracted; the same database as run 14's first route, stage balance P 807.6, A 713.0, M1 849.0, M2 669.5 ps (spread 179.5); the ECO's stage-boundary step moved nothing, since it took the late arrival against the midway mean (closure record, after release 1.0)
   * - 16a
     - ``833acdb``
     - run 16's ``6_2_route.odb`` with the ECO's stage-boundary step of ``cae076d`` alone, 33 new clock nets unrouted
     - -5.2
     - n/a
     - -3.7
     - n/a
     - n/a
     - n/a
     - n/a
     - 150 ``saturated`` registers on 33 leaves behind a ``BUFx4`` each; stage balance M1 825.2 and M2 669.5 ps (spread 155.7); before the ECO's repairs, not through a route
   * - 17
     - ``833acdb``
     - signed off (``make signoff`` from a fresh clone of ``a5989df``, 12 threads, 5 h 46 min)
     - 18.2
     - 0
     - 11.4
     - 0
     - 0
     - 69,548
     - 8,518
     - SIGNOFF PASS (28 checks) and every project script passed; stage balance P 813.8, A 713.6, M1 830.1, M2 670.2 ps (spread 159.8, limit 178); the ECO moved 150 ``saturated`` registers behind 33 clock buffers (closure record)
   * - 18
     - ``833acdb``
     - trial: run 17's build continued from its first route with the ECO's repair on routed parasitics and a 20 ps hold margin (``f61ae27``, 12 threads)
     - 15.0
     - 0
     - 16.3
     - 0
     - 0
     - 65,691
     - 8,237
     - SIGNOFF PASS (28 checks), every project script passed; 8,427 hold buffers against 12,296; setup 3.2 ps below run 17 (hold census record)
   * - 18b
     - ``833acdb``
     - trial: trial 18 continued from its ECO with the Vt swap of setup paths under 20 ps (``ae452f5``)
     - 22.3
     - 0
     - 15.5
     - 0
     - 0
     - 65,691
     - 8,237
     - SIGNOFF PASS (28 checks), every project script passed; 37 cells to SLVT (0.12%); stage balance P 806.2, A 712.1, M1 827.0, M2 667.3 ps; not a fresh-clone run (hold census record)
   * - 19 to 22
     - ``833acdb``
     - trials of release 1.2: tree stage, global route, first route and the ECO's repair; none finished (``runs/recovery_1_2.rst``)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - tree trial f and trial 21 (skew 61.2 and 49.4 ps at the tree stage); trials 20 and 22: the ECO's incremental route crashed and did not converge
   * - 23
     - ``833acdb``
     - closing run of ``906a2df`` (``make signoff`` from a fresh clone, 12 threads, 2 h 46 min); not signed off
     - 19.8
     - 0
     - 10.9
     - 0
     - 0
     - 65,031
     - 8,284
     - SIGNOFF FAIL: routing, drc and lvs (the ECO saved its database after extraction, which drops the router's patches; fixed in ``98e1c77``) and stage balance (M1 865.2, M2 665.5 ps, spread 199.7, limit 178); 7,734 hold cells; skew 75.4 ps at SS (recovery record)
   * - 24
     - ``833acdb``
     - trial: run 23's first route continued with the ECO's shift-mode margin at 13 ps and the route's own file as the ECO's database (branch ``trial24``, 8 threads)
     - 29.9
     - 0
     - 14.0
     - 0
     - 0
     - 65,022
     - 8,185
     - sign-off of routing, drc, lvs, slack, clocks, size and power passed; electrical failed (three pins at 0.3208 ns of slew, limit 0.32); stage balance spread 190.5 ps; 7,727 hold cells (recovery record)
   * - 25
     - ``833acdb``
     - trial: run 23's first route continued with the ECO of ``268c8c2`` (12 threads), stopped at its second round's route; figures from the first round's route
     - 13.0
     - 0
     - 9.4
     - 0
     - 0
     - 62,333
     - 7,992
     - stage balance spread 149.1 ps (pass); 4,972 hold cells; 10 data pins over 320 ps brought a second ECO round (recovery record)
   * - 26
     - ``833acdb``
     - closing run of ``268c8c2`` (``make signoff`` from a fresh clone, 12 threads, 3 h 05 min); release 1.2
     - 23.0
     - 0
     - 6.1
     - 0
     - 0
     - 62,344
     - 7,994
     - SIGNOFF PASS (27 checks) and every project script passed; ``--release`` passed; stage balance P 792.2, A 715.7, M1 837.4, M2 684.7 ps (spread 152.8); 4,972 hold cells; skew 78.8 ps, clock power 6.49 mW (recovery record, release 1.2 record)
   * - 27
     - ``833acdb``
     - trial: run 26's first route, ECO repair of ``4896f03`` with the stage taps aimed at 10 ps (8 threads), stopped after the repair
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 99 stage taps against 112; Clock group power 0.029 mW below run 26's on the ECO's estimate; not adopted (recovery record)
   * - 28
     - ``4e5e4c0``
     - closing run of ``af1cbb9`` (``make signoff`` from a fresh clone, 12 threads), stopped in the tree stage; figures from placement
     - 17.3
     - 0
     - -14.6
     - n/a
     - n/a
     - 55,650
     - 7,303
     - the port taps measured registers that a later tap had already taken, whose clock net had no driver yet: "no propagated clock arrival at g_lane[13].u_lane.sum[11]$_DFF_P_/CLK" (release 1.3 record)
   * - 29
     - ``4e5e4c0``
     - closing run of ``6082836`` (``make signoff`` from a fresh clone, 12 threads, 4 h 32 min, three ECO rounds)
     - 25.3
     - 0
     - 10.3
     - 0
     - 0
     - 63,489
     - 8,076
     - SIGNOFF FAIL, 26 passed, electrical failed (slew 331.1 ps at FF on 37 pins of one net, limit 320); every project script passed; stage balance spread 89.4 ps; latency 4 cycles traced; skew 79.5 ps, clock power 6.45 mW (release 1.3 record)
   * - 30
     - ``4e5e4c0``
     - closing run of ``70a8bb3`` (``make signoff`` from a fresh clone, 12 threads, 3 h 59 min to the sign-off's verdict, two ECO rounds), then ``make signoff`` again at ``3e42a44`` in the same build
     - 28.1
     - 0
     - 9.7
     - 0
     - 0
     - 63,495
     - 8,077
     - release 1.3: SIGNOFF PASS (27 checks) and every project script passed on the second ``make signoff``; the first failed ``electrical`` only on its stale pending row; worst data slew 286.2 ps after the split of ``net5105``; stage balance spread 87.3 ps; 5,752 hold cells; skew 78.5 ps, clock power 6.45 mW (release 1.3 record)
