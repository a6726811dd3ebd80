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
On the same estimates many scan links read under 25 ps that the routed parasitics put above it, and the 25 ps margin, set to cover what the second route moves (14 ps in run 11, 20 ps in run 12), was paid for on 7,324 endpoints.

How far the second route moves hold, seen on run 17 (``hold_slack.tcl`` output of both databases, compared pin by pin):
of the 6,618 SI and D pins under 25 ps at the first route, not counting those of the ``saturated`` registers, whose clocks the ECO delays on purpose, 78 ended lower than they began, by 8.0 ps at most (``g_lane[15].u_lane.sum[2]`` SI, 23.7 to 15.7 ps), and the median rose by 12.1 ps, the ECO's padding.

Change
------

The ECO's functional repair now reads the first route's parasitics for every net that it does not change (``estimate_parasitics -placement``, then ``read_spef`` for both corners), so only the nets that the resizer edits are estimated from placement.
Its hold margin goes from 25 to 20 ps (``flow/eco_settings.tcl``), which leaves 12 ps over the largest fall seen above.
``read_spef`` warns (``STA-1651``) on the nets whose pins the earlier steps of the same stage changed, the 198 shift-mode buffers and the 33 stage-boundary clock buffers among them; those nets keep their routed wire, and the nets made since the extraction carry none.

Run on run 17's first route up to the end of the functional repair (a copy of ``flow/eco.tcl`` cut after its ``6_3_eco_func_repair`` report):

.. list-table::
   :header-rows: 1

   * - ECO functional repair
     - Run 17 (placement estimates, 25 ps)
     - Routed parasitics, 20 ps
   * - endpoints under the hold margin
     - 7,324
     - 3,302
   * - hold buffers inserted
     - 6,995
     - 564
   * - slew repair
     - 28 violations, 54 buffers
     - 43 violations, 66 buffers
   * - setup at SS after the repair
     - +10.2 ps
     - +10.5 ps
   * - hold at FF after the repair
     - +25.0 ps
     - +20.0 ps

What the change gives after the second route is in the trial below.
