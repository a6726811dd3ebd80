Own checks on bad inputs
========================

Each of the project's own sign-off scripts was run once on a copy of its input that we broke on purpose, to see it fail.
The broken copies were made in ``build/scripts/broken/`` and are not kept in the repository.
Every run below ended with exit status 1.
The fanout and Vt inputs were copies of a placed database (``4_place.odb``) synthesized from an earlier RTL, and the netlist of the shift simulation was that database with eight chains stitched by a test script (7,170 flops, one inverter, one buffer and one lockup latch on the links). The stage-balance input was the present RTL, synthesized by the project's synthesis script and not placed.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Script
     - Bad input
     - Printed
   * - ``reset_xsim.sh``
     - The RTL with the enable of the spike FIFO head's clock gate cut to ``head_load``, so that a reset no longer opens the gate (the failing case of the design review's DR-7)
     - ``RESET XSIM FAIL: spk_valid 1 smap_ready 0 wload_ready 0 seq_done 0 in reset at cycle 834 (787260 ps)``
   * - ``shift_sim.sh``
     - The stitched netlist with ``SE`` of one flop (``u_membrane.end_token[1]``) tied to 0
     - ``SHIFT SIM FAIL: chain 5 gives x in cycle 896, 896 cycles after a 1 went in``
   * - ``check_fanout.tcl``
     - The placed database with the 22 clones of ``u_membrane.read_bank`` merged back, their loads on the original
     - ``u_membrane.read_bank$_DFF_P_/QN 513 22`` at the top of the list, then ``CHECK FANOUT FAIL: 2 of 7170 register outputs drive more than 24 loads``
   * - ``check_vt.tcl``
     - The placed database with two LVT cells in every five swapped for their SLVT twins
     - ``CHECK VT FAIL: SLVT share 40.18% is over 32%``
   * - ``stage_balance.tcl``
     - A synthesized database of the present RTL with six ``HB4xp67`` delay cells in front of ``g_lane[5].u_lane.sum[14]``
     - ``A 1017.9 ps`` against P, M1 and M2 near 520 ps, then ``STAGE BALANCE FAIL: stages P, M1, M2 more than 178.0 ps shorter than the slowest``

The commands were these:

.. code-block:: sh

   scripts/reset_xsim.sh build/scripts/broken/sce_gate_rtl.sv
   scripts/shift_sim.sh build/scripts/broken/stitched_se_low.v
   openroad -no_init -db build/scripts/broken/fanout_merged.odb -exit scripts/check_fanout.tcl
   openroad -no_init -db build/scripts/broken/vt_heavy.odb -exit scripts/check_vt.tcl
   openroad -no_init -threads 4 -db build/scripts/broken/slow_a.odb -exit scripts/stage_balance.tcl

Note that the unbroken placed database failed the fanout check as well, so the second register counted above is a real miss.
``smap_ready`` drives its port and 76 loads inside the block (77 loads), and the register-fanout stage leaves such registers out because their loads reach a port.
On the same database the shift simulation stops at ``SCAN CHAINS FAIL: chain 0 ends at net scan_in[0] after 0 flops``, because the chains are not stitched yet, and the stage-balance script stops at a pattern that matches no register (``g_neuron[N].leaked``), because that RTL named the leak registers differently.
