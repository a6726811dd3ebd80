Release 1.3
===========

Release 1.3 of ``sce`` mends two faults of the weight memory's write path and was laid out again in full.
It was built as run 30, ``make signoff THREADS=12`` from a fresh clone of commit ``70a8bb3`` with an empty build folder, on 2026-12-24.
Its RTL is that of commit ``4e5e4c0``, and its testbench, constraints and flow are those of ``70a8bb3``.
Tag ``v1.3`` marks the commit that adds this record and the other records of the run, and later commits up to it change only documents, records and the pending list.
The sign-off passes, every project script passes, ``signoff lock`` passes in the project's folder, and nothing stands in ``signoff/pending``.

What changed since release 1.2
------------------------------

RTL (commit ``4e5e4c0``):

- A weight load accepted at edge 2 of a core reset was read but never written, because the reset cleared its read-modify-write at edge 3. ``wload_ready`` is now the ready register gated by the core reset synchronizer's output, so it falls right after edge 1. The last load accepted is the one at edge 1, and its write lands at edge 3.
- After a scan shift the registers that drive the SRAM inputs hold chain data, and the first edge after ``scan_en`` fell could write up to two weight rows. The flop ``after_shift`` is set in every shift and cleared when the core reset acts, and the SRAM wrappers hold every macro's chip enable low while it or ``scan_en`` is high.

Scan (commit ``af1cbb9``): ``after_shift`` must hold a 1 after any shift, which no chain position gives, so its ``SI`` is on ``scan_en`` and the stitch leaves it off the chains. In run 30 the chains hold 7,617 flops (chain 0 has 953, chains 1 to 7 have 952 each), and with ``after_shift`` the block has 7,618.

Tests (commits ``ca52101`` and ``2d435a1``): the ``core_reset`` run offers a load at every edge from -2 to 3 of a core reset and runs four scan shifts with a load in flight, each checked through the spike word of a one-tile timestep. The scan shift simulation on the final netlist now also shifts in a pattern that leaves a weight write pending, applies both resets and reads the word. Each of these failed on release 1.2 (the commit messages give the lines) and passes on this release.

Latency check (commit ``0f023f1``): the stage-balance script counted the rows of its own stage table as the latency, so it could not fail. It now traces the register stages from each ``spk_data`` bit back to the lanes' field registers, and ``make stage-balance-test`` shows it reading one more cycle for each register added on that path and failing at nine.

Tree stage (commit ``6082836``): run 28, the first closing run of this release, stopped in the tree stage::

    tag: 14742 ss ^max unclocked crpr_pin null segment_start
    ERROR: no propagated clock arrival at g_lane[13].u_lane.sum[11]$_DFF_P_/CLK

A debug session on run 28's stitched database showed that the pin sat on ``port_clock3``, a port tap's net with eight sinks and no driver.
Each port tap listed the registers below its feeds as it was created, before later taps took their sinks, and the arrivals of those lists were measured before any tap was fed.
One list held the sinks of a later tap, whose net gets its driver only in the trials.
The lists are now collected once every tap holds its sinks.
Run 28's trunk choice (no chain buffer kept) and tap set differ from run 26's, which is why the fault showed only now; whether tree trial 12b stopped for the same reason was not examined.

ECO (commit ``70a8bb3``): run 29 failed sign-off on one net, as described under Runs. The ECO now splits a data net with more than 64 input pins whose worst pin reads over 240 ps at either corner into compact groups of at most 24 pins, each under a ``BUFx6f`` at its centre, ahead of its ``repair_design``, and its later rounds split nets of more than 24 pins that are over 320 ps the same way.

Documents (commits ``ca2ff94``, ``ff7088a``, ``81c4e06``, ``097b202``): the interface specification, the integration notes and the specification state the repaired reset and scan behaviour, the release edges, arming after a reset, a stopped ``ring_clk``, the port timing of the spike words and the settings transfer bounds.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Time
     - Result
   * - 28
     - ``make signoff THREADS=12`` in a fresh clone of ``af1cbb9``
     - 2026-12-23, 21:14 to 21:28
     - stopped in the tree stage (above)
   * - 29
     - ``make signoff THREADS=12`` in a fresh clone of ``6082836``
     - 2026-12-23, 22:00 to 02:32, 4 h 32 min
     - ``SIGNOFF FAIL sce (not signed off): 26 passed; failed: electrical``; every project script passed
   * - 30
     - ``make signoff THREADS=12`` in a fresh clone of ``70a8bb3``
     - 2026-12-24, 03:11 to 07:10, 3 h 59 min
     - ``SIGNOFF FAIL sce (not signed off): 26 passed; failed: electrical``, on the stale pending row alone; stopped during the project's scripts
   * - 30, sign-off again
     - ``make signoff THREADS=12`` in the same clone and build folder at ``3e42a44``, which removes the row
     - 07:10 to 07:32
     - ``SIGNOFF PASS sce: 27 passed``, then every project script passed; exit status 0
   * - release sign-off
     - ``signoff run signoff/sce.toml --release --out build/signoff_release``
     - 07:26 to 07:41, 882 s
     - ``SIGNOFF PASS sce: 28 passed``; exit status 0
   * - 30, documents only
     - ``make signoff THREADS=12`` in the same clone and build folder at ``07c259e``, which changes documents only
     - 09:52 to 10:17
     - ``SIGNOFF PASS sce: 27 passed`` with the same figures, nothing rebuilt, ``runs/signoff.csv`` unchanged; every project script passed; exit status 0
   * - lock, in the project's folder
     - ``signoff lock``
     - after the release sign-off
     - ``LOCK PASS``: 0 of 79 locked files missing or changed, 0 pending rows off the locked list

Run 29's ECO needed three rounds and ended with::

    eco: round 1: functional hold at FF 10.6 ps, 13 data pins over 320 ps at SS (worst 326.6 ps)
    eco: 38 data pins still over 320 ps at SS after 3 rounds, left to the Vt swap and sign-off

Sign-off then failed at FF::

    FAIL  electrical   11 of 13 items passed, 275 s
            fail slew/func/FF: 37 pins over; worst _086270_/B 0.3311 ns (at most 0.32), _086271_/A2 0.3309 ns (at most 0.32)

Both pins hang on ``net5105``, which a ``BUFx24`` drives to 144 loads in the weight memory's row merge.
It read 264.5 ps after the first route and 332.7 ps at FF after the third ECO route, once the setup repair had upsized its loads.
The log's "at SS" was wrong: the ECO reads each pin's worst slew over both corners, so its rounds did see these pins, but ``repair_design`` works on wire estimates, had no larger driver to offer, and left the net over the limit three times.
We confirmed this on copies of run 29's databases, where ``report_check_types -max_slew`` gave the same 38 pins at FF and none at SS.

Run 30 reproduced run 29 up to the first route (the route databases are identical byte for byte), and its ECO then split ``net5105``::

    eco: data net net5105 read 264.5 ps on 144 pins, now 6 groups
    eco: round 1: functional hold at FF 9.6 ps, 13 data pins over 320 ps (worst 333.8 ps)
    eco: round 2: functional hold at FF 9.7 ps, 0 data pins over 320 ps (worst 286.2 ps)
    eco: done after 2 rounds

The 13 pins of round 1 included the long output net of a ``core_reset`` clone (an ``SDFHx1``), and the second round's ``repair_design`` buffered nine nets.
The first sign-off passed every item of ``electrical`` and failed the check only on the row that still stood in ``signoff/pending``::

    FAIL  electrical   13 of 14 items passed, 360 s
            fail pending/*: nothing fails under the pending row sce:electrical: remove the row

We stopped that ``make signoff`` during the project's scripts, removed the row (``3e42a44``), and ran ``make signoff`` again in the same clone and build folder.
Every stage's inputs were unchanged in content, so nothing was rebuilt: the second run read the views back, ran the sign-off and then the project's scripts.
The thread count was 12 for every stage.
The clone lies outside the project's folder, so both sign-off runs list ``lock`` as not applicable ("there is no ../shared/lock"), and ``signoff lock`` was run in the project's folder instead.
The sign-off inside the second ``make signoff`` ran with ``--record`` and wrote its figures to ``runs/signoff.csv``, which the release sign-off compared in its ``record`` check and which is committed with this record.
It ended::

    PASS  routing      6 of 6 items passed, 761 s
    PASS  goals        2 of 2 items passed, 0 s
    figures: bench_timestep_cycles=3294 synth_cells=55974 die_area_um2=35027 core_area_um2=33437 cell_area_um2=8076.6 wire_length_um=4.7546e+05 power_mw=105.05 period_ns=0.889 setup_slack_ns=0.028096 hold_slack_ns=0.009693 timed_endpoints=32855 exceptions=10 excepted_endpoints=110 max_delays_ns=0.889
    SIGNOFF PASS sce: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The release sign-off, run in the same clone beside the project's scripts, ended::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS sce: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The project's scripts inside the second ``make signoff`` printed::

    RESET XSIM PASS: 1140 cycles after release without unknown control outputs, spike word 0000/0673
    SCAN CHAINS PASS: 8 chains of 952 to 953 flops, 7618 flops, off the chains with SI on scan_en: after_shift$_DFF_P_
    SHIFT SIM PASS: 8 chains, at least 256 bits each came out after exactly the chain length, weights kept through a shift that left a write pending
    CHECK FANOUT PASS: 7618 register outputs, at most 24 loads, limit 24
    CHECK VT PASS: SLVT 0.11% of 63495 cells, limit 32%
    STAGE BALANCE PASS: stages within 87.3 ps of each other, latency 4 cycles
    check_floorplan: 18 checks, 0 failed

Figures
-------

Figures of run 30 come from its sign-off report and the make log; the power and IR figures are estimates, because the fakeram views are typical only.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 26)
     - Run 29
     - Release 1.3 (run 30)
   * - sign-off
     - SIGNOFF PASS, 27 passed
     - SIGNOFF FAIL, 26 passed, ``electrical`` failed
     - SIGNOFF PASS, 27 passed
   * - worst data slew
     - n/a
     - 331.1 ps at FF (limit 320)
     - 286.2 ps at SS
   * - setup at SS / TT / FF
     - +23.0 / +119.7 / +164.6 ps
     - +25.3 / +93.2 / +119.2 ps
     - +28.1 / +136.7 / +195.6 ps
   * - hold at FF / TT / SS, both modes
     - +6.1 / +10.5 / +14.7 ps
     - +10.3 / +16.9 / +25.7 ps
     - +9.7 / +16.6 / +24.6 ps
   * - ``clk`` latency / skew at SS
     - 303.5 / 78.8 ps
     - 305.5 / 79.5 ps
     - 306.5 / 78.5 ps
   * - ``clk`` port registers from the mean at SS (limit 44.45 ps)
     - 32.6 ps
     - 29.9 ps
     - 30.2 ps (291 registers)
   * - worst clock-pin slew at TT (limit 60 ps)
     - n/a
     - 35.1 ps
     - 36.1 ps
   * - clock network power
     - 6.49 mW
     - 6.45 mW
     - 6.45 mW
   * - stage spread (limit 178 ps)
     - 152.8 ps
     - 89.4 ps
     - 87.3 ps (P 768.5, A 723.5, M1 711.6, M2 681.2 ps)
   * - latency from the last pick
     - 4 cycles (table rows, not measured)
     - 4 cycles, traced on the database
     - 4 cycles, traced on the database
   * - cells / cell area
     - 62,344 / 7,994 um2
     - 63,489 / 8,076 um2
     - 63,495 / 8,077 um2
   * - hold cells (census)
     - 4,972
     - not counted
     - 5,752 (436.7 um2)
   * - wire length
     - 481,050 um
     - 475,333 um
     - 475,459 um
   * - power / IR drop VDD, VSS
     - 105.1 mW / 1.05%, 1.57%
     - 105.1 mW / 1.05%, 1.68%
     - 105.1 mW / 1.05%, 1.68%
   * - throughput, ``workload``
     - 3,294 cycles
     - 3,294 cycles
     - 3,294 cycles
   * - time of ``make signoff`` (to the first sign-off's verdict)
     - 3 h 05 min
     - 4 h 32 min
     - 3 h 59 min

The hold census (``scripts/hold_census.tcl`` on run 30's final database) counts 5,752 hold cells in 63,495 standard cells, 780 more than release 1.2.
Run 30's tree and first route are those of run 29, whose trunk and taps differ from run 26's, and 891 of the cells come from the ECO's functional repair on logic inputs; the census was not run on run 29, so how the two rounds of this ECO compare with its three is not known.

Hand-off views
--------------

``make views`` wrote the views into ``build/sce/views`` in run 30, and ``scripts/check_views.tcl`` read them back (``CHECK VIEWS PASS: 26 ports agree in direction and width in the LEF, the netlist and the SS and FF Liberty``).
Each Liberty model was written in a session with only its own corner loaded, from the functional constraints without their driving cells.
The GDS and the SPEF carry the fixed date 1 January 1970, 00:00:00 UTC, as in release 1.2.
A rebuild of release 1.3 has not been made to confirm the checksums.
The first 16 hex digits of each file's SHA-256 identify the release's files:

.. list-table::
   :header-rows: 1

   * - File
     - Size (bytes)
     - SHA-256 (first 16 digits)
   * - ``sce.gds``
     - 112,437,296
     - ``66aa9c99063b4cb5``
   * - ``sce.lef``
     - 36,039
     - ``56c913946a9f32fd``
   * - ``sce_ss.lib``
     - 144,174
     - ``41fceaacd9303b6f``
   * - ``sce_ff.lib``
     - 143,688
     - ``ace70d1857a6b63e``
   * - ``sce.v``
     - 7,839,053
     - ``dc392f82fce72667``
   * - ``sce.spef``
     - 112,108,503
     - ``76a4d7b68bab084b``
   * - ``sce.sdc``
     - 74,090
     - ``1c2f2224eb6aaa79``

The LEF is byte for byte that of releases 1.1 and 1.2: the outline, pins, obstructions and straps did not change.
The views are not committed, since they are built from the release commit.
``make interface-timing VIEWS_RUN='run 30'`` wrote the interface timing tables from these views.

What stays open
---------------

- Three mutants survive the testbench (27 of 30), as before.
- The hold census of 5,752 cells stays above release 1.2's recovery goal of 3,000, as release 1.2's 4,972 did.
- Whether tree trial 12b stopped for the same reason as run 28 was not examined.
