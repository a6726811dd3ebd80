Hand-off views read back
========================

The views in ``build/sce/views`` are those that ``flow/views.tcl`` wrote from run 7g (RTL ``dfe6ac0``, flow ``523a524``).
They were not written again for this record.
``flow/views.tcl`` already writes every view under a fixed name (``sce.gds``, ``sce.lef``, ``sce_ss.lib``, ``sce_ff.lib``, ``sce.v``, ``sce.spef``, ``sce.sdc``), each Liberty model in a session of its own and from the functional SDC with ``set_driving_cell`` turned into a no-op.
The written ``sce.sdc`` has no ``set_driving_cell``, which shows that the no-op took effect.
What was missing was in the Makefile: only the two Liberty files were targets, so a lost LEF, netlist, SPEF, SDC or GDS was not written again.
They are now targets of the SS rule, and ``make views`` ends with ``scripts/check_views.tcl``.
The new rules were only dry-run (``make -n views``), because running them would have written the views again.

Check on the views of run 7g
----------------------------

.. code-block:: sh

   make check-views

The check read the kit's LEF, linked the netlist, read ``sce.lef`` and both Liberty files into one session, and ended with exit status 0::

    netlist     26 ports, 211 bits  build/sce/views/sce.v
    lef         26 ports, 213 bits  build/sce/views/sce.lef (supplies VSS, VDD)
    liberty_ss  26 ports, 211 bits  build/sce/views/sce_ss.lib (library sce_ss)
    liberty_ff  26 ports, 211 bits  build/sce/views/sce_ff.lib (library sce_ff)
    CHECK VIEWS PASS: 26 ports agree in direction and width in the LEF, the netlist and the SS and FF Liberty

The Liberty models list ``VDD`` and ``VSS`` as plain input pins.
The check takes the supply names from the LEF (``USE POWER`` and ``GROUND``) and leaves them out of the comparison, so the netlist needs no supply ports.

Check on broken views
---------------------

``scripts/view_cases.py`` writes six small view sets into ``tests/cases/views_*``, each with one cell ``sce`` of four ports (``clk``, ``smap_valid``, a 4-bit ``smap_addr`` and ``smap_ready``).
One set is correct, and each of the others carries one fault.

.. code-block:: sh

   python3 scripts/view_cases.py
   SCE_VIEWS=tests/cases/views_direction openroad -no_init -threads 2 -exit scripts/check_views.tcl

.. list-table::
   :header-rows: 1

   * - Set
     - Fault
     - Exit
     - Last line
   * - ``views_good``
     - none
     - 0
     - ``CHECK VIEWS PASS: 4 ports agree in direction and width in the LEF, the netlist and the SS and FF Liberty``
   * - ``views_direction``
     - ``smap_valid`` an output in the FF Liberty
     - 1
     - ``CHECK VIEWS FAIL: 1 mismatch among 4 ports``
   * - ``views_narrow``
     - ``smap_addr`` three bits wide in the SS Liberty
     - 1
     - ``CHECK VIEWS FAIL: 1 mismatch among 4 ports``
   * - ``views_missing``
     - no FF Liberty
     - 1
     - ``CHECK VIEWS FAIL: tests/cases/views_missing/sce_ff.lib is missing or empty``
   * - ``views_unparsed``
     - SS Liberty cut off halfway
     - 1
     - ``CHECK VIEWS FAIL: tests/cases/views_unparsed/sce_ss.lib does not read: STA-1866``
   * - ``views_empty``
     - LEF with supply pins only
     - 1
     - ``CHECK VIEWS FAIL: lef has no signal ports in tests/cases/views_empty/sce.lef``

The two mismatches were named on the line before::

    smap_valid differs: input scalar in netlist, lef, liberty_ss; output scalar in liberty_ff
    smap_addr differs: input [3:0] (4 bits) in netlist, lef, liberty_ff; input [2:0] (3 bits) in liberty_ss

Note that OpenSTA reads the narrowed model with warnings only (STA-1110, ``port smap_addr[3] not found in cell sce_ss/sce``), and the flipped direction without any message.

The check was also run once on the full views with ``spk_ready`` made an output in a copy of ``sce_ff.lib`` (in ``/tmp``, not kept), the other views linked from ``build/sce/views``.
It ended with exit status 1::

    spk_ready differs: input scalar in netlist, lef, liberty_ss; output scalar in liberty_ff
    CHECK VIEWS FAIL: 1 mismatch among 26 ports

Interface timing
----------------

.. code-block:: sh

   make interface-timing VIEWS_RUN='run 7g (RTL dfe6ac0, flow 523a524)'

The target ran ``scripts/port_timing.tcl`` on the delivered netlist, SPEF and SDC (2 minutes 50 seconds at two threads) and then ``scripts/interface_timing.py``, which wrote ``doc/interface_timing.rst``::

    worst setup margin at SS: 64.8 ps (weight load, input setup)
    worst flat setup slack at SS: 18.0 ps (weight load, input setup)
    worst hold margin at SS: 53.9 ps (scan, input hold)
    worst flat hold slack at SS: 21.9 ps (scan, input hold)
    worst setup margin at FF: 200.9 ps (weight load, input setup)
    worst flat setup slack at FF: 172.4 ps (weight load, input setup)
    worst hold margin at FF: 40.6 ps (scan, input hold)
    worst flat hold slack at FF: 16.1 ps (scan, input hold)

The make rule names the views as prerequisites, so it was run with ``-o`` for each of them to keep make from writing them again.
Two runs of the script on broken input ended with exit status 1::

    interface_timing: sce_ff_noarc.lib wload_data[5]: no setup_rising arc
    interface_timing: tests/cases/views_good/sce_ss.lib: port smap_data is missing

The first used a copy of ``sce_ff.lib`` in which the setup arc of ``wload_data[5]`` was renamed ``setup_falling``, and the second the small correct set above, which lacks most ports.

The margins from the models are larger than the flat slacks, by up to 47 ps for setup at SS and 25 ps for hold at FF.
Two causes add up.
The models carry no on-chip variation: the SS model gives ``wload_valid`` a setup of 8.5 ps, which is what the netlist gives with the derates unset (data 236.2 ps, capture clock 269.7 ps, setup 42.0 ps), against 33.8 ps with the 5% derate.
The flat run also counts the budget from the late arrival of the SDC's reference register (325.2 ps at SS), where the table takes the mean of early and late over all registers (303.7 ps).
``write_timing_model`` has no option for derates, so the views were not changed, and the integration notes ask the chip team to derate the block's arcs.

.. list-table::
   :header-rows: 1

   * - Weight-load input setup at SS
     - Margin or slack (ps)
   * - SS model against the budget, mean arrival 303.7 ps
     - 64.8
   * - netlist without derate, the SDC's reference register
     - 58.8
   * - netlist with the 5% derate (sign-off's way)
     - 18.0

Not checked: the GDS was not read back, and neither the SPEF nor the SDC is compared with the other views, although ``scripts/port_timing.tcl`` reads both without error.
The shift mode has no model.
