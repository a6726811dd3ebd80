Register cloning after placement
================================

The fanout stage clones every register that drives more than 24 loads through buffers and inverters.
Three runs of it changed the script.

Clones that load their drivers
------------------------------

The first version cloned in one pass and checked afterwards, and stopped::

    ERROR: registers above 24 loads after cloning: {{u_membrane.read_channel\[0\]$_SDFFE_PP0P_} 38}

``read_channel[0]`` had been under the limit, but it drives the data inputs of registers that were cloned, and each clone adds a load to it.
The stage now repeats until no register is over the limit.
On the present netlist the second pass clones that one register::

    pass 2: u_membrane.read_channel\[0\]$_SDFFE_PP0P_ 37 loads, 1 clones, worst load slack 491.6 ps

Registers that drive a port
---------------------------

The first versions skipped every register whose loads reached an output port, since a port cannot move to a clone.
The project's fanout check then found ``smap_ready`` with 77 loads (the port and 76 inside the block).
A port now counts as a load that stays with the original, like the original's own SI pin, and the groups of the other loads are sized so that the original stays within the limit.
With the present RTL this clones ``wload_ready``::

    pass 1: wload_ready$_SDFF_PN0_ 68 loads, 3 clones, worst load slack 564.4 ps

Reading the slacks
------------------

The original keeps the group of loads with the worst slack.
Reading each group's slacks after the previous register's clones were made updated the timer once a clone, and the stage took 181 s for its clones.
Reading all slacks of a pass before its first edit brought that to 29 s.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Version
     - Registers cloned
     - Clones
     - Over the limit after
   * - one pass, ports skipped
     - 124
     - 292
     - 1 (and ``smap_ready`` unseen)
   * - passes, ports counted (present)
     - 124
     - 295
     - 0
