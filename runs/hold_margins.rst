Hold margins from estimate to route
===================================

The flow repairs hold four times before sign-off, each time on its own parasitics: the tree stage on placement estimates (margin 15 ps), the global-route stage and the functional repair of the shift-hold stage on the router's guides (10 and 15 ps), and the ECO on the extracted first route, with placement estimates for the nets that it changes (20 ps).
Every margin sits on top of the specification's 8 ps hold uncertainty, which the SDC carries.
Here we measured how far each estimate is from the routed result, endpoint by endpoint, and set each margin from that.

Method
------

``scripts/hold_movement.tcl`` times one database twice, once under a stage's estimate and once under the SPEF extracted from the same database, so the netlist is the same and the difference is the estimate's error alone.
Each source is timed in a session of its own, because the SDC picks its port reference register when it is read. Read one after the other in one session, the two sources had moved 274 port paths of run 17 by up to 4 ps against a fresh load.
For each hold endpoint (D and SI pins of the scan flops, macro inputs, and the rest as ``other``: clock-gate enables and output ports) it writes the slack at FF and SS under both sources and the change (routed minus estimate, so a loss is negative).
It also records the change in the clocks' share of the slack (launch minus capture arrival, with the common-path credit), whether launch and capture flop hang on the same leaf clock net, and how many hold buffers and ECO delay cells the routed path carries (the ECO logs of both runs report no delay cells).
The summary gives per group the count, the worst change, the 0.1, 1 and 5 percentiles (nearest rank), and the endpoints that lose more than 2, 5, 10 and 15 ps, once for every endpoint and once for the endpoints under 40 ps on the estimate.

The script stops with an error on a missing input or an unset ``SCE_SDC``, on a database without guides when the router's estimate is asked for, on a routed SPEF that does not fit the database, and on an endpoint timed under one source only.
We ran three of these cases. Without ``SCE_SDC`` it printed ``ERROR: SCE_SDC is not set`` and exited with status 1. With ``SCE_MOVEMENT_ROUTED`` naming a file that does not exist it printed ``ERROR: no routed SPEF build/run17/missing.spef`` and exited with status 1.
Given run 17's second-route SPEF with its first-route database, the routed pass stopped with ``ERROR: build/run17/6_3_eco.spef does not fit build/run17/6_2_route.odb: [WARNING STA-1650] ... net net14145 not found``, exit status 1.
Its routed timing agrees with other readings of the same data: WNS +9.6 ps at FF and +23.6 ps at SS on run 17's first route (a fresh ``load_clocked`` of it read 9.61 and 23.58 ps), and +11.4 ps at FF on run 17's final database and +15.5 ps on trial 18b's, as in their sign-off.

Samples
-------

Trial 18b continued run 17's build from the first route, and its ``6_2_route.odb`` is the same file (``cmp``), so the first-route samples hold for both.
Every sample is a copy in our build folder.

.. list-table::
   :header-rows: 1

   * - Stage's estimate
     - Database, estimate, routed SPEF
     - Run
   * - placement (tree stage)
     - ``6_2_route.odb``, ``estimate_parasitics -placement``, ``6_3_eco_before.spef``
     - run 17 (= trial 18b)
   * -
     - ``6_final.odb``, placement, ``6_final.spef``
     - run 17, trial 18b
   * - global route (global-route and shift-hold stages)
     - ``6_2_route.odb``, ``estimate_parasitics -global_routing``, ``6_3_eco_before.spef``
     - run 17 (= trial 18b)
   * -
     - ``6_3_eco.odb``, global routing, ``6_3_eco.spef``
     - run 17, trial 18b
   * - ECO
     - ``6_3_eco.odb``, placement with ``6_3_eco_before.spef`` read over it, ``6_3_eco.spef``
     - run 17, trial 18b

The first-route database keeps its guides, and the router's estimate missed a route to 4 pins.
On the ECO's database the guides do not reach at least 500 pins, the ECO's hold buffers among them (``EST-0026``, printed up to the tool's limit), so those two samples are less clean than the first.
In the ECO's estimate 7,596 signal nets of run 17 and 3,739 of trial 18b are not in the first-route SPEF and keep placement estimates, as in the ECO itself.
Run 17's own ECO had estimated every net from placement, so its ECO sample shows what the present ECO's estimate would have seen on run 17's netlist.

Movement
--------

All figures are hold at FF, for the endpoints under 40 ps on the estimate, which are the endpoints that a repair with these margins pads or leaves near its margin.
Endpoints above 40 ps on the estimate lose more (up to 55 ps), but none ended under 19 ps in any sample.
At SS no sample has more than 81 endpoints under 40 ps on its estimate, and the routed worst is +22.9 ps or better in every sample, so FF sets the margins.

The summary for run 17's first route on placement estimates begins::

    hold at FF, endpoints under 40 ps on the estimate (ps)
    group             count   worst    p0.1      p1      p5     >2     >5    >10    >15   clock    data
    all               10409   -19.7   -14.4    -7.4    -3.4    861    259     42      9    -4.5    -3.2
    not SI, one leaf   4594   -19.7   -17.0    -9.7    -5.3    756    251     42      9    -4.6    -3.2
    SI, one leaf       5815    -6.4    -5.3    -3.1    -0.9    105      8      0      0    -0.2    -5.4

The scan links between two flops on the same leaf clock net are kept apart (below), and this table counts every other endpoint.
Changes are in ps. The last two columns split the mean change of the endpoints losing more than 5 ps into the clocks' share and the rest.

.. list-table::
   :header-rows: 1

   * - Estimate
     - Sample
     - Endpoints
     - Worst
     - 0.1%
     - 1%
     - 5%
     - Over 5 ps
     - Over 10 ps
     - Clock
     - Data
   * - placement
     - run 17, first route
     - 4,594
     - -19.7
     - -17.0
     - -9.7
     - -5.3
     - 251
     - 42
     - -4.6
     - -3.2
   * -
     - run 17, final route
     - 4,601
     - -22.9
     - -17.1
     - -9.6
     - -4.3
     - 175
     - 40
     - -6.1
     - -2.3
   * -
     - trial 18b, final route
     - 4,503
     - -15.5
     - -13.3
     - -8.2
     - -4.3
     - 149
     - 26
     - -5.4
     - -2.3
   * - global route
     - run 17, first route
     - 4,094
     - -14.0
     - -10.4
     - -8.9
     - -5.2
     - 236
     - 9
     - -2.6
     - -4.5
   * -
     - run 17, second route
     - 3,958
     - -14.8
     - -12.2
     - -8.0
     - -5.0
     - 197
     - 10
     - -1.7
     - -5.1
   * -
     - trial 18b, second route
     - 4,123
     - -12.2
     - -10.0
     - -7.3
     - -4.8
     - 180
     - 4
     - -1.2
     - -5.5
   * - ECO
     - run 17
     - 3,780
     - -15.3
     - -11.9
     - -6.2
     - -4.3
     - 93
     - 7
     - -0.1
     - -6.5
   * -
     - trial 18b
     - 4,261
     - -16.8
     - -15.5
     - -6.6
     - -3.9
     - 96
     - 18
     - -0.1
     - -7.7

By kind, the largest placement losses are at SI links between two leaves (worst -19.7 ps on the first route) and macro inputs (-17.7 ps), and the largest ECO losses at macro inputs: trial 18b's worst ten are ``wd_in`` pins of ``u_bitmap.g_macro[0]`` and ``[3]`` at 36 to 40 ps on the estimate, which the second route took 14 to 17 ps lower.
D pins under 40 ps whose launch flop shares their leaf lost 4.4 ps at most in any sample.

What the tree stage misses
--------------------------

On placement estimates the endpoints between two leaves that lose more than 5 ps lose 4.6 to 6.1 ps of it in the clocks, on average, and only 2 to 3 ps in the data path.
The tree stage estimates clock wires as M5, and the routed tree reaches these capture flops later, relative to their launch flops, than it estimates.
On the router's guides the clocks' share falls to 1.2 to 2.6 ps, and on the ECO's estimate, which has the routed tree, to 0.1 ps, while the data share grows to 4.5 to 7.7 ps.
The later repairs therefore add the clock skew of the routed tree first, and the ECO the wire changes of the second route.
In run 17 that came to 54 hold buffers in the global-route stage, 258 in the shift-hold stage and 7,193 in the ECO, which also padded every endpoint under 25 ps on its own placement estimate (hold buffer census in the run record *Hold buffers of run 17, and the ECO's parasitics*). Trial 18b's ECO added 3,324.

Scan links within one leaf
--------------------------

A scan link from a flop to the next one on the same leaf net has a short wire and almost no skew, and its hold slack is set by the flop itself.
On run 17's first route the lowest of the 5,952 such links without a hold buffer reads 14.4 ps at FF (15.0 ps on placement estimates). 15 of them lie under 15 ps, 2,427 between 15 and 20 ps, 2,508 between 20 and 25 ps and 1,002 above.

.. list-table::
   :header-rows: 1

   * - Links within one leaf, FF
     - Estimate
     - Endpoints under 40 ps
     - Worst
     - 0.1%
     - 1%
   * - run 17, first route
     - placement
     - 5,815
     - -6.4
     - -5.3
     - -3.1
   * - run 17, final route
     - placement
     - 5,720
     - -6.9
     - -5.0
     - -3.1
   * - trial 18b, final route
     - placement
     - 5,730
     - -6.2
     - -5.3
     - -2.7
   * - run 17, first route
     - global route
     - 5,771
     - -7.5
     - -5.5
     - -3.2
   * - run 17, second route
     - global route
     - 5,648
     - -10.3
     - -7.1
     - -3.9
   * - trial 18b, second route
     - global route
     - 5,675
     - -8.5
     - -6.2
     - -3.6
   * - run 17, second route
     - ECO
     - 5,661
     - -9.9
     - -6.9
     - -4.6
   * - trial 18b, second route
     - ECO
     - 5,691
     - -8.2
     - -6.4
     - -4.0

Before the ECO only 11 of them carry a hold buffer, because their lowest estimate (15.0 ps on placement, 15.1 ps on the guides) lies at or above the margins of those stages.
The ECO's 20 ps margin padded 2,435 of the 5,903 links in trial 18b, 2,419 of them between 14.4 and 20 ps on the first route, and its 25 ps margin padded 4,931 in run 17.
On the final databases the lowest of these links reads +21.7 ps at FF in run 17 and +19.4 ps in trial 18b.
Left without padding, a link would end at no less than 14.4 - 9.9 = 4.5 ps at FF. That is arithmetic on the two measurements, not a run.
So the final timing allows these links to go unpadded.

Margins
-------

Each margin is the movement of its stage's estimate plus a guard of 3 ps, rounded up to a whole ps.
For the tree and global-route stages the movement is the 1% loss of the table above (largest over the samples), because a repair on a better estimate follows them and takes the 1% tail, about 45 endpoints.
The ECO is the last repair before sign-off, so its movement is the worst loss.
The guard covers what we have not sampled. All samples come from run 17's placement and its two routes, the statistics used here differ by up to 1.6 ps between them, and the tree trials will change the tree, which moves the clocks' share.

.. list-table::
   :header-rows: 1

   * - Stage (setting)
     - Before
     - Movement
     - Proposed
   * - tree (``hold_margin``, clock tree settings)
     - 15 ps
     - 1% loss 9.7 ps (placement, run 17 first route)
     - 13 ps
   * - global route (``hold_margin``, routing settings)
     - 10 ps
     - 1% loss 8.9 ps (guides, run 17 first route)
     - 12 ps
   * - shift-hold stage, functional repair (``pre_route_hold_margin``)
     - 15 ps
     - same estimate as the global-route stage
     - 12 ps
   * - ECO (``hold_margin``, ECO settings)
     - 20 ps
     - worst loss 16.8 ps (trial 18b)
     - 20 ps
   * - links within one leaf, ECO
     - 20 ps
     - worst loss 9.9 ps (run 17)
     - 13 ps, below their lowest routed slack of 14.4 ps

The shift-hold stage repairs functional hold on the same guides as the global-route stage just before it, so it takes the same margin. At 15 ps it had overruled the 10 ps of the stage before.
The ECO's margin stays at 20 ps, and it now rests on the measured worst loss.
The flow's repair has one margin for every endpoint, so links within one leaf can go unpadded at the ECO only if its hold repair leaves them out or gives them their own 13 ps. That needs a change in the ECO script, which is not part of this record, and until it is made the ECO's 20 ps pads them as before.
The shift-mode margin (15 ps) was not measured, since the script times the functional mode only, and stays as it is.

Not checked
-----------

- The proposed margins have not been run through the flow. The tree trials will judge them.
- Every sample comes from one placement. Trial 18b shares run 17's first route, so the two runs differ only from the ECO on.
- Shift mode and the TT corner were not timed.
- The ECO's estimate reads nets whose pins it changed with their first-route wire (``read_spef`` warned at least 1,000 times, ``STA-1651``). That is the likely reason some endpoints above 40 ps lose up to 52 ps, but we did not trace those nets one by one.
- The endpoint tables that the script writes stay in the build folder and are not kept here.
