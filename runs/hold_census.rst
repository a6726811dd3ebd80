Hold buffers of run 17, and the ECO's parasitics
================================================

Run 17, the closing run of release 1.1, routed 12,296 hold buffers among 69,548 cells.
This record counts where they sit, finds why the ECO on the routed database placed most of them, and describes the change that followed.

Census
------

``scripts/hold_census.tcl`` reads a routed database and the checkpoints before it in the same build.
It names the stage that inserted each buffer called ``hold*``, follows each buffer down to the pins it pads, and for an SI or D pin relates the clocks of the launching and capturing registers in the tree.
It counts structure only and times nothing.
Run on run 17's ``6_final.odb`` (``SCE_CENSUS_DB``), it printed::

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
We have not found why they differ here; the figures below count the database.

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

The routed layout of trial 18b, made by ``make doc/layout.png`` in its clone and copied here:

.. image:: hold_census_trial18b.png
The worst, ``g_lane[15].u_lane.sum[2]`` SI at +15.5 ps, is the link that lost most in run 17's second route (23.7 to 15.7 ps).

Both scripts stop with an error when their database or SPEF is missing (seen with paths that do not exist); they are reports and judge nothing.

State
-----

The flow of the main line carries both changes.
Trials 18 and 18b were continued from run 17's build, not made by one ``make signoff`` from a fresh clone, so release 1.1 (run 17) stays the signed-off block until a closing run of the new flow.
Since the first route is the same database as run 17's, such a run is expected to reproduce trial 18b; that has not been run.
