Floorplan check on a broken database
====================================

``scripts/check_floorplan.tcl`` was run once on a copy of the placed database that we broke on purpose, to see it fail.
The copy was made in ``build/sce/broken/`` by a short OpenROAD script and is not kept in the repository.
It turns one weight macro (``u_weights.g_macro[1]``) to R180, which also moves it, since odb turns an instance about its origin, and swaps the pins of ``smap_data[0]`` and ``smap_data[1]``.

.. code-block:: sh

   openroad -no_init -exit build/sce/broken/break.tcl
   PLACED_DB=build/sce/broken/4_place_broken.odb openroad -no_init -exit scripts/check_floorplan.tcl

The check ended with exit status 1 and printed these failures (the passing lines are left out)::

    FAIL macro_placement: u_weights.g_macro\[1\].u_sram.u_ram is R180; u_weights.g_macro\[1\].u_sram.u_ram leaves the core; u_weights.g_macro\[1\].u_sram.u_ram is off the site grid; column at 99.542 um ends 84.240 um below the north core edge
    FAIL macro_orientation: u_weights.g_macro\[0\].u_sram.u_ram faces u_weights.g_macro\[1\].u_sram.u_ram across -0.284 um (R180)
    FAIL macro_keepout: 4213 cells within 1.08 um of a macro, first _052783_ _052785_ _052789_ _052871_ _052872_
    FAIL pins_north: smap_data[1] lies west of smap_data[0]
    check_floorplan: 20 checks, 4 failed

On the unbroken database all checks passed.
At that time the check also counted register fanout and the SLVT share, which the project's own fanout and Vt scripts now cover.

No routed database existed yet, so the routing-layer check was tried on a second copy of the placed database, in which one net (``seq_done``) got a wire on M8 from a short odb script (``build/sce/broken/wire_m8.tcl``)::

    PASS routing_settings: flow routes signals on M2-M7 and clocks on M4-M7
    FAIL routing_layers: seq_done routed on M8
    check_floorplan: 18 checks, 1 failed

That run also ended with exit status 1.
It does not trace scan chains; the project's chain tracer does that on the stitched netlist.
