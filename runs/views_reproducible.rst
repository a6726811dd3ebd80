Hand-off views with a fixed date
================================

A rebuild of release 1.1 from a clean checkout gave the LEF, both Liberty models, the netlist and the SDC byte for byte as in the release record, but not the GDS and the SPEF.
Both carry the time at which they were written: the GDS in its library record and in every cell (BGNLIB and BGNSTR), and the SPEF in its ``*DATE`` line (``*DATE "05:01:41 Tuesday December 22, 2026"`` in the rebuild).
The GDS and views stages now write one fixed date into both, from ``SOURCE_DATE_EPOCH`` when the environment sets it and otherwise the Unix epoch.
KLayout can only write zeros for the GDS dates (``gds2_write_timestamps`` off), so ``flow/gds.py`` fills those fields in afterwards.
The views stage copies the finish stage's SPEF with the ``*DATE`` line replaced.
Both files are written under a temporary name and renamed into place (commit ``f8cacf7``).

Experiment
----------

We copied trial 18b's ``6_final.odb``, ``6_final.def``, ``6_final.v``, ``6_final.spef``, ``6_final.gds``, ``stamps`` and ``views`` into a build folder of our own.
A plain ``make -n views THREADS=2`` planned every stage from synthesis on, because each stage's stamp rule runs on every call and the databases before ``6_final.odb`` were not copied.
With ``-o build/sce/6_final.odb`` the plan held only the GDS stage, the two views sessions and the read-back, and every run below used it:

.. code-block:: sh

   make views THREADS=2 -o build/sce/6_final.odb
   make -W flow/gds.py -W flow/views.tcl views THREADS=2 -o build/sce/6_final.odb

V0 ran the flow of main (``fbc6f56``) unchanged.
V1 to V4 ran the fixed date, V1 because the scripts had changed and the others with ``-W``.
The five runs started at 05:25, 05:39, 05:43, 05:47 and 05:51 UTC on 2026-12-22, at two threads.
V3 ran with ``SOURCE_DATE_EPOCH=1797918191`` (the commit time of ``f8cacf7``, 2026-12-22 05:43:11 UTC).
Every run ended with ``CHECK VIEWS PASS: 26 ports agree in direction and width in the LEF, the netlist and the SS and FF Liberty``, and the GDS stage printed, in V1::

    wrote build/sce/6_final.gds: 107 cells, dbu 0.00025 um, dated 1970-01-01 00:00:00 UTC

First 16 hex digits of each file's SHA-256 (``6_final.gds`` is the GDS stage's file, the others are in ``views``):

.. list-table::
   :header-rows: 1

   * - File
     - Trial 18b
     - V0, main
     - V1, V2, V4
     - V3
   * - ``6_final.gds``
     - ``aa3e3e342fe6f59d``
     - ``9cb187b95951b071``
     - ``3f4cd0fc08b8e41a``
     - ``39472e94e1c60f5e``
   * - ``sce.gds``
     - ``aa3e3e342fe6f59d``
     - ``9cb187b95951b071``
     - ``3f4cd0fc08b8e41a``
     - ``39472e94e1c60f5e``
   * - ``sce.spef``
     - ``979aeb4b98f41062``
     - ``979aeb4b98f41062``
     - ``d3e4bf0b2c4b2921``
     - ``eceb57899e8368f3``
   * - ``sce.lef``
     - ``56c913946a9f32fd``
     - ``56c913946a9f32fd``
     - ``56c913946a9f32fd``
     - ``56c913946a9f32fd``
   * - ``sce_ss.lib``
     - ``054db327d66447ba``
     - ``054db327d66447ba``
     - ``054db327d66447ba``
     - ``054db327d66447ba``
   * - ``sce_ff.lib``
     - ``817d47064ecca2aa``
     - ``817d47064ecca2aa``
     - ``817d47064ecca2aa``
     - ``817d47064ecca2aa``
   * - ``sce.v``
     - ``74af69611d7e3430``
     - ``74af69611d7e3430``
     - ``74af69611d7e3430``
     - ``74af69611d7e3430``
   * - ``sce.sdc``
     - ``fc82ec2d90fe0dcb``
     - ``e02f8262063640ad``
     - ``e02f8262063640ad``
     - ``e02f8262063640ad``

V0 shows the fault on one database: its GDS differs from trial 18b's, which was streamed from the same DEF at 01:05, four hours earlier.
V1, V2 and V4 agree in every file.
V3 differs from them in the GDS and the SPEF only.
The SPEF of trial 18b is the same as V0's because both copy the finish stage's file unchanged.
Two earlier runs with a first version of the change, which read ``SOURCE_DATE_EPOCH`` after the DEF instead of before, gave the checksums of V1.

What was compared
-----------------

Besides the checksums, every file of V0, V2, V3, V4 and trial 18b was compared with V1's by ``cmp``.
Between V0 and V1, and between trial 18b and V1, ``diff`` of the SPEF gives line 3 only::

    < *DATE "01:02:56 Tuesday December 22, 2026"
    ---
    > *DATE "00:00:00 Thursday January 01, 1970"

and V3 has ``*DATE "05:43:11 Tuesday December 22, 2026"`` there.
The GDS files were compared byte by byte with a short script (not kept) that walks the records of both files and places every differing byte.
Between V0 and V1, trial 18b and V1, and V1 and V3 it found 106 dated records (the library and 105 cells, since KLayout does not write the two empty fakeram cells) and 1,272 differing bytes, every one of them inside a date field.
Given a copy of V0's GDS with one byte changed at offset 50,000,000, it reported that byte as outside the date fields and ended with exit status 1.
The LEF, both Liberty models and the netlist are the same in all five runs and in trial 18b.

The SDC differs from trial 18b's in the order of two pairs of lines, the derates of the two fakeram masters::

    497,498d496
    < set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeram_256x128/fakeram_256x128}]
    < set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeram_256x128/fakeram_256x128}]
    500a499,500
    > set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeram_256x128/fakeram_256x128}]
    > set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeram_256x128/fakeram_256x128}]

Sorted, the two files are the same.
This carries no date, and the change does not touch it.
We ran the SS session three more times outside make to find what sets the order:

.. list-table::
   :header-rows: 1

   * - Session
     - Build folder (``SCE_BUILD``)
     - Threads
     - ``fakeram_256x64`` first
   * - run 17, trial 18, trial 18b (``make``)
     - ``build/sce``
     - 12
     - yes
   * - V0 to V4 (``make``)
     - ``build/sce``
     - 2
     - no
   * - outside make
     - ``build/sce``
     - 2
     - no
   * - outside make
     - ``/var/cache/wt-views/bad/sce``
     - 2
     - yes
   * - outside make
     - ``/var/cache/wt-views/bad/sce``
     - 1
     - yes

So the order follows both the thread count and the build folder's path, most likely through the session's memory layout, and it repeats when both are the same.
The release rebuild used ``build/sce`` and 12 threads, as run 17 did, and its SDC matched.
A rebuild at another thread count can give a different ``sce.sdc`` checksum with the same constraints.
We did not look for the place in ``write_sdc`` that sets the order.

Checks on bad input
-------------------

.. list-table::
   :header-rows: 1

   * - Input
     - Exit
     - Last line
   * - ``SOURCE_DATE_EPOCH=yesterday``, GDS stage
     - 1
     - ``GDS FAIL: SOURCE_DATE_EPOCH is 'yesterday', not a count of seconds``
   * - ``SOURCE_DATE_EPOCH=-5``, GDS stage
     - 1
     - ``GDS FAIL: SOURCE_DATE_EPOCH is '-5', not a count of seconds``
   * - ``SOURCE_DATE_EPOCH=yesterday``, views stage
     - 1
     - ``ERROR: SOURCE_DATE_EPOCH is 'yesterday', not a count of seconds``
   * - ``6_final.spef`` without its ``*DATE`` line, views stage
     - 1
     - ``[ERROR STA-1670] .../6_final.spef line 3, syntax error``
   * - the same SPEF, with ``read_spef`` given the good SPEF
     - 1
     - ``ERROR: .../6_final.spef has no *DATE line in its header``
   * - KLayout forced to write the time of day, GDS stage
     - 1
     - ``GDS FAIL: .../f3.gds.partial could not be dated``

``read_spef`` already rejects a SPEF without ``*DATE``, so the copy's own check was reached only by wrapping ``read_spef`` to read the good file, in a Tcl script that then sourced ``flow/views.tcl``.
It left no ``sce.spef`` and no temporary file.
The last case ran ``flow/gds.py`` from a Python wrapper that replaced ``Layout.write`` with one that writes the time of day, and the script printed ``record 0102 at byte 6 holds a date already`` and deleted its temporary file.
The bad SPEF and the views sessions outside make ran in a second build folder of our own.

Not checked
-----------

The GDS was not read back into KLayout after the dates were filled in, and no view was compared with release 1.1's, since this build is trial 18b's.
Release 1.1's record lists the GDS and SPEF checksums with the dates of run 17, so a rebuild of the release commit still cannot match those two.
``build/sce/6_final.spef`` keeps the finish stage's date, since that stage was not changed, and only the views' copy has the fixed date.
The fakeram derate order in the SDC is described above and not fixed.
