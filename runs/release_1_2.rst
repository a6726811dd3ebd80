Release 1.2
===========

Release 1.2 of ``sce`` was built from commit ``268c8c2``, with the RTL of commit ``833acdb``, the same RTL as releases 1.0 and 1.1.
Tag ``v1.2`` marks the commit that adds this record and the other records of the run; its RTL, constraints and flow are those of ``268c8c2``.
It was built as run 26, from a fresh clone of ``268c8c2`` with an empty build folder, on 2026-12-23.
The same clone and build folder then ran the release sign-off.
The sign-off passes, every project script passes, ``signoff lock`` passes in the project's folder, and nothing stands in ``signoff/pending``.
The testbench and its cases are the locked ones, unchanged.

Runs
----

.. list-table::
   :header-rows: 1

   * - Step
     - Command
     - Time
     - Result
   * - closing run (run 26)
     - ``make signoff THREADS=12``
     - 00:26 to 03:31, 3 h 05 min
     - ``SIGNOFF PASS sce: 27 passed``, then every project script passed; exit status 0
   * - release sign-off
     - ``signoff run signoff/sce.toml --release --out build/signoff_release``
     - 03:34 to 03:44, 577 s
     - ``SIGNOFF PASS sce: 28 passed``
   * - lock, in the project's folder
     - ``signoff lock``
     - after the release sign-off
     - ``LOCK PASS``: 0 of 80 locked files missing or changed, 0 pending rows off the locked list

The thread count was 12 for every stage.
The clone lies outside the project's folder, so both sign-off runs list ``lock`` as not applicable ("there is no ../shared/lock"), and ``signoff lock`` was run in the project's folder instead.
The sign-off inside ``make signoff`` ran with ``--record`` and wrote its figures to ``runs/signoff.csv``, which the release sign-off then compared in its ``record`` check and which is committed with this record.
The release sign-off ended::

    PASS  routing      6 of 6 items passed, 575 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_timestep_cycles=3294 synth_cells=55597 die_area_um2=35027 core_area_um2=33437 cell_area_um2=7993.6 wire_length_um=4.8105e+05 power_mw=105.09 period_ns=0.889 setup_slack_ns=0.023023 hold_slack_ns=0.006131 timed_endpoints=32882 exceptions=10 excepted_endpoints=110 max_delays_ns=0.889
    SIGNOFF PASS sce: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The project's scripts inside ``make signoff`` printed::

    RESET XSIM PASS: 1140 cycles after release without unknown control outputs, spike word 0000/0673
    SCAN CHAINS PASS: 8 chains of 953 to 953 flops, 7624 flops
    SHIFT SIM PASS: 8 chains, at least 256 bits each came out after exactly the chain length
    CHECK FANOUT PASS: 7624 register outputs, at most 24 loads, limit 24
    CHECK VT PASS: SLVT 0.13% of 62344 cells, limit 32%
    STAGE BALANCE PASS: stages within 152.8 ps of each other, latency 4 cycles
    check_floorplan: 18 checks, 0 failed

What changed since release 1.1
------------------------------

The RTL and the constraints are unchanged.
The flow changed in the ``clk`` tree, the hold margins and the ECO; the recovery record (``runs/recovery_1_2.rst``) lists each change with its commit and the run that first carried it, the trials that were not adopted, and the goals.
In short: one ``clk`` tree with a shared trunk and port taps judged by their load; hold margins from each stage's measured movement (tree 13 ps, global route and shift-hold 12 ps, ECO 20 ps functional and 13 ps for shift mode and scan inputs); an ECO that repairs on the routed parasitics, routes every net again from the guides in a session of its own and repeats while functional hold at FF is below zero or a data pin is over 320 ps of slew at SS; stage taps that put every leaf of the membrane's ``saturated`` registers 15 ps or more after the ``clk`` mean; and fixed dates in the GDS and SPEF.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 17)
     - Release 1.2 (run 26)
   * - ``make signoff``
     - SIGNOFF PASS, 28 passed; every script passed
     - SIGNOFF PASS, 27 passed (``lock`` not applicable in the clone); every script passed
   * - ``--release``
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 28 passed (``lock`` as above)
   * - stage spread (limit 178 ps)
     - 159.8 ps
     - 152.8 ps
   * - setup at SS / hold at FF
     - +18.2 / +11.4 ps
     - +23.0 / +6.1 ps
   * - clock latency / skew at SS
     - 305 / 85 ps
     - 303.5 / 78.8 ps
   * - clock network power
     - 6.35 mW
     - 6.49 mW
   * - cells / cell area
     - 69,548 / 8,518 um2
     - 62,344 / 7,994 um2
   * - hold cells (census)
     - 12,297
     - 4,972
   * - wire length
     - 488,240 um
     - 481,050 um
   * - power / IR drop VDD, VSS
     - 105.4 mW / 1.05%, 1.57%
     - 105.1 mW / 1.05%, 1.57%
   * - time of ``make signoff``
     - 20,761 s
     - 3 h 05 min

Hand-off views
--------------

``make views`` wrote the views into ``build/sce/views`` in run 26, and ``scripts/check_views.tcl`` read them back (``CHECK VIEWS PASS: 26 ports agree in direction and width in the LEF, the netlist and the SS and FF Liberty``).
Each Liberty model was written in a session with only its own corner loaded, from the functional constraints without their driving cells.
The GDS and the SPEF carry the fixed date 1 January 1970, 00:00:00 UTC (no ``SOURCE_DATE_EPOCH`` was set), so a rebuild of ``268c8c2`` with no ``SOURCE_DATE_EPOCH``, in ``build/sce`` at 12 threads, can be compared with the checksums below directly; the SDC's checksum holds only at that thread count and folder (``doc/flow.rst``, Hand-off views).
A rebuild of release 1.2 has not been made to confirm this.
The first 16 hex digits of each file's SHA-256 identify the release's files:

.. list-table::
   :header-rows: 1

   * - File
     - Size (bytes)
     - SHA-256 (first 16 digits)
   * - ``sce.gds``
     - 113,098,456
     - ``7a234b8403bd1e57``
   * - ``sce.lef``
     - 36,039
     - ``56c913946a9f32fd``
   * - ``sce_ss.lib``
     - 144,150
     - ``102051538943ddbd``
   * - ``sce_ff.lib``
     - 143,675
     - ``831ad3da1b82608b``
   * - ``sce.v``
     - 7,774,246
     - ``dc7856c5f6bd0faf``
   * - ``sce.spef``
     - 112,941,882
     - ``2393f834a53d9a55``
   * - ``sce.sdc``
     - 74,531
     - ``82ebcfadeb859abf``

The LEF is byte for byte that of release 1.1: the outline, pins, obstructions and straps did not change.
The views are not committed, since they are built from the release commit.
The interface timing tables (``doc/interface_timing.rst``) were written from these views with ``scripts/port_timing.tcl`` and ``scripts/interface_timing.py``, run directly in the release clone as ``make interface-timing VIEWS_RUN='run 26'`` runs them, so that make could not start any stage again.

What stays open
---------------

Nothing is open against the sign-off or the specification's targets.
Three of the release's own recovery goals are missed and recorded in the recovery record with their attempts and causes: hold cells (4,972 against 3,000), ``clk`` skew at SS (78.8 ps against 50 ps) and clock network power (6.49 mW against 6.35 mW).
The points below are weaknesses that we know of:

- Hold at FF ends at +6.1 ps. The ECO's second round, which repaired slew on seven nets, runs a hold repair only when hold is already below zero, and its buffers took the estimate from +9.4 to +4.9 ps before the route.
- The timing models give ``scan_in[0]`` a hold margin of -29.7 ps at SS against the ``ring_clk`` mean arrival. Launched at the ``clk`` mean, as in shift mode, that becomes about +102.8 ps at SS and +44.0 ps at FF, derived from the models' tables of run 26 and not timed flat (integration notes, Interface timing).
- Three mutants survive the port testbench (27 of 30 caught, ``doc/verification.rst``).
- The flow's Tcl comments at ``268c8c2`` give the lanes' routed lateness as 17 to 50 ps after the ``clk`` mean; the figure is 8 to 41 ps after the free-running registers (run 23's branch table). The comment is corrected after the release, with no change to the flow.
- The causes of a missing ``clk`` arrival in tree trial 12b and of DRT-1231 in incremental routes were not examined.
