.. ============================================================================
.. r06_detailed_route.rst    First detailed route of the full design
.. ============================================================================

=========================
R06 First detailed route
=========================

The global route of r05 was taken into ``flow/detail_route.tcl`` (8 threads,
peak 27 GB). The run was stopped by hand after 19 iterations, about 45
minutes, because the violation count had stopped falling, so no database was
saved and nothing after detailed routing (fill, GDS, views) ran on this
netlist.

The following table gives the router's violation count after each iteration.

========= ========== ========= ==========
Iteration Violations Iteration Violations
========= ========== ========= ==========
0         17,340     7 to 13   32
1         2,173      14        57
2         1,519      15 to 16  40
3         71         17        57
4         39         18        40
5 to 6    36
========= ========== ========= ==========

The last count held these markers:

.. code-block:: text

   Viol/Layer          M4     V4     M5     M6
   CutSpcTbl            0      2      0      0
   EOL                  1      0      0      0
   Metal Spacing        4      0     25      3
   eolKeepOut           5      0      0      0

Most of the remaining markers are M5 spacing. The places were not read before
the stop: the stage writes its marker file only at the end. M5 carries the
straps that reach the SRAMs' M4 supply pins and the clock wires, so the first
suspects are signal wires squeezed between SRAM straps at the macros' pin
edges. The stage's report folder is still the scratch folder
``build/route/reports``, which the next run should take from the build
folder.
Signal wire length was 725,353 um on M2 to M7, none above M7.
