Release 1.2 recovery: clock tree and hold cells
===============================================

Release 1.2 sets four recovery goals apart from the specification's targets
(hold cells, ``clk`` skew and insertion delay, cells, area and power, and
everything of release 1.1 kept). Two closing runs of the release 1.2 flow
were made. Run 23 failed sign-off (routing, DRC and LVS from the ECO's
lost patches, and stage balance). Run 26, from a fresh clone of
``268c8c2``, ended ``SIGNOFF PASS`` with every project script passing, and
is release 1.2 (``runs/release_1_2.rst``). This record holds the trials
that led to that flow, both closing runs, and the goals against run 26:
insertion delay, cells, area and workload power are met; hold cells,
``clk`` skew and clock network power are missed and recorded below.

Flow on main against release 1.1
--------------------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Commit
     - Run through the flow
   * - ECO repairs on the routed parasitics of the nets it does not change;
       Vt swap threshold 20 ps
     - ``f61ae27``, ``ae452f5``
     - trial 18b (from run 17's first route): SIGNOFF PASS, 8,428 hold cells
   * - Hold cell census to the recovery goal's definition (buffers, delay
       cells, ECO delay cells, the lockup latch), with its test
     - ``b726fa3`` to ``4d5f25b``
     - on run 17 and trial 18b (``runs/hold_census.rst``)
   * - GDS and SPEF written with a fixed date
     - ``9bb8168``
     - views written again from trial 18b (``runs/views_reproducible.rst``)
   * - One ``clk`` tree: the registers' tree fed from the gates' tree next to
       the port, every leaf more than 20 ps off the mean balanced, gates at
       the centre of their registers
     - ``284835e``
     - to the tree stage (tree trial f) and to global route (trial 19), on
       run 17's placement; not routed
   * - Hold margins from measured movement: tree 13 ps, global route 12 ps,
       shift-hold stage 12 ps in both modes, and up to three ECO repair
       rounds while functional hold at FF is below zero
     - ``6471a53``, ``b9ec9d3``
     - run 23 (``runs/hold_margins.rst`` has the movement behind them)
   * - ECO routes only the changed nets (incremental global and detailed
       route) at a 13 ps ECO margin
     - ``e3f8064``, ``b9ec9d3``, ``1f63a90``
     - withdrawn: the incremental detailed route crashed in the repair's
       session (trial 20) and reported 1.28 million violations in one of
       its own (trial 22)
   * - Port taps judged by their load on the feed
     - ``631a722``
     - tree stage (trial 21), run 23
   * - ECO in three sessions (repair, full route from the guides, hold
       rounds), ECO hold margin 20 ps in both modes
     - ``1f63a90``, ``906a2df``
     - run 23
   * - ECO's database is the route's own file, not the extracted session's
     - ``98e1c77``
     - trial 24 (from run 23's first route)
   * - ECO: stage taps aim every leaf of ``saturated`` registers 15 ps after
       the ``clk`` mean; shift-mode margin 13 ps; scan inputs at 13 ps in
       the functional repair too; a further round for data pins over
       320 ps of slew
     - ``268c8c2``
     - trial 25 (from run 23's first route), run 26

Tree trials
-----------

Each trial started from run 17's stitch checkpoint (placement) and was
measured by ``scripts/clock_branches.tcl`` on the tree stage's placement
estimate at SS (register skew of ``clk``) and by the hold census at the
post-tree repair (``5_4_cts_repair``, tree-stage margin 15 ps unless the row
says otherwise). Their build folders are gone; the figures are those read
when each trial ran.

.. list-table::
   :header-rows: 1

   * - Trial
     - What changed
     - ``clk`` register skew (ps)
     - Tree-stage hold buffers
     - Outcome
   * - run 17
     - release 1.1 tree: gates on the builder's macro tree from the port,
       free-running registers behind two BUFx12 delay buffers
     - 72
     - 4,791
     - reference. Largest spreads: free-running registers 52 ps, settings
       gates ``u_seq`` 65 ps and ``u_ring`` 54 ps, lanes 10 to 30 ps inside
   * - a
     - the builder's ``-balance_levels``
     - none
     - none
     - the option is obsolete in this OpenROAD (CTS-0132); dropped
   * - b, c
     - gates hung on nets of the register tree, their own tree removed
     - 94 (b)
     - 5,504 (b)
     - not adopted: the taps loaded the upper register nets, the free-running
       mean moved by +9 to +19 ps and the gates ended -58 to +20 ps off it
   * - d
     - b with every leaf balanced
     - none
     - none
     - stopped: a register without a propagated ``clk`` arrival
   * - e
     - shared trunk, first form
     - none
     - none
     - the registers' root was read through a clock gate; mended in ``d308919``
   * - f
     - shared trunk (delay chain removed), every leaf balanced (limit 20 ps,
       early leaves behind up to two BUFx4), gates centred on their registers
     - 61.2
     - 4,382
     - adopted (``284835e``); setup -4.1 ps at SS after the post-tree repair
   * - g
     - shared trunk only
     - 97.8
     - 4,423
     - not adopted
   * - h
     - f with a trim buffer beside the registers' root
     - 123
     - 4,959
     - not adopted: leaf taps and the trim interacted, lane 14 and ``u_seq``
       ended further off
   * - i
     - h with gate taps against the mean of all registers from 10 ps, and
       leaf taps that end worse taken out
     - not measured
     - not measured
     - its run was stopped before it was read (branch ``tree``)

Trial 19 took tree f with 7 ps of hold margin at the tree, global-route and
shift-hold stages. Its post-tree repair placed 2,554 hold buffers (59,408
cells, against 61,606 in run 17 at that stage). At global route setup read
-31.5 ps at SS (a clone of ``threshold[5]`` into the membrane SRAM's write
data registers, whose capture clock came 48 ps early), which the shift-hold
stage's repair took to +5.9 ps; hold at FF read +2.8 ps on the estimate. Its
detailed route was stopped by the end of a session, so it has no routed
figure. Its 7 ps margins were not adopted: the measured movement
(``runs/hold_margins.rst``) gives 13 and 12 ps.

Trial 20: main to the pre-route stages
--------------------------------------

Main at ``08a6d06`` (the flow of ``b9ec9d3``), built from synthesis with
``make shift_hold THREADS=6`` in an empty build folder, on a 15-core machine;
synthesis to the end of the post-tree repair took 16 minutes. The tree stage chose the same
trunk as tree trial f (free-running registers fed from ``clknet_0_clk`` with
no chain buffer, 14.4 ps before the gated mean), and
``scripts/clock_branches.tcl`` on ``5_2_cts.odb`` read the same register
skew, 61.2 ps (320.8 to 382.0 ps, mean 348.5 ps at SS on the placement
estimate; ``ring_clk`` 74.5 ps over 158 registers).

Arrival per branch of ``clk`` at SS on the tree stage's placement estimate
(ps; groups with the widest spread or furthest mean)::

  group                                               sinks      min     mean      max   spread
  free-running                                         1670    324.3    340.6    360.6     36.3
  g_lane[5].u_lane.u_gate.u_icg                         129    339.5    373.1    382.0     42.5
  g_lane[7].u_lane.u_gate.u_icg                         129    331.6    373.3    381.6     50.0
  g_lane[4].u_lane.u_gate.u_icg                         129    327.8    343.0    358.5     30.7
  u_ring.u_settings_gate.u_icg                           48    330.2    350.7    365.6     35.3
  u_seq.u_settings_gate.u_icg                            67    320.8    334.6    348.3     27.5
  u_filter.u_active_gate.u_icg                          576    346.5    352.0    357.8     11.3
  u_filter.u_next_gate.u_icg                            576    344.1    349.6    356.0     11.9
  u_window.g_slot[3].u_gate.u_icg                       293    338.1    351.8    361.7     23.7
  u_spike_out.g_entry[0].u_gate.u_icg                    30    347.0    348.2    349.2      2.3
  macros                                                 10    318.3        -    371.9        -

The top of the range is set by lanes 5 and 7, whose means lie some 25 ps
after the mean of all registers and 32.5 ps after the free-running mean,
and the bottom by the sequencer's settings gate and the free-running group's
earliest leaves. The gate taps of the tree stage (``gate_late_limit`` 25 ps
against the free-running mean) are the next lever for these two lanes; tree
trial i (gates against the mean of all registers from 10 ps) was written for
it and has not been measured.

At the post-tree repair (``5_4_cts_repair.odb``, tree-stage hold margin
13 ps) the block held 3,884 hold buffers (``hold<N>``, 283.1 um2, no delay
cells; counted by name on the database, since the census script needs the
later checkpoints), 60,738 cells and 7,847.6 um2, with setup -1.7 ps at SS
and hold +12.8 ps at FF on the estimate. Run 17 had 4,791 hold buffers and
61,606 cells at that stage (tree margin 15 ps).

The global-route stage (12 ps) took the count to 3,985 with setup +1.1 ps
at SS and hold +12.0 ps at FF on the guides; the shift-hold stage (shift
mode and functional, 12 ps) to 4,095 hold cells (110 of them delay cells,
301.7 um2), 60,990 cells and 7,872.5 um2, with setup +5.3 ps at SS and hold
+10.0 ps at FF on the guides. Shift-mode hold before that repair read
-77.1 ps at FF. Global route to the end of the shift-hold stage took 7
minutes. The first detailed route (12 threads) ended at 15:18 with no
markers. Before its repair the ECO read setup -34.3 ps at SS and hold
+12.0 ps at FF on the first route's extraction; it moved saturated
membrane registers behind 32 stage-boundary buffers, split 68 scan-enable
nets under 297 buffers, and its functional repair left setup +13.7 ps at
SS and hold +13.0 ps at FF with 1,009 nets changed. The incremental
detailed route then stopped with a segmentation fault after "checkConnectivity
break, net spk_addr[10]", the crash that the full second route had been
written to avoid. The incremental ECO therefore does not yet work in this
OpenROAD; the stage needs the route of the changed nets done another way
(for example in a session read from DEF with the other nets held, or the
full route from the guides) before a closing run.

Trial 21: port taps that load their feed
-----------------------------------------

Trial 20's table shows lanes 5 and 7 whole some 21 ps after the other
lanes. The tree stage's port taps (``flow/cts.tcl``, port register taps)
had tried, for 6 registers of lane 5 and 3 of lane 7 that were late by
20.6 and 20.2 ps, every feed level and buffer, judged by those registers
alone, and kept a BUFx12 fed from the clock gate's own output with a BUFx4
at the registers (kind far). The BUFx12's input and wire on the gate's
output delayed the gate's other 123 and 126 registers as well. Since
``631a722`` each trial also measures the mean arrival of the registers that
its feed clocks already (through repeaters and clock gates) against their
mean before any tap is fed, and a trial that moves them by more than
``port_tap_load_shift`` (5 ps) does not fit.

Trial 21 ran the tree stage of main at ``631a722`` on trial 20's placement
(the stitch checkpoint of a fresh clone of ``1f63a90``, content equal; 3
threads). Both taps now feed from one level higher inside the gate's
branch through a BUFx12, the gates' other registers moving +1.0 and
+0.8 ps in their trials, and the taps' registers end +15.8 and +17.1 ps
from the mean. ``scripts/clock_branches.tcl`` on ``5_2_cts.odb``:

.. list-table::
   :header-rows: 1

   * - ``clk`` at SS, placement estimate
     - Trial 20
     - Trial 21
   * - register arrival (ps)
     - 320.8 to 382.0, mean 348.5
     - 320.8 to 370.1, mean 348.2
   * - register skew (ps)
     - 61.2
     - 49.4
   * - lane 5 gate: mean, max (ps)
     - 373.1, 382.0
     - 361.9, 369.8
   * - lane 7 gate: mean, max (ps)
     - 373.3, 381.6
     - 361.6, 370.1

Every other group is unchanged. The top of the range is now lanes 5 and 7
and lane 6 (368.5 ps), the bottom the sequencer's settings gate
(320.8 ps). ``ring_clk`` is unchanged at 74.5 ps.

Trial 22: the ECO's route in a session of its own
-------------------------------------------------

Since ``1f63a90`` the ECO runs its repair, its route and its hold rounds
in OpenROAD sessions of their own (``flow/eco.sh``), so that a crash of the
router ends only its session; where the incremental route failed, a full
route from the guides followed in a fresh session. Trial 22 was a fresh
clone of ``1f63a90`` built with ``make route THREADS=12`` (22 minutes to the
end of the shift-hold stage, 42 minutes of first detailed route, no
markers) and then ``make eco THREADS=8``.

Every stage up to the first route gave trial 20's figures exactly (post-tree
repair: 60,738 cells, setup -1.7 ps at SS, hold +12.8 ps at FF; shift-hold
stage: 60,990 cells, setup +5.3 ps, hold +10.0 ps), and so did the ECO's
repair (setup -34.3 to +13.7 ps at SS, hold +13.0 ps at FF, 32 stage
buffers, 68 scan-enable nets under 297 buffers, 178 shift-mode and 75
functional hold buffers, 1,009 nets changed).

The incremental route, in its own session, reported no violation up to 20%
of its first pass, 803,890 at 30% and 1,280,263 at 70%, and was killed by
the kernel for memory at 26 GB (13 minutes in), while a fresh clone of
``631a722`` ran its first route beside it. That build was then stopped,
since its ECO would have taken the same incremental route. The full route
from the guides started in a fresh session, as designed; it was stopped in
its third pass, 27 minutes in, to leave the memory to the closing run's
first route, so this trial has no routed ECO figure.

An incremental route of the changed nets therefore does not work in this
OpenROAD, in the session of the repair or in one of its own. Since
``906a2df`` the ECO's route destroys every signal wire and routes from the
guides, as release 1.1 did, and the ECO's hold margin in both modes goes
back to the movement measured for that route: 16.8 ps at worst from the
ECO's estimate to the second route (trial 18b, ``runs/hold_margins.rst``)
plus 3 ps, 20 ps. The 13 ps that rested on the incremental route is
withdrawn. The hold rounds stay, each with a full route.

Old and new tree on one placement
---------------------------------

Trial 18b kept run 17's tree and has no clock-power figure, so the two
trees were compared on one placement with one command: the stitch
checkpoint of run 23 (which equals run 17's placement: the old tree gave
run 17's 4,791 hold buffers and 61,606 cells on it) taken through the tree
stage, the restitch and the post-tree repair once by the scripts of
release 1.1 (tag ``v1.1``, tree-stage hold margin 15 ps, 3 threads) and once
by run 23 (``906a2df``, 13 ps). Power is ``scripts/tree_power.tcl`` at SS on
the placement estimate with OpenSTA's default activity, so only the Clock
group compares with meaning; skew is ``scripts/clock_branches.tcl`` on the
tree stage's checkpoint.

.. list-table::
   :header-rows: 1

   * - Post-tree repair, same placement
     - Release 1.1 tree
     - Run 23 tree
   * - ``clk`` register skew at SS (tree stage)
     - 72.0 ps (308.7 to 380.7)
     - 49.4 ps (320.8 to 370.1)
   * - Clock group power at SS, default activity
     - 9.276 mW
     - 9.137 mW (-1.5%)
   * - hold buffers
     - 4,791 (349.3 um2)
     - 3,869 (282.1 um2)
   * - cells, standard-cell area
     - 61,606, 7,911.0 um2
     - 60,721, 7,846.3 um2

Run 23: closing run of ``906a2df`` (sign-off failed)
----------------------------------------------------

``make signoff THREADS=12`` from a fresh clone of ``906a2df`` with an empty
build folder, 19:45 to 22:31 (2 h 46 min). Synthesis to the end of the
shift-hold stage took 23 minutes, the first detailed route 44 minutes (no
markers), the ECO's repair 18 minutes and its full route 31 minutes (no
markers); the hold session found functional hold at FF +10.9 ps and ended
after one round. The Vt swap took 60 cells on 10 paths under 20 ps to SLVT
(setup +0.6 to +20.3 ps at SS).

The sign-off ended ``SIGNOFF FAIL``, 24 checks passed, with ``routing``,
``drc`` and ``lvs`` failed, and of the project's scripts the stage balance
failed:

- ``routing``: 21,899 M2 and 1,452 M3 minimum-area markers and 6,991
  corner-spacing markers on M2 to M6; ``drc``: 24,353 V1 enclosure by M2,
  1,916 M3 and 358 M2 corner spacing; ``lvs`` and ``drc``: two M2 wires of
  the database missing from the GDS. The ECO's hold session saved the
  stage's database after ``extract_parasitics``, which drops the router's
  patches (sign-off's note says so); its database is 17 MB smaller than
  the route's own file. Since ``98e1c77`` the stage's database is the
  route's own file. Whether that also clears the two missing M2 wires is
  not yet known (trial 24 below).
- Stage balance: P 798.4, A 717.9, M1 865.2, M2 665.5 ps, spread 199.7 ps
  (limit 178). M1's worst path runs from ``g_lane[11].u_lane.sum[8]`` to
  ``u_membrane.g_neuron[11].saturated[2]``. On the first route it read
  875.0 ps already (run 17: 849.0 ps), and the ECO's 46 stage buffers took
  it to 865.2 ps (run 17: 830.1 ps with 33). On the routed tree the
  free-running registers, which hold the membrane, are clocked at 311.0 ps
  mean and the lanes at 319.1 to 352.5 ps (table below): the shared trunk
  was chosen on the placement estimate, where the free-running mean lay
  14.4 ps before the gated one, and the route took that to some 25 ps.
  Each lane-to-membrane path pays that skew. Stage balance ranks above
  skew, so the next attempt has to clock the membrane's ``saturated``
  registers later against their lanes (the ECO's stage taps aim only at
  10 ps before the mean today) or choose the trunk on routed figures.

Everything else passed: setup +19.8 ps at SS, hold +10.9 ps at FF in both
modes, clocks (latency 303.4 ps, skew 75.4 ps at SS, port registers within
44.3 ps of the mean, limit 44.45 ps), the scan shift and reset simulations,
fanout and the SLVT share.

Arrival per branch of ``clk`` at SS on the final database and its SPEF
(``scripts/clock_branches.tcl``; 78.7 ps from 285.1 to 363.8 ps over 7,466
registers, mean 324.9 ps)::

  group                                               sinks      min     mean      max   spread
  free-running                                         1670    288.3    311.0    337.8     49.5
  g_lane[5].u_lane.u_gate.u_icg                         129    332.5    352.5    363.8     31.2
  g_lane[8].u_lane.u_gate.u_icg                         129    331.0    343.5    350.3     19.3
  g_lane[11].u_lane.u_gate.u_icg                        129    331.7    342.5    353.5     21.8
  g_lane[14].u_lane.u_gate.u_icg                        129    304.9    319.1    333.2     28.4
  u_filter.u_active_gate.u_icg                          576    327.8    333.6    344.2     16.4
  u_ring.u_settings_gate.u_icg                           48    295.8    309.8    320.2     24.4
  u_seq.u_settings_gate.u_icg                            67    285.1    300.9    311.5     26.5
  u_spike_out.u_head_gate.u_icg                          31    327.5    329.3    330.8      3.3
  u_window.g_slot[4].u_gate.u_icg                       293    317.6    327.9    336.9     19.3
  macros                                                 10    282.5        -    343.1        -
  ring_clk, all                                         158    155.1    178.9    225.5     70.4

Hold cells on the final database (``scripts/hold_census.tcl``): 7,734
(672.8 um2) of 65,031 standard cells. The post-tree repair added 3,869
buffers, the global route 126, the shift-hold stage 123 delay cells, and
the ECO 3,608 delay cells in its shift-mode repair at 20 ps (2,765 of
them at SI pins) and 7 buffers in its functional repair. The ECO's 20 ps
shift-mode margin padded the scan links that the first route had left
between 12 and 20 ps.

Trial 24: the ECO's shift-mode margin from the scan links
---------------------------------------------------------

The scan links lost at most 9.9 ps from the ECO's estimate to a second
route (run 17, ``runs/hold_margins.rst``), so trial 24 (branch ``trial24``)
gives the ECO's shift-mode repair 13 ps and keeps 20 ps for the functional
one, with the route's own file as the stage's database. It continues from
run 23's first route (``6_2_route.odb``, copied with its stamps) at 8
threads. Its ECO repair inserted 230 hold cells in shift mode and 538 in
the functional mode, against run 23's 3,608 and 7. The route left no markers, the hold
session read +14.0 ps at FF after one round, and the Vt swap left setup
+29.9 ps at SS. Sign-off was run on it with ``--only routing, drc, lvs,
slack, clocks, size, power, electrical`` (``--out build/signoff_t24``):

- ``routing``, ``drc`` and ``lvs`` passed, so the route's own file as the
  ECO's database cleared run 23's markers and its two missing M2 wires.
- ``slack`` passed (setup +29.9 ps at SS, hold +14.0 ps at FF), ``clocks``
  passed (skew 76.3 ps, latency 303.0 ps at SS), ``size`` and ``power``
  passed (105.15 mW, clock 6.34 mW).
- ``electrical`` failed: three data pins at 0.3207 to 0.3208 ns of slew at
  SS against 0.32 ns, in both modes (``_061835_/B``, ``_061769_/B``). The
  ECO's Vt swap takes drivers only from 300 ps on the ECO's own
  extraction, which these pins were under.
- The stage-balance script read P 803.2, A 718.0, M1 856.8, M2 666.3 ps:
  spread 190.5 ps, still over 178.

The hold census counts 7,727 hold cells (573.7 um2) in 65,022 standard
cells (8,185.0 um2): the ECO's functional repair at 20 ps padded with
3,378 buffers (2,807 cells at SI pins) the scan links that run 23's
shift-mode repair had padded with delay cells. The scan links are timed in
the functional mode too (the flow leaves ``scan_en`` free so that shift
paths get hold repair), so a lower shift-mode margin alone saves area
(99.1 um2 less than run 23) but not cells; the links would need a lower
margin in both repairs, or to be left out of the functional one.

Trial 25: stage taps past the mean, scan inputs at the shift margin
-------------------------------------------------------------------

Trial 25 runs the ECO of ``268c8c2`` on run 23's first route (copied
``6_2_route.odb``) at 12 threads, the closing run's count, so its ECO is
the one the closing run makes on the same first route. Three changes
against trial 24, each from a report of run 23 or trial 24:

- The stage taps aim every leaf of ``saturated`` registers at 15 ps after
  the ``clk`` mean at SS, not only the leaves more than 10 ps before it.
  All 256 registers on 66 leaves went behind 112 ``BUFx4`` taps (run 23:
  46), from -28.7 to +4.2 ps to +15.2 to +38.0 ps on the ECO's extraction.
  Neuron 11's registers, on four port taps at -0.2 to -2.1 ps, went to
  +23.2 to +26.4 ps.
- The functional repair at 20 ps leaves the scan inputs out, and a second
  pass gives them the shift-mode margin of 13 ps after the clock edits.
  The shift-mode repair inserted 250 delay cells (all ``hold<N>`` HB
  cells; no ``eco_delay`` cell), the functional repair 217 buffers by
  ``RSZ-0032``, and the SI pass left 6 scan inputs short of 13 ps
  (``RSZ-0064``, worst 9.8 ps at FF on the estimate).
- The hold session counts data pins over 320 ps at SS as well.

The ECO's first route ended with no markers. Its hold session read
functional hold +9.4 ps at FF and setup +13.0 ps at SS, and 10 data pins
over 320 ps at SS (worst 383.7 ps), so it ran a second round: 11 buffers
on 7 nets by ``repair_design``, after which the estimate read hold +4.9 ps
at FF; no hold repair ran, since hold was above zero. The trial was
stopped at the second round's route, which would have run beside the
closing run's first route (two detailed routes do not fit in the
machine's 47 GB), and the closing run repeats it.

On the first round's route (``6_3_eco_route1.odb``, before the second
round's 11 buffers and before the Vt swap):

- The stage-balance script read P 803.3, A 718.2, M1 838.6, M2 689.5 ps:
  spread 149.1 ps, ``STAGE BALANCE PASS`` (run 23: 199.7 ps). M1's worst
  path still ends at ``u_membrane.g_neuron[11].saturated[2]``.
- The hold census counted 4,972 hold cells (373.5 um2) in 62,333 standard
  cells (7,991.5 um2), against trial 24's 7,727 (573.7 um2) in 65,022
  (8,185.0 um2). The ECO's share fell from 3,608 cells (2,807 at SI
  pins) to 853 (603 buffers, 250 delay cells). The post-tree repair's
  3,869 buffers are now most of the count, 1,262 of them at SI pins; over
  all stages, 1,113 hold cells pad scan links between registers behind
  two different clock gates.

Run 26: closing run of ``268c8c2``
----------------------------------

``make signoff THREADS=12`` from a fresh clone of ``268c8c2`` with an empty
build folder, 00:26 to 03:31 on 2026-12-23 (3 h 05 min). Every stage up to
the first route wrote the same reports as run 23, and the first route's
database is byte for byte run 23's (``cmp``), so its ECO repeated trial
25's exactly: 112 stage taps, the same repair, 2,279 changed nets, and the
same first-round figures (hold +9.4 ps at FF, 10 data pins over 320 ps at
SS, worst 383.7 ps). The second round added 11 buffers on 7 nets, and its
route left hold at FF +6.1 ps and no data pin over 320 ps at SS (worst
293.3 ps), so the ECO ended after two rounds. Times: synthesis to the end
of the shift-hold stage 27 minutes, first route 48 minutes, ECO repair and
two full routes 90 minutes, Vt swap, finish, GDS, views and sign-off with
the project's scripts 20 minutes. The Vt swap took no driver for slew and
49 cells on 3 paths under 20 ps to SLVT (setup +23.1 ps at SS), and trimmed
two port taps.

The sign-off ended ``SIGNOFF PASS sce: 27 passed`` (``lock`` and
``record`` are not applicable in a clone outside the project's folder, as
for run 17), and every project script passed: the reset and scan shift
simulations, fanout, the SLVT share (0.13% of 62,344 cells), the
floorplan checks and the stage balance::

  stage  delay_ps    any_ps  worst path from the stage before
  P         792.2     815.8  g_lane[0].u_lane.field[1][0]$_SDFFCE_PP0P_/QN -> g_lane[0].u_lane.partial[61]$_DFF_P_/D
  A         715.7     715.7  g_lane[14].u_lane.partial[42]$_DFF_P_/QN -> g_lane[14].u_lane.sum[16]$_DFF_P_/D
  M1        837.4     837.4  g_lane[11].u_lane.sum[8]$_DFF_P_/QN -> u_membrane.g_neuron[11].saturated[2]$_SDFF_PN1_/D
  M2        684.7     784.2  u_membrane.g_neuron[9].saturated[5]$_SDFF_PN1_/QN -> spk_data[9]$_DFF_P_/D
  STAGE BALANCE PASS: stages within 152.8 ps of each other, latency 4 cycles

Sign-off figures: setup +23.0 ps at SS (+119.7 ps at TT, +164.6 ps at FF),
hold +6.1 ps at FF (shift and functional mode alike), +14.7 ps at SS,
+10.5 ps at TT; ``clk`` latency 303.5 ps and skew 78.8 ps at SS, port
registers within 32.6 ps of the mean (limit 44.45), worst clock-pin slew
32.9 ps at TT; 481,050 um of wire, no router or DRC marker; workload power
105.09 mW, clock network 6.49 mW, leakage 2.02 mW; IR drop 1.05% VDD,
1.57% VSS; standard-cell area 7,993.6 um2.

The membrane's ``saturated`` registers are clocked late on purpose, for
the stage balance, and count in the skew figure. The ECO put each leaf of
them behind one or two ``BUFx4`` taps of its own (``build/sce/logs/eco.log``
of run 26; offsets from the ``clk`` mean at SS, midway between early and
late, on the first route's extraction)::

  5 saturated registers on clknet_leaf_177_clk_regs at -12.7 ps, now +36.0 ps behind 2 buffers
  5 saturated registers on clknet_leaf_176_clk_regs at -12.3 ps, now +36.7 ps behind 2 buffers
  5 saturated registers on clknet_leaf_216_clk_regs at -11.6 ps, now +37.9 ps behind 2 buffers
  8 saturated registers on clknet_leaf_173_clk_regs at -18.2 ps, now +31.6 ps behind 2 buffers
  4 saturated registers on clknet_leaf_171_clk_regs at -19.6 ps, now +28.9 ps behind 2 buffers
  3 saturated registers on clknet_leaf_215_clk_regs at -12.7 ps, now +36.2 ps behind 2 buffers
  1 saturated registers on clknet_leaf_165_clk_regs at -9.7 ps, now +15.2 ps behind 1 buffers
  9 saturated registers on clknet_leaf_172_clk_regs at -17.8 ps, now +32.4 ps behind 2 buffers
  6 saturated registers on clknet_leaf_169_clk_regs at -20.5 ps, now +28.5 ps behind 2 buffers
  5 saturated registers on clknet_leaf_170_clk_regs at -19.0 ps, now +29.9 ps behind 2 buffers
  8 saturated registers on clknet_leaf_174_clk_regs at -11.9 ps, now +37.9 ps behind 2 buffers
  2 saturated registers on clknet_leaf_160_clk_regs at -9.0 ps, now +15.7 ps behind 1 buffers
  1 saturated registers on port_clock36 at +2.7 ps, now +29.0 ps behind 1 buffers
  3 saturated registers on clknet_leaf_175_clk_regs at -11.5 ps, now +37.3 ps behind 2 buffers
  2 saturated registers on clknet_leaf_190_clk_regs at -20.9 ps, now +28.3 ps behind 2 buffers
  2 saturated registers on clknet_leaf_163_clk_regs at -11.0 ps, now +37.6 ps behind 2 buffers
  1 saturated registers on clknet_leaf_161_clk_regs_split1 at -11.5 ps, now +36.3 ps behind 2 buffers
  6 saturated registers on port_clock6 at -0.9 ps, now +23.3 ps behind 1 buffers
  3 saturated registers on port_clock41 at -1.2 ps, now +24.0 ps behind 1 buffers
  2 saturated registers on port_clock7 at -2.1 ps, now +23.2 ps behind 1 buffers
  1 saturated registers on port_clock42 at -0.2 ps, now +26.4 ps behind 1 buffers
  2 saturated registers on clknet_leaf_124_clk_regs at -20.2 ps, now +28.3 ps behind 2 buffers
  5 saturated registers on clknet_leaf_150_clk_regs at -21.8 ps, now +27.3 ps behind 2 buffers
  3 saturated registers on clknet_leaf_123_clk_regs at -19.9 ps, now +29.1 ps behind 2 buffers
  3 saturated registers on clknet_leaf_125_clk_regs at -20.2 ps, now +28.4 ps behind 2 buffers
  2 saturated registers on clknet_leaf_126_clk_regs at -20.2 ps, now +28.7 ps behind 2 buffers
  1 saturated registers on clknet_leaf_148_clk_regs at -20.8 ps, now +27.7 ps behind 2 buffers
  2 saturated registers on clknet_leaf_149_clk_regs at -21.1 ps, now +27.6 ps behind 2 buffers
  9 saturated registers on clknet_leaf_146_clk_regs at -22.0 ps, now +28.1 ps behind 2 buffers
  5 saturated registers on clknet_leaf_145_clk_regs at -21.2 ps, now +28.1 ps behind 2 buffers
  1 saturated registers on clknet_leaf_147_clk_regs at -21.8 ps, now +26.8 ps behind 2 buffers
  2 saturated registers on clknet_leaf_131_clk_regs at +2.6 ps, now +27.0 ps behind 1 buffers
  1 saturated registers on clknet_leaf_142_clk_regs at -14.3 ps, now +34.2 ps behind 2 buffers
  4 saturated registers on clknet_leaf_143_clk_regs at -15.6 ps, now +33.5 ps behind 2 buffers
  2 saturated registers on clknet_leaf_94_clk_regs at +1.3 ps, now +26.4 ps behind 1 buffers
  3 saturated registers on clknet_leaf_130_clk_regs at -1.3 ps, now +23.5 ps behind 1 buffers
  3 saturated registers on clknet_leaf_144_clk_regs at -15.3 ps, now +33.5 ps behind 2 buffers
  1 saturated registers on clknet_leaf_93_clk_regs at +2.0 ps, now +26.7 ps behind 1 buffers
  6 saturated registers on clknet_leaf_98_clk_regs at +1.7 ps, now +26.6 ps behind 1 buffers
  5 saturated registers on clknet_leaf_97_clk_regs at +4.2 ps, now +29.7 ps behind 1 buffers
  2 saturated registers on clknet_leaf_96_clk_regs at +2.3 ps, now +26.8 ps behind 1 buffers
  9 saturated registers on clknet_leaf_106_clk_regs at -17.4 ps, now +32.6 ps behind 2 buffers
  8 saturated registers on port_clock5 at +3.7 ps, now +27.4 ps behind 1 buffers
  3 saturated registers on clknet_leaf_162_clk_regs at -10.6 ps, now +38.0 ps behind 2 buffers
  4 saturated registers on port_clock44 at +2.8 ps, now +27.5 ps behind 1 buffers
  1 saturated registers on clknet_leaf_178_clk_regs_split2 at -3.3 ps, now +20.5 ps behind 1 buffers
  3 saturated registers on port_clock37 at +2.2 ps, now +27.8 ps behind 1 buffers
  6 saturated registers on port_clock45 at +4.2 ps, now +28.4 ps behind 1 buffers
  8 saturated registers on clknet_leaf_186_clk_regs at -20.0 ps, now +29.7 ps behind 2 buffers
  10 saturated registers on clknet_leaf_185_clk_regs at -21.6 ps, now +28.7 ps behind 2 buffers
  10 saturated registers on clknet_leaf_122_clk_regs at -20.3 ps, now +29.9 ps behind 2 buffers
  4 saturated registers on clknet_leaf_187_clk_regs at -22.4 ps, now +26.5 ps behind 2 buffers
  1 saturated registers on clknet_leaf_128_clk_regs at -0.1 ps, now +24.7 ps behind 1 buffers
  1 saturated registers on clknet_leaf_110_clk_regs at -15.4 ps, now +33.5 ps behind 2 buffers
  7 saturated registers on clknet_leaf_121_clk_regs at -16.7 ps, now +32.7 ps behind 2 buffers
  3 saturated registers on clknet_leaf_120_clk_regs at -16.5 ps, now +32.5 ps behind 2 buffers
  3 saturated registers on clknet_leaf_109_clk_regs at -15.9 ps, now +32.9 ps behind 2 buffers
  2 saturated registers on clknet_leaf_108_clk_regs at -16.7 ps, now +32.0 ps behind 2 buffers
  8 saturated registers on clknet_leaf_107_clk_regs at -17.2 ps, now +32.6 ps behind 2 buffers
  1 saturated registers on clknet_leaf_104_clk_regs at -24.9 ps, now +23.2 ps behind 2 buffers
  8 saturated registers on clknet_leaf_100_clk_regs at -28.0 ps, now +21.7 ps behind 2 buffers
  6 saturated registers on clknet_leaf_99_clk_regs at -28.7 ps, now +20.5 ps behind 2 buffers
  2 saturated registers on clknet_leaf_101_clk_regs at -27.9 ps, now +21.1 ps behind 2 buffers
  1 saturated registers on clknet_leaf_213_clk_regs at -12.8 ps, now +35.9 ps behind 2 buffers
  2 saturated registers on clknet_leaf_217_clk_regs at -13.7 ps, now +34.6 ps behind 2 buffers
  1 saturated registers on clknet_leaf_212_clk_regs at -11.7 ps, now +36.5 ps behind 2 buffers

On the final database the free-running group, which holds these
registers, spans 288.1 to 363.4 ps (run 23: 288.3 to 337.8 ps), and the
latest register of the block is in lane 5 (365.7 ps). Sign-off's skew rose
from 75.4 ps (run 23) to 78.8 ps. The port registers that the tree stage
moves for the specification's port rule are listed in
``build/sce/reports/5_2_cts_port_taps.txt``.

Arrival per branch of ``clk`` at SS on the final database and its SPEF
(``scripts/clock_branches.tcl``, latest arrivals; 84.0 ps from 281.7 to
365.7 ps over 7,466 registers, mean 325.1 ps)::

  group                                               sinks      min     mean      max   spread
  free-running                                         1670    288.1    315.1    363.4     75.3
  g_lane[0..15] (16 gates, 129 registers each)         2064    302.3        -    365.7        -
  g_lane[5].u_lane.u_gate.u_icg                         129    333.7    354.3    365.7     32.0
  g_lane[14].u_lane.u_gate.u_icg                        129    302.3    316.4    330.5     28.2
  u_filter.u_active_gate.u_icg                          576    327.4    333.4    344.3     16.9
  u_filter.u_next_gate.u_icg                            576    323.8    332.6    344.3     20.5
  u_ring.u_settings_gate.u_icg                           48    296.0    309.8    319.9     24.0
  u_seq.u_settings_gate.u_icg                            67    281.7    297.8    308.1     26.4
  u_spike_out (head and 3 entry gates)                  121    326.9        -    331.0        -
  u_window.g_slot[0..7] (8 gates, 293 registers each)  2344    306.5        -    335.6        -
  macros                                                 10    282.4        -    343.1        -
  ring_clk, all                                         158    154.8    178.5    225.1     70.2

The lane means lie from 316.4 (lane 14) to 354.3 ps (lane 5), the window
slots' from 317.1 to 326.2 ps. Rows that group several gates give the
lowest minimum and the highest maximum of the group.

Hold cells on the final database (``scripts/hold_census.tcl``): 4,972
(373.5 um2) of 62,344 standard cells (7,993.6 um2). The post-tree repair
added 3,869 buffers, the global route 126, the shift-hold stage 123 delay
cells, and the ECO 603 buffers and 250 delay cells, no ``eco_delay`` cell;
the lockup latch counts as one. By padded pin, 1,464 sit at SI pins, 1,113
of them on links between registers behind two different clock gates.

Trial 27: stage taps aimed at 10 ps, for the clock network power
------------------------------------------------------------------

Run 26 missed the clock-power goal (6.49 mW against 6.35 mW) where run 23
had met it (6.34 mW) on the same tree. ``scripts/tree_power.tcl`` on the
ECO repair's databases (``6_3_eco_edit1.odb``, the same first route,
placement estimate, OpenSTA's default activity) puts the whole difference
in the stage taps: the Clock group reads 9.244 mW for run 23 (46 taps) and
9.393 mW for run 26 (112 taps), +0.150 mW, against +0.148 mW between the
two sign-offs. Trial 27 ran the ECO repair of ``4896f03`` with the taps
aimed at 10 ps instead of 15 ps, on run 26's first route at 8 threads, and
stopped after the repair: 99 taps (33 leaves with one, 33 with two), and
the Clock group at 9.364 mW, 0.029 mW below run 26. At that rate even one
tap on every leaf (66) would leave the clock network some 0.06 mW above
run 23, so the goal cannot be met while every leaf of ``saturated``
registers is moved, and stage balance ranks above it. The trial was not
routed and not adopted.

Goals
-----

Run 26 is release 1.2. Its figures (sign-off of run 26, hold census of its
final database) against the goals, with run 23 beside them:

.. list-table::
   :header-rows: 1

   * - Goal
     - Run 17 (release 1.1)
     - Trial 18b
     - Run 23 (not signed off)
     - Run 26 (release 1.2)
     - Status
   * - hold cells at most 3,000
     - 12,297
     - 8,428
     - 7,734 (672.8 um2)
     - 4,972 (373.5 um2)
     - missed. Attempts: margins from measured movement with the tree
       stage at 13 ps (run 23: 3,869 at the tree stage against 4,791); an
       incremental ECO route for a 13 ps ECO margin (trials 20 and 22: the
       route does not work in this OpenROAD); the ECO's shift-mode margin
       from the scan links' movement (trial 24: 7,727, since the
       functional repair padded the same links); the scan inputs held at
       that margin in the functional repair too (run 26: 4,972). What is
       left is mostly the post-tree repair's 3,869 buffers at 13 ps on
       placement estimates, 1,262 of them at SI pins; 1,113 hold cells pad
       scan links between registers of two different clock gates, whose
       skew the tree stage's estimate does not bound
   * - ``clk`` skew at SS at most 50 ps
     - 85 ps
     - 82 ps
     - 75.4 ps
     - 78.8 ps (sign-off ``clocks``); 84.0 ps over all registers on the
       final SPEF (latest arrivals)
     - missed. Attempts: tree trials b, f, g and h, the shared trunk
       (run 23), port taps judged by their load (trial 21, run 23). The
       route adds some 25 to 30 ps to the tree stage's 49.4 ps, most of it
       between the free-running registers and the lanes; run 26's stage
       taps, which stage balance needs, add about 3 ps more
   * - mean insertion delay at most 305 ps
     - 305 ps
     - not recorded
     - 303.4 ps
     - 303.5 ps
     - met
   * - routed cells below 69,548 and 65,691
     - 69,548
     - 65,691
     - 65,031
     - 62,344
     - met
   * - standard-cell area below 8,518 and 8,237 um2
     - 8,518
     - 8,237
     - 8,284.2
     - 7,993.6
     - met
   * - workload power below 105.4 and 105.2 mW
     - 105.4
     - 105.2
     - 105.05
     - 105.09
     - met
   * - clock network power below 6.35 mW (trial 18b: the old tree on one
       placement, see above)
     - 6.35
     - not recorded; release 1.1's tree 9.276 mW against 9.137 mW for the
       new one on one placement (default activity)
     - 6.34
     - 6.49
     - missed on run 26 by 0.14 mW. Run 23 met it with the same tree; run
       26 adds 112 stage taps (``BUFx4``) over the membrane's 256
       ``saturated`` registers, two on 46 of the 66 leaves, which the
       stage balance needs (it ranks above this goal), and the ECO's
       estimate puts +0.150 mW on them. Attempts: the shared trunk (run 23:
       6.34 mW, but stage balance failed), the taps at 15 ps (run 26:
       6.49 mW), the taps at 10 ps (trial 27: 0.029 mW less than run 26 on
       the ECO's estimate, not routed)
   * - release 1.1 targets kept, setup at SS at least +18.2 ps, hold at FF
       at least 0 in both modes
     - all met
     - all met
     - setup +19.8 ps, hold +10.9 ps; routing, DRC, LVS and stage balance
       failed
     - all met: SIGNOFF PASS, every project script; setup +23.0 ps, hold
       +6.1 ps at FF in both modes; stage spread 152.8 ps
     - met
