First routed run
================

Run 6 of the run table was the first to reach the end of detailed routing. It started from the placement of 54,652 cells, with the clock tree of commit ``06bfcab``. Global routing had no overflow and left setup 7.5 ps short at SS, inside the 30 ps that the route stage accepts before it starts the detailed router::

    Total          3915618        829931           21.20%             0 /  0 /  0
    ss setup_wns_ps -7.5 setup_tns_ps -24.1 hold_wns_ps 24.0 hold_tns_ps 0.0
    ff setup_wns_ps 162.2 setup_tns_ps 0.0 hold_wns_ps 7.6 hold_tns_ps 0.0

Detailed routing took 2 h 21 min on 8 threads and 24 GB. The first pass left 24,282 markers, most of them end-of-line keep-outs on M2. The third pass brought them down to 177, and the last two stayed through all 64 passes::

    violation type: Metal Spacing
        srcs: inst:u_bitmap.g_macro\[0\].u_sram.u_ram net:u_bitmap.g_macro\[1\].u_sram.rdata\[0\]
        bbox = (20.1520, 104.6400) - (20.1760, 104.6880) on Layer M4

Both sit where an upper bitmap macro abuts the one below it. The lowest output pin of the upper macro (``rdata_out[0]``) lies on the shared edge, so any M4 wire onto it comes too close to the lower macro's metal. The router cannot fix this. A gap of one row between stacked macros, or the pair of pins kept clear by the floorplan, would remove both markers.

With parasitics extracted from the routed layout, the flow's own timing is::

    ss setup_wns_ps -32.7 setup_tns_ps -298.1 hold_wns_ps 21.9 hold_tns_ps 0.0
    ff setup_wns_ps 130.8 setup_tns_ps 0.0 hold_wns_ps -1.9 hold_tns_ps -9.2

Every setup miss starts at ``leak[4]`` and ends at a neuron's ``zero`` flag or ``leaked`` register (stage M1). The leak setting sits behind the settings clock gate, whose tree reaches ``leak[4]`` at 402 ps while the neurons are clocked at 302 ps. The path itself is 761 ps, so the 100 ps of clock skew decides it. The hold misses at FF are 2 ps or less, on lane sums into ``saturated`` and on one ring link.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS at SS
     - Hold WNS at FF
     - Router markers
   * - Global route
     - -7.5 / -24.1 ps
     - +7.6 ps
     -
   * - Routed and extracted
     - -32.7 / -298.1 ps
     - -1.9 ps
     - 2

Sign-off on this layout
-----------------------

The whole sign-off ran on this layout in 23 minutes and ended ``SIGNOFF FAIL``. Sixteen checks failed only because their rows in the pending list had nothing left to cover (drc, lvs, placement, grid, macros, equiv and rtl among them). The checks that found something are these:

.. list-table::
   :header-rows: 1

   * - Check
     - Sign-off's line
     - Cause
   * - slack
     - ``hold/shift/SS: -0.17058 ns ... u_ring.shadow[14]$_DFFE_PP_/QN to pending_settings[14]$_DFF_P_/D; 48 of 16384 endpoints miss``
     - The ring settings gate's tree reaches ``pending_settings`` at 409 ps and the shadow at 179 ps. The buffer over one split leaf group adds 143 ps, most of it on its long feed wire, which the placement estimate of the shift hold stage did not show.
   * - slack
     - ``setup/func/SS: -0.032691 ns, leak[4]$_DFF_P_/QN to u_membrane.g_neuron[7].zero$_DFF_P_/D; 25 of 16396 endpoints miss``
     - The same late tree, on the other settings gate.
   * - slack
     - ``hold/func/FF: -0.001864 ns``, 8 endpoints
     - Lane sums into ``saturated``, 2 ps or less.
   * - clocks
     - ``port_skew/func/SS/clk: 0.04549 ns (at most 0.04445), clear$_DFF_P_/CLK``
     - One port register 1 ps early.
   * - clocks
     - ``slew/func/TT: 63.779 ps (at most 60), u_membrane.g_bank[0].g_macro[1].u_sram.wdata[51]$_DFF_P_/CLK``
     - One clock pin.
   * - electrical
     - ``slew/func/SS: 37 pins over; worst _055831_/A2 0.388 ns (at most 0.32)``
     - No repair after detailed routing.
   * - routing
     - ``rules/Metal_Spacing/M4: 2``
     - The two markers at the stacked bitmap macros.
   * - crossings
     - ``stage 1 of 2 (u_ring_reset_sync.stage1) must feed one flip-flop of its own clock and nothing else, and feeds ring_released, scan_lockup0``
     - The ring reset synchronizer's first stage stood last among the ring_clk flops and drove the lockup latch. Stitching now keeps a first stage out of that place (commit ``86a9caf``, not yet routed).

DRC and LVS found nothing beyond the markers that stock blocks show. The GDS therefore matches the database, with the fakeram macros as black boxes.

Not done in this run: a repair on the extracted layout with an incremental route, and an earlier tap for the settings clock gate. Both would need another detailed route, and at 2 h 21 min a route did not fit the time left. The sign-off run on this layout is the reference for every check that it makes.
