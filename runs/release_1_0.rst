Release 1.0
===========

Release 1.0 of ``sce`` is commit ``cf07fc4`` (tag ``v1.0``), with the RTL of commit ``833acdb``.
It was built as run 14, from a fresh clone of that commit with an empty build folder, on 2026-12-21.
The same clone and build folder then ran the release sign-off.
The sign-off command passes at the release bars, and one target of the specification is missed (stage balance, below).

Runs
----

.. list-table::
   :header-rows: 1

   * - Step
     - Command
     - Time
     - Result
   * - closing run (run 14)
     - ``make signoff THREADS=12``
     - 05:58 to 08:43, 9,899 s
     - ``SIGNOFF PASS sce: 28 passed``; then the stage-balance script failed and ``make`` ended with exit status 2
   * - floorplan check
     - ``FLOORPLAN_DB=build/sce/2_floorplan.odb PLACED_DB=build/sce/4_place.odb openroad -no_init -exit scripts/check_floorplan.tcl``
     - about 1 min
     - every item passed (run by hand, since ``make`` had stopped before it)
   * - release sign-off
     - ``signoff run signoff/sce.toml --release --out build/signoff_release``
     - 08:52 to 09:07, 871 s
     - ``SIGNOFF PASS sce: 29 passed``

The thread count was 12 for every stage.
The sign-off inside ``make signoff`` ran with ``--record``, so the release sign-off found the recorded figures in ``runs/signoff.csv`` and checked them with its ``record`` check.
The release sign-off ended::

    PASS  slack        36 of 36 items passed, 398 s
    PASS  rtl          6 of 6 items passed, 574 s
    PASS  clocks       16 of 16 items passed, 642 s
    PASS  routing      6 of 6 items passed, 859 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_timestep_cycles=3294 synth_cells=55597 die_area_um2=35027 core_area_um2=33437 cell_area_um2=8507 wire_length_um=4.8804e+05 power_mw=105.36 period_ns=0.889 setup_slack_ns=0.019374 hold_slack_ns=0.013984 timed_endpoints=32882 exceptions=10 excepted_endpoints=110 max_delays_ns=0.889
    SIGNOFF PASS sce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures are those of the closing run's sign-off, except the time of the RTL simulation.
The project's scripts inside ``make signoff`` printed::

    RESET XSIM PASS: 1140 cycles after release without unknown control outputs, spike word 0000/0673
    SCAN CHAINS PASS: 8 chains of 953 to 953 flops, 7624 flops
    SHIFT SIM PASS: 8 chains, at least 256 bits each came out after exactly the chain length
    CHECK FANOUT PASS: 7624 register outputs, at most 24 loads, limit 24
    CHECK VT PASS: SLVT 0.11% of 69430 cells, limit 32%
    STAGE BALANCE FAIL: stages M2 more than 178.0 ps shorter than the slowest

What is open
------------

The stage-balance target is missed.
M1 measures 854.8 ps and M2 669.0 ps at SS with the extracted wires, 185.8 ps apart, where the specification allows 178 ps (20% of the period).
M1's worst path carries 75.4 ps of clock skew, from a lane register behind its clock gate to an early membrane register.
The cause is in the closure record.
A tree-stage change made for it after this release (trial 14a) was later found to lengthen M1, and was taken back.
Nothing was listed in ``signoff/pending``.
The miss should have stood there as a row of the project's own, and because it did not, the release sign-off passed without seeing it.

Comparison with the closure run before it
-----------------------------------------

Run 14 is itself the closure run of the block, so it is compared here with run 13, the closing run before it (fresh clone of ``ea443c3``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 13
     - Run 14 (release 1.0)
   * - verdict of ``make signoff``
     - SIGNOFF FAIL, 27 passed, ``clocks`` failed
     - SIGNOFF PASS, 28 passed; stage balance failed
   * - ``--release``
     - not run
     - SIGNOFF PASS, 29 passed
   * - setup at SS / hold at FF
     - +5.3 / +18.2 ps
     - +19.4 / +14.0 ps
   * - worst clock-pin slew at TT
     - 62.1 ps
     - 33.0 ps
   * - ``clk`` port registers from the mean arrival at SS
     - 30.0 ps
     - 19.9 ps
   * - clock latency / skew at SS
     - 305 / 83 ps
     - 305 / 83 ps
   * - cells / cell area
     - 69,509 / 8,508 um2
     - 69,430 / 8,507 um2
   * - power / IR drop VDD, VSS
     - 105.4 mW / 1.06%, 1.75%
     - 105.4 mW / 1.05%, 1.57%
   * - stage spread
     - 156.6 ps (pass)
     - 185.8 ps (fails, limit 178)
   * - time of ``make signoff``
     - 11,221 s
     - 9,899 s

Hand-off views
--------------

``make views`` wrote the views into ``build/sce/views`` in run 14, and ``scripts/check_views.tcl`` read them back (``CHECK VIEWS PASS: 26 ports agree in direction and width in the LEF, the netlist and the SS and FF Liberty``).
The first 16 hex digits of each file's SHA-256 identify the release's files:

.. list-table::
   :header-rows: 1

   * - File
     - Size (bytes)
     - SHA-256 (first 16 digits)
   * - ``sce.gds``
     - 115,064,118
     - ``f42b266427982f05``
   * - ``sce.lef``
     - 36,039
     - ``56c913946a9f32fd``
   * - ``sce_ss.lib``
     - 143,939
     - ``ff85576251eacd24``
   * - ``sce_ff.lib``
     - 143,513
     - ``3f4f7ecf119c5178``
   * - ``sce.v``
     - 8,331,738
     - ``51e7399f05ecfcff``
   * - ``sce.spef``
     - 116,946,664
     - ``1771a5cd66f12a12``
   * - ``sce.sdc``
     - 74,531
     - ``e6e2fea3a42dc828``

The views are not committed, since they are built from the release commit.
Whether another build of the same commit gives the same bytes was not checked.
