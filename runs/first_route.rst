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

Not done in this run: a repair on the extracted layout with an incremental route, and an earlier tap for the settings clock gate. Both would need another detailed route, and at 2 h 21 min a route did not fit the time left. The sign-off run on this layout is the reference for every check that it makes.
