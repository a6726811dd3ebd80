First full pass
===============

Run 7 of the run table took the RTL of commit ``dfe6ac0`` from synthesis to GDS and the hand-off views in one make run, and the whole sign-off ran on it in both modes at SS, TT and FF.
It starts from the findings of the first routed run (``runs/first_route.rst``) and changes only the flow and the sign-off configuration.
OpenROAD ran on 8 threads up to the clock tree and on 12 threads from the global route on.

Changes from the first routed run
---------------------------------

The two M4 spacing markers sat where the upper bitmap macro of each column abutted the one below, with its lowest output pin 0.048 um above the shared edge.
Stacked macros now stand 0.192 um apart, which the band's 312 rows leave over two 42 um macros, and the router left no marker there.

The settings behind the sequencer's clock gate had been clocked 100 ps after the neurons they feed.
The clock-tree stage now measures, for each clock gate, the mean arrival of its registers against the free-running registers of its clock, and feeds a gate that is more than 25 ps late through a buffer of its own from a net higher in the tree::

    free-running mean arrival at SS: clk 377.9 ring_clk 214.2
    g_lane\[12\].u_lane.u_gate.u_icg: late 35.3 ps on delaynet_6_clk, fed 2 levels higher from delaynet_8_clk through gate_clock_buffer0, now +4.9 ps (130 registers)

On this placement only three lane gates were late, and the settings gates were not.
No setup path from the settings failed after routing.

The first routed run's detailed route took 2 h 21 min, and its first pass left 24,282 markers, most of them end-of-line spacing on M2, while the global route used 21% of the resources.
The global router now holds back half of M2 and 40% of M3.
The global route stayed free of overflow at 21.9% use, the first pass left 18,442 markers, and the route ended clean after 47 minutes on 12 threads::

    [INFO DRT-0199]   Number of violations = 71.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.

Shift-mode hold repair moved onto the global route, where it found 110 endpoints (-94.0 ps at SS) and left +37.4 ps.

ECO on the routed database
--------------------------

The new ECO stage extracts the routed layout, repairs it and routes it again.
Its first pass repaired on placement estimates and routed only the changed nets, and the detailed router then took up the guide of every net, met about two million markers on the old wires and crashed.
Routing every net again from a fresh global route gave a clean layout, and sign-off on it found three kinds of miss that the flow had not seen:

.. list-table::
   :header-rows: 1

   * - Check
     - Sign-off's line
     - Cause
   * - slack
     - ``hold/shift/SS: -0.11602 ns (at least 0), u_ring.shadow[0]$_DFFE_PP_/QN to pending_settings[0]$_DFF_P_/D; 48 of 16384 endpoints miss``
     - With ``scan_en`` at 1, OpenSTA passes no clock through the ICGs, so the flow saw the registers behind the ring's settings gate as unclocked and never repaired these paths.
   * - slack
     - ``hold/func/FF: -0.00071 ns (at least 0), scan_in[4] to u_window.g_slot[4].positions[268]$_DFFE_PP_/SI``
     - The hold repair ran on placement estimates with a margin of 8 ps, and the block routed again from scratch came out 0.71 ps short.
   * - electrical
     - ``slew/func/SS: 42 pins over; worst load_places[7]$_DFFE_PP__clone4/SE 0.3455 ns (at most 0.32)``
     - ``repair_design`` leaves alone the ``scan_en`` tree while case analysis holds it.
   * - clocks
     - ``slew/func/TT: 84.16 ps (at most 60), u_membrane.g_neuron[8].saturated[2]$_SDFF_PN1_/CLK; 1 of 7621 pins over``
     - A leaf wire that was routed longer the second time.

The second pass repairs shift-mode hold first, with the case analysis on the scan flops' SE pins only, so the gates pass the clock, and with the kit's delay cells allowed.
It takes the functional constraints after that, because ``read_sdc`` adds to the constraints already read and the functional false paths between the clocks would otherwise hide those paths.
It repairs the ``scan_en`` tree with its case analysis lifted, upsizes clock drivers over 60 ps of clock-pin slew at SS, and keeps 15 ps of hold and 5 ps of setup margin for the second route::

    6_3_eco_shift_before_repair:
    ss setup_wns_ps 4854.5 setup_tns_ps 0.0 hold_wns_ps -116.1 hold_tns_ps -3527.7
    6_3_eco_shift_repair:
    ss setup_wns_ps 4854.5 setup_tns_ps 0.0 hold_wns_ps 16.9 hold_tns_ps 0.0
    6_3_eco_func_repair:
    ss setup_wns_ps 8.0 setup_tns_ps 0.0 hold_wns_ps 31.2 hold_tns_ps 0.0
    ff setup_wns_ps 179.0 setup_tns_ps 0.0 hold_wns_ps 15.0 hold_tns_ps 0.0

The second pass routed clean again (0 markers after the fifth pass).
Sign-off then passed slack in both modes at every corner, with 10 data pins still over the slew limit (up to 337.6 ps at SS against 320) and one clock pin at 64.4 ps at TT.
A last stage swaps the drivers of those nets to their SLVT twins, which keep the footprint, so no wire changes::

    swap: _087380_ AOI211x1_ASAP7_75t_L to AOI211x1_ASAP7_75t_SL, worst pin 337.6 ps
    swap: clkbuf_5_22_0_clk_regs BUFx16f_ASAP7_75t_L to BUFx16f_ASAP7_75t_SL, worst pin 68.1 ps
    swap: 8 drivers swapped

That cleared the data pins, but took only 1 ps off the clock pin, whose slew comes from its leaf wire.

Sign-off of the finished block
------------------------------

``make signoff`` on the finished block (flow commit ``523a524``) ran every check in about 13 minutes and the project's own scripts after it.
Sign-off passed 25 checks, with antenna, levels, faults, rebuilt and frozen not applicable.
Three items stay open in ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - Check
     - Sign-off's line
     - State
   * - clocks
     - ``slew/func/TT: 63.39 ps (at most 60), u_membrane.g_neuron[8].saturated[2]$_SDFF_PN1_/CLK; 1 of 7621 pins over``
     - The pin needs a leaf buffer of its own in the tree stage, which costs a new route.
   * - sdc
     - ``input_delay/func: scan_in[1], scan_in[2], scan_in[3] and 4 more: no [[timing.port]] gives input_ns (the SDC has [0, 0] ns against the mean clock arrival at SS)``
     - The functional SDC needs a budget above zero for the scan ports, which changes the input of every stage.
   * - rtl
     - ``registers: 4605 of 8039 registers' next states differ from the RTL: begun, g_lane[0].u_lane.run, spk_addr[0] ...``
     - 578 RTL registers have no partner in the netlist (544 upper partial-sum bits of the lanes, which synthesis leaves out) and 4,573 stay unmatched. The final netlist is proved equal to the synthesized one (``equiv``), and every bench run passes on it (``gatesim``). The cause is not settled.

The sign-off figures of the finished block, against the trial netlist's placed run (run 6) and the first routed run (run 6e):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 6, placed
     - Run 6e, first routed
     - Run 7g, finished
   * - Setup slack at SS
     - +13.8 ps (ideal clocks)
     - -32.7 ps
     - +6.6 ps
   * - Hold slack, func at FF / shift at SS
     - -
     - -1.9 ps / -170.6 ps
     - +9.3 ps / +23.1 ps
   * - Router markers
     - -
     - 2
     - 0
   * - Overflow at global route
     - -
     - 0
     - 0
   * - Detailed route time
     - -
     - 2 h 21 min (8 threads)
     - 47 min, and 46 min for the second route (12 threads)
   * - Cells
     - 54,658
     - 65,662
     - 64,975
   * - Standard-cell area
     - 7,236 um2
     - -
     - 8,180 um2
   * - Clock latency and skew at SS
     - -
     - -
     - 340 ps, 108 ps
   * - Clock-pin slew at TT
     - -
     - 63.8 ps
     - 63.4 ps
   * - Static IR drop (VDD / VSS)
     - 1.65% / 1.51% (estimate, 68.5 mW)
     - -
     - 1.07% / 2.01% at 104.8 mW
   * - Workload power
     - -
     - -
     - 104.8 mW (83.8 mW in the macros, 2.0 mW leakage)
   * - SLVT share
     - 0.01%
     - -
     - 0.07%
   * - Stage balance P / A / M1 / M2
     - 698 / 660 / 708 / 611 ps
     - -
     - 573 / 580 / 667 / 567 ps

The own scripts all passed on the finished block: the shift simulation through all eight chains, the four-state reset simulation of the RTL and of the final netlist, register fanout (at most 24), SLVT share, stage balance with a latency of 4 cycles, and the floorplan check.

Not done in this pass: the leaf buffer for the slow clock pin, the scan-port budget in the functional SDC, and a settled cause for the rtl comparison.
The shift-mode hold repair before the detailed route still runs with ``scan_en`` held at 1, so it does not see the registers behind the clock gates, and the ECO stage carries that repair alone.
