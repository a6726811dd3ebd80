Closure
=======

Run 7g (RTL ``dfe6ac0``, flow ``523a524``) ended SIGNOFF OPEN with three rows in ``signoff/pending``: the comparison with the RTL, the scan ports' budget in ``func`` mode, and one clock pin over the slew limit.
This record takes each miss to its cause, lists the fixes that went into the flow, and compares the closing run with run 7g.
Run 10 is the trial of the closing configuration up to the shift-mode hold stage, run 11a a closing run that stopped before the detailed route, and runs 11 and 12 the two closing runs, each one uninterrupted ``make signoff`` from a fresh clone.
Neither of those two ended SIGNOFF PASS.
Run 17, the last closing run, ended SIGNOFF PASS with every project script passing, stage balance among them (The closing run (run 17), below).

Limits
------

The locked limits changed before the work began.
The scan ports now have a budget of their own in ``func`` mode, ``[0.0, 0.0]`` ns for input and output, and the die area has a goal of at most 35,028 um2, the outline of the frozen RTL.
The floorplan stage now takes that outline as a setting (die 236.736 x 147.960 um, core at 3.456, 1.080 to 232.794, 146.880 um) instead of sizing it from the synthesized area.
It still stops if the macro pins would leave the M4 tracks, and it reports the utilization that the netlist gives.
``scripts/check_floorplan.tcl`` holds die and core to the setting and the die to the goal.

Comparison with the RTL
-----------------------

Sign-off's line in run 7g::

    OPEN  rtl          4 of 6 items passed, 411 s
      fail registers: 4605 of 8039 registers' next states differ from the RTL: begun, g_lane[0].u_lane.run, spk_addr[0], ...
      fail macros: 432 of 1134 macro inputs differ from the RTL: u_weights.g_macro[1].u_sram.u_ram/ce_in, ...
      note: 578 registers of the RTL have no partner: g_lane[15].u_lane.partial[3][16], ...
      note: 269 registers of the final netlist have no partner: core_reset$_DFF_P__clone0, ...

``points.txt`` listed 32 registers as differing and 4,573 as unmatched.
The equivalence of the final netlist with the synthesized one and the gate-level simulation of every bench run had passed, so we looked for the step at which the comparison first fails.
The same check was run on the databases of each stage of run 7, each with a scratch configuration that names the stage's database as the final one:

.. list-table::
   :header-rows: 1

   * - Netlist compared with the RTL
     - Result
   * - synthesized netlist
     - pass
   * - ``4_1_scan`` (scan flops, SI tied to the flop's own output)
     - pass
   * - ``4_3_fanout`` (register clones)
     - pass
   * - ``5_1_stitch`` (chains stitched)
     - the 4,605 registers of run 7g
   * - ``5_1_stitch`` with every SI pin back on its own flop
     - pass
   * - ``5_1_stitch`` with the clones renamed, the lockup latch removed, ``scan_en`` tied low in the netlist, the clones' SI on their original's SI, or the clones taken out of the chains
     - the 4,605 registers, each time

So the comparison fails only once the chains are stitched, and not because of the clones, the latch or the scan enable.
The registers without partner were the lane's upper partial-sum bits.
Each stage P vector is the sum or carry of 3:2 compressors on sign-extended weights, so above bit 8 of a sum and above bit 9 of a carry every bit repeats the top one, and bit 0 of a carry is zero.
Synthesis merged those copies into one flop (``opt_merge``), and the check pairs such merged registers while the netlist has no chains but not once the chains join every flop to another.
Every register fed from the lanes then read as differing.

The RTL no longer carries those copies: ``partial_sum`` keeps bits 8 to 0 of the two sums and ``partial_carry`` bits 9 to 1 of the two carries, and the lane sign-extends them where it reads them.
This is an RTL change after the freeze, made for the reason above.
``scripts/lane_equiv.sh`` (``make lane-equiv``, in CI) proves the new lane equivalent to the lane of the freeze with Yosys's ``equiv_simple`` and ``equiv_induct``, and fails on a copy whose sums extend bit 7 instead of bit 8 (``Found 17 unproven $equiv cells``).
The narrowed RTL, synthesized and taken through the flow to ``5_1_stitch``, passed the comparison.
The bench, coverage and mutants ran again on it: all ten runs pass, 470 of 470 lines and 231 of 231 branches are covered, and 27 of 30 mutants (20 of 20 in the control logic) are caught, the same three survivors as before.
Synthesis names each narrowed flop after the wire that it drives, so they appear as ``u_lane.partial[N]`` in the netlist, which the stage-balance script already matches.

Scan ports in ``func`` mode
---------------------------

With the new budget, the sign-off of run 7g's database still failed::

    fail input_delay/func: scan_in[1], scan_in[2], scan_in[3] and 4 more: [0, 0] ns against the mean clock arrival at SS (max above 0)
    fail output_delay/func: scan_out[0], scan_out[1], scan_out[2] and 5 more: [0, 0] ns against the mean clock arrival at SS (max above 0)

The SDC set 0 ps against the register nearest the mean arrival (``at_mean_arrival``), whose arrival differs from the mean by a fraction of a picosecond.
Two trial SDCs were checked on the same database.
Delays of 0 against the ideal clock edge failed as expected (``[-0.3403, -0.3403] ns ... (min at most 0, max at least 0)``), and 1 ps against the reference pin passed.
``constraints/func.sdc`` now gives the scan ports ``-max 1`` and ``-min 0`` ps against the mean arrival, with that reason beside it.

Clock-pin slew
--------------

The pin over the limit, ``u_membrane.g_neuron[8].saturated[2]`` at 63.4 ps at TT, was the only register in the database on a net that also drives leaf buffers: the tree builder had left it on the trunk net ``clknet_5_22_0_clk_regs``, whose driver stood 90 um away.
The tree stage now moves each register on such a net to the nearest leaf net under the same trunk, at the depth of its neighbours, or gives it a ``BUFx4`` of its own where there is none.
On the run 10 tree two registers were moved::

    u_bitmap.stride\[7\]$_DFF_P_: from clknet_5_7_0_clk_regs to clknet_leaf_228_clk_regs
    u_window.g_slot\[5\].positions\[9\]$_DFFE_PP_: from clknet_2_2_0_u_window.g_slot\[5\].gclk to clknet_leaf_21_u_window.g_slot\[5\].gclk

The first of these leaves was more than 25 um wide with two sinks, and the leaf split then asked for more groups than it had sinks and stopped on an empty group.
The split now makes at most one group for each sink.

Shift-mode hold before the route
--------------------------------

The shift-mode hold stage on the global route held ``scan_en`` at 1, so the clock gates passed no clock in OpenSTA and the registers behind them were left out, and only the ECO repaired them.
It now puts the case analysis on the scan flops' SE pins alone, as the ECO does, and allows the kit's delay cells.
In run 10 it found 249 endpoints (-151.9 ps at SS, -107.0 ps at FF, against -94.0 and -65.1 ps with ``scan_en`` held), inserted 328 hold buffers and left +31.9 ps at SS and +11.0 ps at FF.

The first closing run (11a, commit ``cbfb147``) stopped at the detailed route's gate::

    ERROR: setup at global route is -89.7 ps, below -30 ps

Setup had been +0.8 ps after the global route.
The shift-mode repair sees only the shift constraints, and it had put a delay cell (``HB4xp67``, 112.6 ps) in front of ``u_membrane.g_bank[0].g_macro[0].u_sram.wdata[50]`` on a functional path.
The stage now reads the functional constraints over the shift ones afterwards and repairs setup (5 ps margin) and hold (15 ps at FF) on them, as the ECO does.
On run 11a's global route it then ended at +6.5 ps setup at SS and +11.0 ps hold at FF.

Hold buffers and skew
---------------------

The SI pin's hold check holds whatever ``scan_en`` is, so the tree stage's hold repair buffered the scan links between flops on different leaves (6,696 of its 7,988 hold buffers in run 7a, ``runs/scan_restitch.rst``).
The tree stage is now split in two.
``cts`` builds and adjusts the tree, ``restitch`` orders each chain by leaf clock net on the built tree, and ``cts_repair`` repairs setup and hold afterwards, so no buffer is spent on a link that is about to change.
The restitch record measured the stage after the repair, on run 7's tree, and the table below gives the flow as it now runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Chains as stitched
     - Run 10
   * - links between different leaf nets
     - 5,447 of 7,611 (run 7)
     - 1,633 of 7,615
   * - hold buffers after the tree's repair
     - 7,992 at 5,451 endpoints
     - 4,080 at 2,288 endpoints
   * - flops with a hold buffer at SI, after the tree's repair
     - 4,371
     - 1,204
   * - hold buffers in ``6_1_shift_hold.odb``
     - 8,144 (run 7)
     - 4,521
   * - setup WNS at ``grt``, SS
     - +0.9 ps (run 7)
     - +0.8 ps
   * - hold WNS at ``grt``, FF
     - +9.8 ps (run 7)
     - +9.9 ps
   * - cells / area at ``grt``
     - 64,329 / 8,118 um2 (run 7)
     - 61,014 / 7,867 um2

The tree-repair figures of the first column come from a scratch run that repaired run 7's placement with the present tree stage and no reordering (7,988 hold buffers in run 7's own tree stage).
In run 10 the tree's hold repair stopped at +0.8 ps at FF against its margin of 15 ps (RSZ-0064), on links from the ring's gated settings into free-running flops, and the repair on the global route took hold to its margin of 10 ps with 113 more buffers.
The arrival spread per branch of the tree is in the restitch record (71.2 ps over the free-running ``clk`` registers at SS, 0.3 ps on average within a leaf).

Placement
---------

The guided placement trial is recorded in ``runs/placement_guides.rst``.
It was better at placement, but only through the placer's fall-back after a divergence, and a guided pass that converged gained 1% of wire length and no slack.
It was not adopted.

Port-register skew
------------------

Sign-off holds every register on a port path to within 5% of the period (44.45 ps) of the mean ``clk`` arrival, at each corner.
Run 11 failed it with ten registers of the spike FIFO and one chain end (67.1 ps at SS, see the closing run below).
The miss was already there on the placement estimate of run 11's tree: the same registers read +50.6 to +57.8 ps at SS in ``5_2_cts.odb``.
The tree builder puts its upper buffers near the middle of the core and lets them drive long wires: ``clkbuf_5_30_0_clk_regs`` at (114, 83) um feeds leaf buffers 40 to 50 um away, near (152 to 163, 122 to 131) um, where the spike FIFO sits.
The tree stage balanced the clock gates against the free-running registers, but nothing held the port registers to the mean.

The tree stage now taps them (``flow/cts.tcl``, report ``5_2_cts_port_taps.txt``).
Port registers are found from the timing paths of the inputs (``scan_en`` and the clocks aside) and the fan-in of the outputs, and grouped by leaf net.
A leaf whose port registers are more than 20 ps late at SS, by their mean, gives them a buffer of their own, fed from one of the four nets above the leaf, whichever brings them nearest the mean.
The buffer stands beside the tree buffer that it bypasses, so the shared net gains a short stub and the long wire hangs on the tap.
A first version placed the tap among the registers instead.
Each tap then lengthened an upper net, and the leaves under it grew later as taps were added (``clknet_leaf_84_clk_regs`` went from 20.5 to 34.1 ps late before its own turn), so that version was dropped.
A ``BUFx4`` is tried first and a ``BUFx12`` where that leaves the registers more than 10 ps late, and all taps are tried side by side with one timing update per round.
A leaf whose port registers are more than 20 ps early puts them behind one more ``BUFx4`` on that leaf.
This applied to the filter's chain ends and next-filter inputs behind their clock gates, up to 37.9 ps early.

The restitch stage then had to keep each chain's last flop last, besides its first (see below).
The last flop drives ``scan_out``, so it is a port register, and on run 11's placement a reordered chain ended on ``u_membrane.g_bank[0].g_macro[0].u_sram.wdata[56]``, 45.7 ps late after the tree's repair.

The stages from the tree to its repair were run again on run 11's stitched placement (``5_1_stitch.odb``) at commit ``47f7da4``, with the figures on placement estimates at SS:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11 (``5_2_cts``)
     - With the taps (``5_4_cts_repair``)
   * - port registers of ``clk``
     - 293
     - 293
   * - earliest, latest against the mean
     - -37.9, +57.8 ps
     - -21.5, +23.7 ps
   * - over 44.45 ps
     - 12
     - 0
   * - leaves tapped
     -
     - 16 late, 4 early
   * - setup at SS, hold at FF after the tree's repair
     - +0.2, +0.8 ps
     - +0.9, +14.8 ps
   * - cells after the tree's repair
     - 60,874
     - 61,033

Routing moved the port registers of run 11 by up to 15 ps from the tree stage's estimate, so the margin of about 20 ps is meant to cover that.

Comparison with the RTL after the restitch
------------------------------------------

A bisection of the restitch on run 11's tree is recorded in ``runs/restitch_rtl.rst``.
Each trial database took some of the new SI links, and the comparison was run on it.
Every failing trial failed with the same 4,054 registers, and a single link decided it: the first flop of chain 3 (``u_window.g_slot[7].positions[233]``) taken off ``scan_in[3]`` and fed from another flop.
Moving that one flop back onto ``scan_in[3]`` in the restitched database made the comparison pass, and a buffer between the port and the flop did no harm.
We do not know why the check depends on a link that ``scan_en = 0`` deselects, and we have not built a small case that shows it, so this is recorded as a weakness found on our design and not as a fault of the tool.
The restitch now keeps the stitch stage's first flop at the head of every segment, at a cost of 7 leaf crossings (1,640 of 7,615 links against 1,633).
With that change the comparison passed on run 11's restitched tree (8,574 of 8,574 registers, 1,134 of 1,134 macro inputs), after the tree's repair, and again with the port taps and the last flops kept (at ``e39bf9f``).

First closing run (run 11)
--------------------------

Run 11 was one uninterrupted ``make signoff THREADS=12`` from a fresh clone of commit ``beae42a`` with an empty build folder, from 15:14 to 17:44 (8,984 s).
The thread count stayed at 12 for every stage, and the tree stage gave the same result as run 10 on 8 threads.
The detailed route ended clean after 43 minutes, and the full route of the ECO after 48.
The sign-off (``--record``) ended::

    FAIL  slack        35 of 36 items passed, 403 s
      fail setup/func/SS: -0.010527 ns (at least 0), u_membrane.g_bank[1].g_macro[0].u_sram.u_ram/rd_out[95] to u_membrane.g_neuron[5].zero$_DFF_P__clone0/D; 9 of 16404 endpoints miss, by 0.06032 ns in all
    FAIL  rtl          4 of 6 items passed, 545 s
      fail registers: 4054 of 7522 registers' next states differ from the RTL: begun, g_lane[0].u_lane.run, seq_done, spk_addr[0], spk_addr[10] and 4049 more
    FAIL  clocks       13 of 16 items passed, 760 s
      fail port_skew/func/SS/clk: 0.067107 ns (at most 0.04445), u_spike_out.read_index[0]$_SDFFE_PP0P__clone0/CLK at 0.4076, mean 0.3405; 10 of 293 port registers over
    SIGNOFF FAIL sce (not signed off): 25 passed; failed: rtl, slack, clocks

Every project script passed: both four-state reset simulations, the shift simulation (8 chains of 953 flops), fanout, SLVT share (0.07%), stage balance (119.1 ps, 4 cycles) and the floorplan check (18 checks).
CI (``.ci/run``) passed in a fresh clone of ``cbfb147`` in 715 s.

The three fixed items of run 7g stay fixed: the scan ports meet their budget (``sdc`` passes 21 of 21), and the worst clock-pin slew is 43.8 ps at TT against 63.4 ps.
The comparison with the RTL passed on run 11's ``5_2_cts.odb`` but failed on ``5_3_restitch.odb`` with the lines above, so the restitch stage brings the failure back.
That stage changes only SI connections, which ``scan_en = 0`` deselects, and removes 13 buffers that drive nothing, while ``equiv`` and ``gatesim`` pass on the final netlist.
The check now lists 31 RTL registers without partner, among them ``load_places[4]`` to ``[17]``, ``select_slot`` and ``u_membrane.end_token``, which synthesis merged or renamed, and 267 clones.
As with the partial sums, it pairs such registers while the chains follow the stitch order, and not once the chains have been reordered.
We have not shown this on a small case, so the row stays open as a miss of the design and not of the tool.

The port skew is new.
Ten spike-out port registers sit on a leaf that the tree clocks 67 ps after the mean at SS.
The tree stage balances clock gates against the free-running registers, but not the port registers against the mean, and the run 7g tree happened to keep them within 41 ps.

The closing run (run 12)
------------------------

Run 12 was one uninterrupted ``make signoff THREADS=12`` from a fresh clone of commit ``47f7da4`` with an empty build folder, from 20:42 to 23:18 (9,310 s), with the port taps, the kept first and last flops and the setup swaps in the flow.
The tree stage gave the same taps as the trial on run 11's placement (run 11e), and the tree's repair ended at +0.9 ps setup and +14.8 ps hold at FF.
The sign-off (``--record``) ended::

    FAIL  slack        34 of 36 items passed, 348 s
      fail hold/func/FF: -0.005106 ns (at least 0), threshold[14]$_DFF_P__clone0/QN to u_membrane.g_bank[0].g_macro[1].u_sram.wdata[126]$_DFF_P_/D; 2 of 16349 endpoints miss, by 0.005406 ns in all
    FAIL  clocks       13 of 16 items passed, 658 s
      fail port_skew/func/SS/clk: 0.055604 ns (at most 0.04445), u_spike_out.read_index[0]$_SDFFE_PP0P__clone0/CLK at 0.2857, mean 0.3413; 5 of 293 port registers over
      fail slew/func/TT: 136.69 ps (at most 60), u_membrane.g_neuron[8].leaked[2]$_DFF_P_/CLK; 7 of 7625 pins over
    FAIL  electrical   7 of 13 items passed, 345 s
      fail slew/func/SS: 23 pins over; worst g_lane[4].u_lane.field[0][1]$_DFFE_PP_/SE 0.3402 ns (at most 0.32), ...
    PASS  rtl          6 of 6 items passed, 584 s
    SIGNOFF FAIL sce (not signed off): 25 passed; failed: slack, clocks, electrical

The comparison with the RTL passes for the first time on a routed database, so the restitch's kept first flop holds through the route and the ECO.
Setup is +9.4 ps at SS after 80 cells went to SLVT.
The project scripts passed (both four-state reset simulations, the shift simulation with 8 chains of 953 flops, the view read-back, fanout, and SLVT at 0.21%), except the stage balance::

    M1        809.0     809.0  g_lane[0].u_lane.sum[2]$_DFF_P_/QN -> u_membrane.g_neuron[0].saturated[3]$_SDFF_PN1_/D
    STAGE BALANCE FAIL: stages P, A, M2 more than 178.0 ps shorter than the slowest

M1 read 687.8 ps in run 11 and 809.0 ps here, with P at 568.7 ps in both.
The path carries three ``HB4xp67`` delay cells from the hold repairs (``hold11602``, ``hold11258``, ``hold11603``, 113.0 to 122.8 ps each at SS), and its capture register is clocked 26.2 ps after its launch register at SS, so the hold repair lengthened a path that the stage balance counts.
It still meets setup (+23.2 ps), and the same late membrane leaves are the next work below.
Make stopped the project scripts there, so the floorplan check ran afterwards in the same clone on the same databases, and passed its 18 checks.

Three misses remain, and the first two share a cause.
Each single-buffer port tap stood beside the tree buffer that it bypasses, up to 151 um from its registers, and the placement estimate at the tree stage already read up to 186 ps of clock slew at SS on those pins, which the tap trials did not look at.
The ECO then upsized seven such taps one step for their slew (``port_clock_buffer14`` read 173.5 ps), and the Vt-swap stage took four of them to SLVT.
Each step made the spike FIFO's index registers earlier, from -21.5 ps at the tree's repair to -42.1 ps after the first route and -55.6 ps at sign-off, while the worst tap still read 136.7 ps at TT.
The tree stage now tries every feed level with a ``BUFx4``, a ``BUFx8`` and a ``BUFx12``, and with a ``BUFx12`` at the bypassed buffer driving one ``BUFx4`` at the registers, and keeps the trial nearest the mean whose registers stay under 45 ps of clock slew at SS (``d1cc98e``).
On run 11's stitched placement all 16 late taps then land within -17.2 to +3.8 ps of the mean at 12.8 to 35.2 ps of slew.
The Vt-swap stage also trims a tap whose registers remain more than 30 ps off the mean, RVT when early and SLVT when late; on run 12's routed database, before its ECO, the RVT twins moved the three worst taps from -42.1 to -28.6 ps and from -40.2 to -24.8 ps.
Neither change has been through a route.

The hold miss is the path that ended run 11 at +1.0 ps.
The gated threshold registers are clocked early through their gate tap, and the membrane write-data registers of bank 0 sit under ``clkbuf_5_30_0_clk_regs``, whose leaf buffers it drives over 40 to 50 um of wire.
The ECO repaired hold to +15.0 ps at FF on its own parasitics, and its full second route left -5.0 ps.
The scan-enable slew is the same kind of miss: the ECO repairs the ``scan_en`` tree on placement estimates with a 10% margin, and the second route left one net at 362 ps at SS, which the swap to SLVT brought only to 340 ps.
Both need the tree stage to balance the late branch and the ECO to keep more margin than its second route takes, and neither has been changed yet.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 7g
     - Run 11
     - Run 12
     - Run 13
     - Run 14
   * - verdict
     - SIGNOFF OPEN, 25 passed, 3 pending
     - SIGNOFF FAIL, 25 passed, 3 failed
     - SIGNOFF FAIL, 25 passed, 3 failed
     - SIGNOFF FAIL, 27 passed, 1 failed (one clock pin)
     - SIGNOFF PASS, 28 passed; ``--release`` PASS
   * - setup at SS
     - +6.6 ps
     - -10.5 ps (9 endpoints); +15.6 ps after the setup swaps (run 11c)
     - +9.4 ps
     - +5.3 ps
     - +19.4 ps
   * - hold at FF, both modes
     - +9.3 ps
     - +1.0 ps
     - -5.1 ps (2 endpoints)
     - +18.2 ps
     - +14.0 ps
   * - clock latency / skew at SS
     - 340 / 108 ps
     - 341 / 104 ps
     - 341 / 127 ps
     - 305 / 83 ps
     - 305 / 83 ps
   * - worst clock-pin slew at TT
     - 63.4 ps
     - 43.8 ps
     - 136.7 ps (7 pins behind port taps)
     - 62.1 ps (``pending_settings[31]``)
     - 33.0 ps
   * - port register skew at SS
     - within 41 ps
     - 67.1 ps (10 of 293 over 44.45)
     - 55.6 ps (5 of 293 over)
     - 30.0 ps
     - 19.9 ps
   * - scan ports in ``func``
     - open
     - pass
     - pass
     - pass
     - pass
   * - comparison with the RTL
     - 4,605 of 8,039 registers differ
     - 4,054 of 7,522 registers differ
     - pass
     - pass
     - pass
   * - electrical
     - pass
     - pass
     - 23 scan-enable pins up to 340.2 ps at SS (limit 320)
     - pass
     - pass
   * - cells / cell area
     - 64,975 / 8,180 um2
     - 61,886 / 7,954 um2
     - 62,127 / 7,978 um2
     - 69,509 / 8,508 um2 (12,358 hold buffers)
     - 69,430 / 8,507 um2 (12,001 hold buffers)
   * - power / IR drop VDD, VSS
     - 104.8 mW / 1.07%, 2.01%
     - 104.8 mW / 1.05%, 2.00%
     - 105.0 mW / 1.05%, 1.94%
     - 105.4 mW / 1.06%, 1.75%
     - 105.4 mW / 1.05%, 1.57%
   * - router markers, DRC
     - 0, pass
     - 0, pass
     - 0, pass
     - 0, pass
     - 0, pass
   * - stage spread, latency
     - 99.8 ps, 4 cycles
     - 119.1 ps, 4 cycles
     - 240.3 ps, 4 cycles (fails, limit 178)
     - 156.6 ps, 4 cycles (with wires; 92.7 ps without)
     - 185.8 ps, 4 cycles (fails, limit 178)
   * - time of ``make signoff`` from a fresh clone
     - not run in one piece
     - 2 h 30 min on 12 threads
     - 2 h 35 min on 12 threads
     - 3 h 7 min on 12 threads
     - 2 h 45 min on 12 threads

The run 11 section below follows that run, and the setup swaps that it led to are part of run 12.

Setup by ECO on the routed database
-----------------------------------

The nine setup misses of run 11 start at the read data of the two membrane macros of bank 1 or at ``wload_valid``, and they end 10.5 ps short after the ECO's full second route, where the ECO's own repair had left +6.3 ps on placement estimates.
The Vt-swap stage now also swaps the LVT cells of every path with less than 5 ps of setup slack at SS to their SLVT twins, which keeps footprints and wires.
Runs 11b and 11c continue run 11's build from that stage (``make signoff THREADS=12`` in the same clone after pulling the change), so they are not fresh-clone runs.

In run 11b one round swapped 93 cells, and sign-off passed setup but found one hold miss::

    fail hold/func/SS: -0.000303 ns (at least 0), scan_in[6] to u_window.g_slot[0].positions[170]$_DFFE_PP_/SI; 1 of 16349 endpoints miss, by 0.000303 ns in all

The swap had taken in the root buffers of the ``clk`` tree (``clkbuf_0_clk``, ``clkbuf_1_1__f_clk``), which lie on the clock paths of the failing endpoints.
That moved the reference register of the port delays, and with it the arrival of ``scan_in[6]``.
Run 11b was stopped after this line.
Clock buffers are now left out, and in the flow's timing 76 cells then gave +15.6 ps of setup with hold unchanged (+4.5 ps at SS, +1.0 ps at FF).

Run 11c, with that change, ended::

    PASS  slack        36 of 36 items passed, 329 s
    SIGNOFF OPEN sce (not signed off): 26 passed; open: rtl, clocks

Setup is +15.6 ps at SS (+116.8 ps at TT, +156.7 ps at FF), and hold is as in run 11 (+1.0 ps at FF, +5.0 ps at SS, both modes).
The cell count and area are unchanged, since a swap keeps the footprint.

Changes after run 12
--------------------

Three causes behind run 12's misses were changed before the next closing run.

The east half of the ``clk`` register tree hung on long wires.
The tree builder moves a buffer whose branch point falls on a macro, and it moved the upper buffers of the east half to the centre of the core, near x = 114 um, just west of the weight macros.
``clkbuf_5_21_0_clk_regs`` at (114, 103) um drove eleven leaf buffers at x = 204 to 213 um between the membrane macros, over 34 fF of wire, and ``clkbuf_leaf_177_clk_regs`` under it clocked ``u_membrane.g_neuron[0].saturated[3]`` 98 ps after the lane registers that feed it, at FF.
That offset is why hold repair put three delay cells on the M1 path, and the same branches carry the write-data registers that missed hold.
The tree is now built with ``-no_obstruction_aware`` and ``-distance_between_buffers 60``, so the builder places its buffers at their branch points, puts one at least every 60 um, and leaves the legalizer to move those on a macro into the nearest row.
The four trials ran the stages from the tree to its repair on run 12's stitched placement (``5_1_stitch.odb``), with the committed tree stage otherwise, on placement estimates:

.. list-table::
   :header-rows: 1

   * - Figure
     - As run 12 (A)
     - No blockage moves (B)
     - Both (C, adopted)
     - Buffer distance only (D)
   * - clock nets over 60 um
     - 30 (longest 137 um)
     - stopped
     - 12 (92 um)
     - 28 (138 um)
   * - mean ``clk`` arrival at SS
     - 355.8 ps
     - not reached
     - 325.5 ps
     - 340.5 ps
   * - latest port-register leaf before its tap
     - +57.8 ps
     - not reached
     - +21.9 ps
     - +67.4 ps
   * - setup at SS / hold at FF after the repair
     - +0.4 / +12.9 ps
     - not reached
     - +2.4 / +14.9 ps
     - +3.6 / +14.6 ps
   * - hold buffers / cells
     - 4,303 / 61,126
     - not reached
     - 4,791 / 61,557
     - 4,588 / 61,388

In trial C the neuron registers are clocked a median 8 ps after the lane sums at FF (24 ps in A), and the gated thresholds 24 ps before the membrane write data (46 ps in A).
Trial B stopped in our tree stage at a port register with no propagated ``clk`` arrival (``u_core_reset_sync.stage1``); we have not examined why, and trial C does not show it.
C costs 488 more hold buffers at this stage.

The scan-enable nets are split on the routed parasitics.
The port buffer's net of 56 SE pins read 337 ps at SS after run 12's first route, while the placement estimates that the ECO repairs on kept it under its limit.
The ECO now reads every net of the ``scan_en`` tree on the first route's parasitics, and cuts the pins of each net over 200 ps into compact groups of at most 12, each under a ``BUFx4`` at its centre (``119a222``).
On run 12's routed database that split 64 nets under 280 buffers, and the global-route estimate after the ECO's repairs read 153 ps at worst on the tree.

The ECO's hold margin is 25 ps (``1854a3b``), and the port taps are slew-limited (``d1cc98e``), as described in the run 12 section.

The closing run (run 13)
------------------------

Run 13 was one uninterrupted ``make signoff THREADS=12`` from a fresh clone of commit ``ea443c3`` with an empty build folder, from 00:43 to 03:50 (11,221 s), with the changes above.
The tree stage gave the same tree and taps as trial 12c.
The sign-off (``--record``) ended::

    PASS  slack        36 of 36 items passed, 351 s
    PASS  electrical   13 of 13 items passed, 347 s
    PASS  rtl          6 of 6 items passed, 545 s
    FAIL  clocks       14 of 16 items passed, 623 s
      fail slew/func/TT: 62.113 ps (at most 60), pending_settings[31]$_DFF_P_/CLK; 1 of 7625 pins over
      fail slew/shift/TT: 62.113 ps (at most 60), pending_settings[31]$_DFF_P_/CLK; 1 of 7625 pins over
    SIGNOFF FAIL sce (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Hold, port skew and the scan-enable slew, three of run 12's four misses, are closed.
Hold is +18.2 ps at FF, the port registers lie within 30.0 ps of the mean arrival (limit 44.45), and the ECO split 64 scan-enable nets under 282 buffers.
Setup is +5.3 ps at SS after 20 cells went to SLVT (the ECO's second route had left -18.0 ps).
The clock latency at SS fell from 341 to 305 ps and the skew from 127 to 83 ps.
Every project script passed, the stage balance among them.

The one miss is a register of the ring's settings branch.
The tree stage cut that wide leaf into groups by position, and one group of two registers straddled the membrane macro of bank 0: the legalizer put its buffer at x = 160.6 um, west of the macro, 41 um from ``pending_settings[31]`` at x = 201.4 um.
The pin read 69.1 ps at SS on the routed parasitics, and the Vt-swap stage had already taken the buffer to SLVT, which cannot shorten the wire.
We first gave the fix a stage of its own after the ECO (``e019651``, ``699fee8``): each register whose clock pin reads over 55 ps at SS gets a ``BUFx4`` beside it, fed from the net above its driver, and only the changed nets are routed again.
It was run three times in run 13's clone, on its routed database.
Each time the detailed router stopped with::

    [ERROR DRT-1231] Pin u_window.g_slot\[5\].positions\[190\]$_DFFE_PP_/SE does not have access point

on an SE pin 190 um from the edit: with only the three changed nets unrouted, with two free sites beside the buffer and the nets of the cells around it unrouted as well, and with every scan-enable net unrouted (after 40 minutes, in the router's second pass).
The last try then fell back to routing the whole block, and was stopped there, since the run could not have finished in the time left.
The rule now sits in the ECO itself (``flow/eco.tcl``), after the clock drivers are upsized and before the ECO routes the whole block again, so it costs no route of its own.
On run 13's first route it finds the same register, and only that one, at 68.0 ps at SS after its driver was upsized.
That change has not been through a route, and the separate stage was removed.
The tree stage is where such a group should be caught; see the next section.

Two further findings came out of run 13.
The stage-balance script had timed routed databases without their wires, because ``extract_parasitics`` alone does not hand the extracted parasitics to the timer.
With a SPEF round trip (``87dbc47``) it reads run 13 at P 814.1, A 730.2, M1 882.3 and M2 725.7 ps (spread 156.6 ps, limit 178), against P 570.2, A 574.2, M1 618.3 and M2 525.6 ps before, and M1's worst path is the one that sign-off times at +6.7 ps of setup slack at SS.
Run 12's stage figures, and the failure of that check, came from the same flawed timing.
The shift-mode hold stage also reads the ECO's settings, so when the ECO's hold margin went from 15 to 25 ps (``1854a3b``) the functional hold repair of that stage padded 7,007 endpoints to 25 ps at FF with 6,521 buffers.
Run 13 therefore routed 12,358 hold buffers of 69,509 cells, and its cell area is 8,508 um2 against 7,978 um2 in run 12.
Timing is no worse for it, but the area and the buffer count are, and the stage should get a hold margin of its own (next work).

After run 13
------------

The tree stage now catches the group that run 13 missed (``cf07fc4``).
The number of groups into which it cuts a wide leaf follows the span of the whole net, so where the sinks are unevenly spread one group can still span a macro.
Each group wider than ``leaf_span`` (25 um, half perimeter of its sinks) is now halved again, by position along its longer side, until it fits.
Trial 13a ran run 13's stitched placement through ``cts``, ``restitch`` and ``cts_repair`` with this change, at 12 threads.
The worst clock-pin slew was read at SS on placement estimates after ``cts_repair``, over every register and macro clock pin:

.. list-table::
   :header-rows: 1

   * - Figure after ``cts_repair``
     - Run 13
     - Trial 13a
   * - leaf-split buffers
     - 247 on 110 nets
     - 297 on 110 nets
   * - worst clock-pin slew at SS
     - 46.1 ps (``u_membrane.g_neuron[1].saturated[15]``)
     - 38.0 ps (a membrane macro's clock pin)
   * - clock pins over 45 ps
     - 2
     - 0
   * - ``pending_settings[31]``
     - 41 um from its group buffer
     - in a group of its own
   * - setup at SS
     - +2.4 ps
     - +0.7 ps
   * - hold at FF
     - +14.9 ps
     - +6.3 ps
   * - cells, area
     - 61,557, 7,906 um2
     - 61,606, 7,911 um2

The hold figure of trial 13a is a scan-input path (``u_membrane.g_bank[0].g_macro[0].u_sram.wdata[105]`` to the ``SI`` pin of a ``threshold[6]`` clone) that the repair left at +6.3 ps against its 15 ps margin.
The shift-mode hold stage and the ECO repair hold again after it, so it was not treated here.
Setup at this stage moved by less than 2 ps, as it does when a few cells more change the legalized placement.
The change was adopted, and the ECO's clock-pin rule stays as a guard behind it.

The closing run (run 14)
------------------------

Run 14 was one uninterrupted ``make signoff THREADS=12`` from a fresh clone of commit ``cf07fc4`` with an empty build folder, from 05:58 to 08:43 (9,899 s).
The sign-off (``--record``) ended::

    PASS  slack        36 of 36 items passed, 415 s
    PASS  rtl          6 of 6 items passed, 551 s
    PASS  clocks       16 of 16 items passed, 647 s
    PASS  routing      6 of 6 items passed, 824 s
    SIGNOFF PASS sce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The tree stage's group split closed run 13's miss.
After the first route the ECO found no clock pin over 55 ps at SS (``eco: 0 clock pins given a buffer of their own``), and sign-off read the worst clock pin at 33.0 ps at TT (``g_lane[10].u_lane.sum[8]``).
Setup is +19.4 ps at SS after 31 cells went to SLVT (the ECO's second route had left -5.5 ps), and hold is +14.0 ps at FF.
The port registers of ``clk`` lie within 19.9 ps of the mean arrival at SS.

The hold buffers hardly changed.
The shift-mode hold stage, with its own 15 ps margin, added 258 buffers where run 13's added 6,521, but the ECO then padded 7,331 endpoints to its 25 ps margin with 6,952 buffers.
With the 4,791 of ``cts_repair`` that makes 12,001 hold buffers, against 12,358 in run 13.
The ECO's margin is what sets the count, and the second route of run 14 moved hold at FF by 11 ps (from the 25 ps repaired on estimates to +14.0 ps).

The project's scripts then ran in turn.
The reset and shift simulations, the fanout check and the SLVT share passed, and the stage-balance script failed::

    stage  delay_ps    any_ps  worst path from the stage before
    P         808.3     808.3  g_lane[0].u_lane.field[1][0]$_SDFFCE_PP0P_/QN -> g_lane[0].u_lane.partial[61]$_DFF_P_/D
    A         715.9     715.9  g_lane[14].u_lane.partial[42]$_DFF_P_/QN -> g_lane[14].u_lane.sum[16]$_DFF_P_/D
    M1        854.8     854.8  g_lane[11].u_lane.sum[8]$_DFF_P_/QN -> u_membrane.g_neuron[11].saturated[4]$_SDFF_PN1_/D
    M2        669.0     816.4  u_membrane.g_neuron[10].saturated[1]$_SDFF_PN1_/QN -> spk_data[10]$_DFF_P_/D
    STAGE BALANCE FAIL: stages M2 more than 178.0 ps shorter than the slowest

``make`` stopped there with exit status 2, so the floorplan check, the last script, did not run inside it.
It was run by hand afterwards in the same clone on the same build, and passed every item.

A stage's delay is the period minus the worst setup slack at its end registers, so it contains the clock skew of its worst path.
The worst M1 path starts at a lane 11 register clocked at 341.3 ps at SS, behind the lane's clock gate, and ends at a membrane register clocked at 265.9 ps, so 75.4 ps of M1's 854.8 ps is skew.
The worst M2 path carries 34.4 ps (320.5 ps at ``saturated[1]``, 286.1 ps at ``spk_data[10]``), and its data path is 588.5 ps.
Against run 13, M1 fell by 27.5 ps and M2 by 56.7 ps, and the spread went from 156.6 to 185.8 ps.
Only lane 14's clock gate had been fed higher in the tree, because the tree stage taps a gate only when its registers are more than 25 ps late on average at SS.

Trial 14a ran run 14's stitched placement through ``cts``, ``restitch`` and ``cts_repair`` with that limit at 10 ps, and the stage-balance script was run on both databases at that stage (placement estimates):

.. list-table::
   :header-rows: 1

   * - Figure after ``cts_repair``
     - Run 14
     - Trial 14a
   * - clock gates fed higher in the tree
     - 3 (lane 14 and the two settings gates)
     - 8 (lanes 2, 4, 5, 7, 8 and 14, and the settings gates)
   * - port taps
     - 15
     - 1
   * - P, A, M1, M2 (ps)
     - 774.5, 704.3, 807.2, 687.3
     - 774.2, 703.6, 822.0, 686.1
   * - stage spread
     - 119.9 ps
     - 135.9 ps
   * - clk skew at FF
     - 122.4 ps
     - 110.5 ps
   * - setup at SS, hold at FF
     - +0.7 ps, +6.3 ps
     - +2.8 ps, +14.8 ps
   * - cells, area
     - 61,606, 7,911 um2
     - 61,238, 7,883 um2

The stage figures of this table were first written into each other's columns, and the limit of 10 ps was adopted after release 1.0 on that reading.
Run 15 and trial 15a below found the mistake, and the table now gives them as they were measured: at 10 ps M1 is 14.8 ps longer at this stage.
Trial 14a also showed a fault in the tree stage's report: where a gate's tap left its old leaf buffer with nothing to drive, the buffer and its net were removed before the net's name was printed, and the report printed freed memory.
The name is now read first.

Release 1.0 was made from run 14 (``runs/release_1_0.rst``).

After release 1.0
-----------------

Run 15 was started as the next closing run, from a fresh clone of ``23d40c8``, with clock gates tapped from 10 ps of lateness.
Its tree stage tapped the same eight gates as trial 14a and read the same setup, hold and cell count after ``cts_repair``.
The stage-balance script on that database read P 774.2, A 703.6, M1 822.0 and M2 686.1 ps (spread 135.9 ps), the figures that the trial 14a table had given for run 14.
Trial 15a ran the same placement through the same stages with the limit back at 25 ps, and read M1 807.2 ps and a spread of 119.9 ps, with run 14's 15 port taps, +0.7 ps of setup and 61,606 cells.
The two databases reproduce the two columns of the trial 14a table exactly, with its stage rows exchanged, so the extra gate taps made M1 14.8 ps longer.
The limit went back to 25 ps (``295b7a1``), and run 15 was stopped in its detailed route.

Run 16 started from a fresh clone of ``295b7a1``, which builds run 14's database again up to the first route, with a new first step in the ECO (``3865746``).
Its first route reads as run 14's did, P 807.6, A 713.0, M1 849.0 and M2 669.5 ps (spread 179.5 ps).
The worst M1 path on that route, at SS::

    Fanout    Cap   Slew  Delay   Time   Description
         2   15.6   72.7   40.6   40.6 ^ clk (in)
         2    8.1   21.8   45.1   85.7 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
         1    1.4   25.6   32.7  214.1 ^ g_lane[11].u_lane.u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
                    18.1    1.6  340.0 ^ g_lane[11].u_lane.sum[8]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                1055.4   data arrival time
         2   15.1   70.3   27.3  916.3 ^ clk (in)
         1    4.7   16.9   37.0  953.3 ^ delaybuf_5_clk/Y (BUFx12_ASAP7_75t_L)
                    14.9    0.4 1155.7 ^ u_membrane.g_neuron[11].saturated[2]$_SDFF_PN1_/CLK (SDFHx1_ASAP7_75t_L)
                            0.0 1128.7   clock reconvergence pessimism
                                  40.0   slack (MET)

The launch runs through the lane's clock gate on the tree that the builder makes for the gates and macros, and the capture through the separate tree of the free-running registers.
The two share only the ``clk`` port, so no reconvergence credit comes back.
Of the 73.3 ps between launch (340.0 ps, late derate) and capture (266.7 ps, early derate), about 30 ps is the 5% derate on two unshared paths of some 300 ps, and about 43 ps is the nominal difference.
The gated lane registers lie some 20 ps after the ``clk`` mean of 304.5 ps, and the membrane's ``saturated`` registers up to 20 ps before it.

The ECO step puts the ``saturated`` registers of each leaf whose mean arrival lies more than 10 ps before the ``clk`` mean behind a ``BUFx4`` of their own, on the routed parasitics and ahead of the hold repairs.
As first written it compared the late arrival with the mean, which sign-off takes midway between early and late, and in run 16 it moved nothing (``eco: 0 stage-boundary clock buffers``).
Run 16 was stopped there, since the rest of it would only have built run 14 again.
With the midway arrival (``cae076d``) the step moves 150 registers on 33 leaves, from 10.0 to 20.3 ps early to 4.3 to 16.2 ps late.
Trial 16a applied it to run 16's first route and ran the stage-balance script on the result, with the 33 new clock nets unrouted and before any hold repair:

.. list-table::
   :header-rows: 1

   * - Figure at SS, first route
     - Run 16 (as run 14)
     - Trial 16a
   * - P, A, M1, M2 (ps)
     - 807.6, 713.0, 849.0, 669.5
     - 807.6, 713.0, 825.2, 669.5
   * - stage spread
     - 179.5 ps (fails, limit 178)
     - 155.7 ps
   * - hold at FF at the 256 ``saturated`` D inputs: worst, median, under 25 ps
     - +17.4 ps, +52.8 ps, 4
     - +17.4 ps, +42.8 ps, 4
   * - worst hold at FF, worst setup at SS (whole block)
     - +9.6 ps, -5.2 ps
     - -3.7 ps, -5.2 ps

M2 does not change, because its worst path starts at a ``saturated`` register that the step leaves where it is (neuron 10, 320.1 ps at SS).
The step leaves the same four ``saturated`` inputs under the ECO's 25 ps hold margin as before, so few new hold buffers should land on M1 paths.
The worst hold of the block falls to -3.7 ps at FF, at the scan input of a moved register (``u_membrane.g_neuron[3].saturated[6]``, SI).
The ECO, run with the step on the same route up to its shift-mode hold repair, found 183 endpoints under that repair's 15 ps margin, added 198 buffers and left +15.0 ps at FF.
Run 14 moved its spread by 6.3 ps from the first route to sign-off, so trial 16a shows the size of the gain and not the final figure.
No complete run has been made with the step.
The first detailed route of run 16 took 1 h 54 min on the day, where earlier runs took about 45 minutes, so a closing run would have taken more than five hours.

The closing run (run 17)
------------------------

Run 17 was one uninterrupted ``make signoff THREADS=12`` from a fresh clone of commit ``a5989df`` with an empty build folder, from 14:49 to 20:35 (20,761 s), with the ECO's stage-boundary step of ``cae076d``.
Its first route was run 16's again: ``cmp`` found the two ``6_2_route.odb`` files (101,417,365 bytes each) identical.
The ECO then moved the same 150 ``saturated`` registers on 33 leaves as trial 16a::

    eco: 6 saturated registers on clknet_leaf_180_clk_regs at -19.9 ps from the clk mean (304.5 ps), now +5.3 ps behind 1 buffers
    eco: 33 stage-boundary clock buffers
    eco: 71 scan enable nets split under 316 buffers
    eco: 14428 nets changed

Its shift-mode repair added 198 buffers at 183 endpoints and its functional repair 6,995 at 7,324, and its second route left -5.7 ps of setup at SS and +11.4 ps of hold at FF.
The Vt-swap stage took 42 cells to SLVT (10 drivers and 32 cells on setup paths) and read +18.2 ps.
The sign-off (``--record``) ended::

    PASS  slack        36 of 36 items passed, 567 s
    PASS  rtl          6 of 6 items passed, 1169 s
    PASS  clocks       16 of 16 items passed, 1220 s
    PASS  routing      6 of 6 items passed, 1739 s
    SIGNOFF PASS sce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every project script passed after it, the stage balance among them::

    stage  delay_ps    any_ps  worst path from the stage before
    P         813.8     813.8  g_lane[0].u_lane.field[1][0]$_SDFFCE_PP0P_/QN -> g_lane[0].u_lane.partial[61]$_DFF_P_/D
    A         713.6     713.6  g_lane[14].u_lane.partial[42]$_DFF_P_/QN -> g_lane[14].u_lane.sum[10]$_DFF_P_/D
    M1        830.1     830.1  g_lane[11].u_lane.sum[8]$_DFF_P_/QN -> u_membrane.g_neuron[11].saturated[2]$_SDFF_PN1_/D
    M2        670.2     815.3  u_membrane.g_neuron[10].saturated[1]$_SDFF_PN1_/QN -> spk_data[10]$_DFF_P_/D
    STAGE BALANCE PASS: stages within 159.8 ps of each other, latency 4 cycles

``make signoff`` ended with exit status 0, so this is the first closing run of the full design in which the sign-off and every script of ours passed.
M1 fell from 854.8 to 830.1 ps against run 14, and M2 stayed at 670.2 ps, because its worst path starts at a ``saturated`` register that the step does not move.
The spread went from 185.8 to 159.8 ps, 18.2 ps inside the limit of 178 ps.
The stage-balance row was taken out of ``signoff/pending`` before the run (``a5989df``), and nothing stands there now.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 14 (release 1.0)
     - Run 17
   * - ``make signoff``
     - SIGNOFF PASS, 28 passed; stage balance failed, exit status 2
     - SIGNOFF PASS, 28 passed; every script passed, exit status 0
   * - P, A, M1, M2 at SS (ps)
     - 808.3, 715.9, 854.8, 669.0
     - 813.8, 713.6, 830.1, 670.2
   * - stage spread
     - 185.8 ps (fails, limit 178)
     - 159.8 ps
   * - setup at SS, TT, FF (ps)
     - +19.4, +120.2, +156.6
     - +18.2, +119.6, +156.4
   * - hold at FF, TT, SS (ps)
     - +14.0, +20.8, +23.2
     - +11.4, +20.6, +22.9
   * - clock latency and skew at SS
     - 305 and 83 ps
     - 305 and 85 ps
   * - ``clk`` port registers from the mean arrival at SS
     - 19.9 ps
     - 21.3 ps (limit 44.45)
   * - worst clock-pin slew at TT
     - 33.0 ps
     - 33.9 ps
   * - hold buffers (``cts_repair``, global route, shift-mode stage, ECO)
     - 12,001 (4,791, not counted, 258, 6,952)
     - 12,296 (4,791, 54, 258, 7,193)
   * - SLVT share of the cells
     - 0.11% (78 cells)
     - 0.11%
   * - cells, cell area
     - 69,430, 8,507 um2
     - 69,548, 8,518 um2
   * - power, IR drop VDD and VSS
     - 105.4 mW, 1.05% and 1.57%
     - 105.4 mW, 1.05% and 1.57%
   * - time of ``make signoff``
     - 9,899 s
     - 20,761 s

The 33 new clock buffers and the ECO's 241 more hold buffers cost 118 cells and 11 um2, and setup and hold each gave up 1 to 3 ps.
The run took twice as long as run 14 with the same stages. Its first detailed route alone took 1 h 44 min, against about 45 minutes in the runs before release 1.0.

Next work
---------

- Stage balance passes in run 17 with 18.2 ps to spare. M2 is now the shortest stage by 159.8 ps, and its worst path starts at a ``saturated`` register that the ECO's step leaves in place, so the spread will follow M1 and that register.
- The gated and free-running registers of ``clk`` hang on separate trees that meet only at the port, so every path between them carries the full 5% derate on both sides. A common trunk for both trees would give reconvergence credit on the shared part, for M1 and for every other path between a lane and the membrane.
- Hold buffers: the ECO padded 7,324 endpoints to 25 ps at FF on placement estimates. Its repair now reads the routed parasitics of the nets it does not change, with a 20 ps margin, and the Vt swap takes setup paths under 20 ps; trial 18b, continued from run 17's first route, signed off with 8,427 hold buffers instead of 12,296, setup +22.3 ps and hold +15.5 ps (``runs/hold_census.rst``). A closing run of that flow from a fresh clone has not been made.
- Not examined: why the resizer's ``RSZ-0032`` line reported 564 hold buffers in trial 18's ECO while the database gained 3,126.
- Not examined: why our tree stage found no ``clk`` arrival at ``u_core_reset_sync.stage1`` in trial 12b, and why the detailed router found no access point for an untouched SE pin in the incremental routes of the clock-pin stage.
