Placement: the scan enable tree and the synthesis buffers
=========================================================

Two things went wrong in the first placed runs of the full-size RTL, and both came from nets that the tools leave alone.

The scan enable tree
--------------------

The first placed database missed setup by 620 ps, and the second (after an RTL change) by 385 ps.
Both worst paths ended at a membrane macro's chip enable, through the gate that holds chip enable low in scan shift::

     1   10.9 10382.3   33.2  102.2 v _110296_/Y (NOR2x2_ASAP7_75t_SL)
     2    7.9  482.0 1021.3 1123.5 v wire5987/Y (BUFx6f_ASAP7_75t_SL)
                               -385.5   slack (VIOLATED)

The NOR2's other input is ``scan_en``, which drove over 7,000 SE pins without a single buffer, so its slew was tens of ns.
Case analysis holds ``scan_en`` at 0, so the gate's output does not switch with it, but OpenSTA still carries its slew through the gate.
Neither ``buffer_ports`` nor ``repair_design`` touches a net that case analysis holds.
We checked that on the placed database by giving ``scan_en`` a buffer and repairing once with the case analysis and once without::

    buffer scan_en_buffer4654 slew 31017.570312
    after repair (case analysis) slew 31017.570312
    [INFO RSZ-0038] Inserted 125 buffers in 1 nets.
    after repair (free) slew 68.363235

The flow now inserts the port buffer of ``scan_en`` itself and lifts its case analysis while global placement and ``repair_design`` run, then sets it again.
The same database then placed with 2.2 ps of slack.
The RTL had meanwhile moved the membrane macros' chip enables to registers a cycle ahead, which that slack does not depend on.

The synthesis buffers
---------------------

Timing-driven global placement took 14.7 minutes, the same with one corner loaded as with two.
Almost all of it was a rebuffering pass that the placer runs in each of its two timing iterations, over the 4,000 buffers that ABC had left::

       Iter   |    Area   | Removed | Inserted |   Pins
        5700 |     +0.0% |      36 |       59 |     51639
       ...
       final |     -0.9% |    4074 |     1593 |         0

The first iteration's pass alone ran for nine minutes.
The flow now removes the synthesis buffers before global placement, as the kit's own flow does, and the stage took 4 minutes.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Run
     - Global placement
     - Placed WNS
     - Placed TNS
   * - ``scan_en`` unbuffered, synthesis buffers kept
     - 14.7 min
     - -385.5 ps
     - -698.0 ps
   * - ``scan_en`` tree repaired
     - 14.7 min
     - 2.2 ps
     - 0
   * - synthesis buffers removed first (later RTL)
     - 4.2 min
     - 10.3 ps
     - 0
