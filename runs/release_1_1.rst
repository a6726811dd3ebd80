Release 1.1
===========

Release 1.1 of ``sce`` is commit ``a5989df`` (tag ``v1.1``), with the RTL of commit ``833acdb``, the same RTL as release 1.0.
It was built as run 17, from a fresh clone of that commit with an empty build folder, on 2026-12-21.
The same clone and build folder then ran the release sign-off.
The sign-off passes, every project script passes, and nothing stands in ``signoff/pending``.

Runs
----

.. list-table::
   :header-rows: 1

   * - Step
     - Command
     - Time
     - Result
   * - closing run (run 17)
     - ``make signoff THREADS=12``
     - 14:49 to 20:35, 20,761 s
     - ``SIGNOFF PASS sce: 28 passed``, then every project script passed; exit status 0
   * - release sign-off
     - ``signoff run signoff/sce.toml --release --out build/signoff_release``
     - 20:35 to 21:04, 1,726 s
     - ``SIGNOFF PASS sce: 29 passed``

The thread count was 12 for every stage.
The sign-off inside ``make signoff`` ran with ``--record`` and wrote its figures to ``runs/signoff.csv``, which the release sign-off then compared in its ``record`` check.
The release sign-off ended::

    PASS  slack        36 of 36 items passed, 659 s
    PASS  clocks       16 of 16 items passed, 1197 s
    PASS  rtl          6 of 6 items passed, 1312 s
    PASS  routing      6 of 6 items passed, 1708 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_timestep_cycles=3294 synth_cells=55597 die_area_um2=35027 core_area_um2=33437 cell_area_um2=8517.8 wire_length_um=4.8824e+05 power_mw=105.43 period_ns=0.889 setup_slack_ns=0.018159 hold_slack_ns=0.011444 timed_endpoints=32882 exceptions=10 excepted_endpoints=110 max_delays_ns=0.889
    SIGNOFF PASS sce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's scripts inside ``make signoff`` printed::

    RESET XSIM PASS: 1140 cycles after release without unknown control outputs, spike word 0000/0673
    SCAN CHAINS PASS: 8 chains of 953 to 953 flops, 7624 flops
    SHIFT SIM PASS: 8 chains, at least 256 bits each came out after exactly the chain length
    CHECK FANOUT PASS: 7624 register outputs, at most 24 loads, limit 24
    CHECK VT PASS: SLVT 0.11% of 69548 cells, limit 32%
    STAGE BALANCE PASS: stages within 159.8 ps of each other, latency 4 cycles
    check_floorplan: 18 checks, 0 failed

What changed since release 1.0
------------------------------

Release 1.0 missed the stage-balance target, with M2 185.8 ps shorter than M1 where 178 ps are allowed.
The RTL is unchanged.
The flow's ECO now first puts the membrane's ``saturated`` registers whose leaf the routed tree clocks more than 10 ps before the ``clk`` mean behind clock buffers of their own (``3865746``, ``cae076d``), and the tree stage feeds clock gates higher in the tree from 25 ps of lateness, as for release 1.0 (``295b7a1``).
In run 17 the ECO moved 150 registers on 33 leaves, M1 fell from 854.8 to 830.1 ps, and the spread from 185.8 to 159.8 ps.
The records of both changes are in the closure record (after release 1.0, and the closing run, run 17).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 14)
     - Release 1.1 (run 17)
   * - ``make signoff``
     - SIGNOFF PASS, 28 passed; stage balance failed
     - SIGNOFF PASS, 28 passed; every script passed
   * - ``--release``
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed
   * - stage spread (limit 178 ps)
     - 185.8 ps
     - 159.8 ps
   * - setup at SS / hold at FF
     - +19.4 / +14.0 ps
     - +18.2 / +11.4 ps
   * - clock latency / skew at SS
     - 305 / 83 ps
     - 305 / 85 ps
   * - cells / cell area
     - 69,430 / 8,507 um2
     - 69,548 / 8,518 um2
   * - power / IR drop VDD, VSS
     - 105.4 mW / 1.05%, 1.57%
     - 105.4 mW / 1.05%, 1.57%
   * - time of ``make signoff``
     - 9,899 s
     - 20,761 s

Hand-off views
--------------

``make views`` wrote the views into ``build/sce/views`` in run 17, and ``scripts/check_views.tcl`` read them back (``CHECK VIEWS PASS: 26 ports agree in direction and width in the LEF, the netlist and the SS and FF Liberty``).
Each Liberty model was written in a session with only its own corner loaded.
The first 16 hex digits of each file's SHA-256 identify the release's files:

.. list-table::
   :header-rows: 1

   * - File
     - Size (bytes)
     - SHA-256 (first 16 digits)
   * - ``sce.gds``
     - 115,207,106
     - ``c73d56c9cdc6ef2c``
   * - ``sce.lef``
     - 36,039
     - ``56c913946a9f32fd``
   * - ``sce_ss.lib``
     - 143,921
     - ``3cf203ee9362e9bd``
   * - ``sce_ff.lib``
     - 143,484
     - ``c4ff2ff37d02db8f``
   * - ``sce.v``
     - 8,340,644
     - ``9bcb4330d0a21b1f``
   * - ``sce.spef``
     - 117,222,774
     - ``b89be4f5ef979296``
   * - ``sce.sdc``
     - 74,531
     - ``fcc3bd74c4ef5093``

The views are not committed, since they are built from the release commit.
Whether a whole new build of the same commit gives the same bytes was not checked.

After the release, ``make interface-timing`` in the release clone started to write the views again although nothing had changed, and was stopped before it wrote a file.
The views stage copied the netlist, SPEF and GDS with Tcl's ``file copy``, which keeps the source's date, so make found the views older than the GDS.
The stage now dates the copies at the time they are made (``flow/views.tcl``, after release 1.1).
With that change the views were written again from run 17's database in the same clone, at 12 threads, and all seven files came out byte for byte as listed above, after which a second ``make views`` only read them back.
The interface timing tables of run 17 were written by running ``scripts/port_timing.tcl`` and ``scripts/interface_timing.py`` directly, as the make target does.

What stays open
---------------

Nothing is open against the sign-off or the specification's targets.
The points below are weaknesses that we know of, none of them a miss:

- The timing models give ``scan_in[0]`` a hold margin of -31.3 ps at SS against the ``ring_clk`` mean arrival. Launched at the ``clk`` mean, as in shift mode, that becomes about +98.8 ps at SS and +39.6 ps at FF, derived from the models' tables of run 17 and not timed flat (integration notes, Interface timing).
- Three mutants survive the port testbench (27 of 30 caught, ``doc/verification.rst``).
- 12,296 hold buffers, most from the ECO's 25 ps hold margin at FF (this record first gave 12,242, which left out the 54 of the global-route stage; ``runs/hold_census.rst``).
- The causes of a missing ``clk`` arrival in tree trial 12b and of DRT-1231 in incremental routes were not examined.
