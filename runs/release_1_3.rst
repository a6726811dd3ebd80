Release 1.3
===========

Release 1.3 of ``sce`` mends two faults of the weight memory's write path and was laid out again in full.
It was built as run 29, ``make signoff THREADS=12`` from a fresh clone of commit ``6082836`` with an empty build folder, on 2026-12-23.
It is **not signed off**: sign-off ended SIGNOFF FAIL with 26 checks passed and ``electrical`` failed, while every project script passed. No tag marks it, and release 1.2 (tag ``v1.2``) stays the last signed-off release.
The RTL, testbench, constraints and flow of the run are those of ``6082836``.

What changed since release 1.2
------------------------------

RTL (commit ``4e5e4c0``):

- A weight load accepted at edge 2 of a core reset was read but never written, because the reset cleared its read-modify-write at edge 3. ``wload_ready`` is now the ready register gated by the core reset synchronizer's output, so it falls right after edge 1. The last load accepted is the one at edge 1, and its write lands at edge 3.
- After a scan shift the registers that drive the SRAM inputs hold chain data, and the first edge after ``scan_en`` fell could write up to two weight rows. The flop ``after_shift`` is set in every shift and cleared when the core reset acts, and the SRAM wrappers hold every macro's chip enable low while it or ``scan_en`` is high.

Scan (commit ``af1cbb9``): ``after_shift`` must hold a 1 after any shift, which no chain position gives, so its ``SI`` is on ``scan_en`` and the stitch leaves it off the chains. The chains keep 7,624 flops, 953 in each.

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

Documents (commits ``ca2ff94``, ``ff7088a``, ``81c4e06``): the interface specification, the integration notes and the specification state the repaired reset and scan behaviour, the release edges, arming after a reset, a stopped ``ring_clk``, the port timing of the spike words and the settings transfer bounds.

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
     - 21:14 to 21:28
     - stopped in the tree stage (above)
   * - 29
     - ``make signoff THREADS=12`` in a fresh clone of ``6082836``
     - 22:00 to 02:32, 4 h 32 min
     - ``SIGNOFF FAIL sce (not signed off): 26 passed; failed: electrical``; every project script passed; exit status 2

The ECO needed three rounds in run 29, against two in run 26, and ended with::

    eco: round 1: functional hold at FF 10.6 ps, 13 data pins over 320 ps at SS (worst 326.6 ps)
    eco: 38 data pins still over 320 ps at SS after 3 rounds, left to the Vt swap and sign-off

Sign-off then found no slew miss at SS (worst 299.2 ps) but failed at FF::

    FAIL  electrical   11 of 13 items passed, 275 s
            fail slew/func/FF: 37 pins over; worst _086270_/B 0.3311 ns (at most 0.32), _086271_/A2 0.3309 ns (at most 0.32)
            fail slew/shift/FF: 37 pins over; worst _086270_/B 0.3311 ns (at most 0.32), _086271_/A2 0.3309 ns (at most 0.32)

Both pins hang on ``net5105``, which a ``BUFx24`` SLVT cell (``place5105``) drives to 144 loads in the weight memory's row merge.
The ECO's slew round judges data pins at SS only, where this net reads 299.2 ps, so nothing repaired it.
The fix that follows is to judge slew at FF as well in the ECO's slew round and to split such a net, which needs the ECO and its routes again.
It was not made in this session.

The project's scripts inside ``make signoff`` printed::

    RESET XSIM PASS: 1140 cycles after release without unknown control outputs, spike word 0000/0673
    SCAN CHAINS PASS: 8 chains of 952 to 953 flops, 7618 flops, off the chains with SI on scan_en: after_shift$_DFF_P_
    SHIFT SIM PASS: 8 chains, at least 256 bits each came out after exactly the chain length, weights kept through a shift that left a write pending
    CHECK FANOUT PASS: 7618 register outputs, at most 24 loads, limit 24
    CHECK VT PASS: SLVT 0.12% of 63489 cells, limit 32%
    STAGE BALANCE PASS: stages within 89.4 ps of each other, latency 4 cycles
    check_floorplan: 18 checks, 0 failed

Figures
-------

Figures of run 29 come from its sign-off report and the make log; the power and IR figures are estimates, because the fakeram views are typical only.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 26)
     - Run 29
   * - sign-off
     - SIGNOFF PASS, 27 passed
     - SIGNOFF FAIL, 26 passed, ``electrical`` failed
   * - setup at SS / TT / FF
     - +23.0 / +119.7 / +164.6 ps
     - +25.3 / +93.2 / +119.2 ps
   * - hold at FF / TT / SS, both modes
     - +6.1 / +10.5 / +14.7 ps
     - +10.3 / +16.9 / +25.7 ps
   * - ``clk`` latency / skew at SS
     - 303.5 / 78.8 ps
     - 305.5 / 79.5 ps
   * - ``clk`` port registers from the mean at SS
     - 32.6 ps
     - 29.9 ps (291 registers; ``wload_ready`` now comes from the reset synchronizer's output)
   * - clock network power
     - 6.49 mW
     - 6.45 mW
   * - stage spread (limit 178 ps)
     - 152.8 ps
     - 89.4 ps
   * - latency from the last pick
     - 4 cycles (table rows, not measured)
     - 4 cycles, traced on the database
   * - cells / cell area
     - 62,344 / 7,994 um2
     - 63,489 / 8,076 um2
   * - wire length
     - 481,050 um
     - 475,333 um
   * - power / IR drop VDD, VSS
     - 105.1 mW / 1.05%, 1.57%
     - 105.1 mW / 1.05%, 1.68%
   * - throughput, ``workload``
     - 3,294 cycles
     - 3,294 cycles

Hand-off views
--------------

``make views`` wrote the views of run 29 and ``scripts/check_views.tcl`` read them back (``CHECK VIEWS PASS: 26 ports agree in direction and width in the LEF, the netlist and the SS and FF Liberty``).
They are not a release, since sign-off failed, and their checksums are not recorded.
The interface timing tables, the integration notes and the specification keep the figures of release 1.2 (run 26).

What stays open
---------------

- ``electrical``: 37 pins at 331.1 ps of slew at FF (limit 320), listed in ``signoff/pending``.
- The hold-cell census, the interface timing tables and the layout picture were not made for run 29.
- The integration notes and the specification give run 26's figures, which describe release 1.2.
- Three mutants survive the testbench (27 of 30), as before.
