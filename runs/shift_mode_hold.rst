Hold in scan shift mode
=======================

The flow repairs timing with the functional constraints, where ring_clk and clk are asynchronous and the paths between them have a bounded maximum delay and no hold check. In shift mode the tester drives both clocks in phase at 10 ns, so those paths are timed like any other. We read the shift constraints on the first global-route database of an earlier placement (58,713 cells) and found one hold miss at FF::

    ss setup_wns_ps 4869.5 setup_tns_ps 0.0 hold_wns_ps -126.7 hold_tns_ps -126.7
    ff setup_wns_ps 4918.4 setup_tns_ps 0.0 hold_wns_ps -87.4 hold_tns_ps -87.4

    Startpoint: u_ring.request$_SDFFE_PP0P_
    Endpoint: u_ring.u_request_sync.stage1$_DFF_P_
            -87.4   slack (VIOLATED)

The request register (ring_clk) drives the first synchronizer stage (clk) with no logic between them. The ring_clk tree has 158 sinks and four levels, and reaches its registers about 90 ps earlier than the clk tree reaches its own, so the request changes before the synchronizer has closed. The settings shadow also crosses to clk, but through enough logic to hold.

We added a stage after the clock tree (``flow/shift_hold.tcl``) that reads the shift constraints and repairs hold alone, with the same 15 ps margin as the tree stage. The buffers it inserts lengthen a path that the functional constraints bound at 889 ps, so they cost no functional slack. On the present placement (54,678 cells):

.. list-table::
   :header-rows: 1

   * - Shift mode, FF
     - Hold WNS
     - Hold TNS
     - Endpoints under the margin
     - Buffers
   * - After the clock tree
     - -99.4 ps
     - -99.4 ps
     - 8
     -
   * - After the shift hold stage
     - +15.0 ps
     - 0
     - 0
     - 20

Balancing the two trees instead would have needed a delay chain of about 90 ps at SS ahead of the ring_clk tree, which we did not try. Setup in shift mode has nearly 5 ns of slack and was not looked at further. The figures above use placement parasitics. Extracted parasitics are checked by the sign-off run.
