.. ============================================================================
.. r28_synthesis_threads.rst    Synthesis with one Yosys thread
.. ============================================================================

===================================
R28 Synthesis with one Yosys thread
===================================

A CI run on commit ce1f379 stopped in the flow's synthesis: Yosys aborted
with ``malloc(): unaligned tcache chunk detected`` (signal 6) 6 s into its
step, right after the 14th OPT_CLEAN of the first OPT pass of the coarse
part (log section 3.9.14). The same commit had built in a fresh clone here
before. This record tells how the fault was found again, where it lies, and
what changed. The RTL, the constraints and the flow's settings did not
change, and nothing was placed or routed for this record.

Where the fault lies
====================

Yosys 0.69 runs the passes opt_clean and opt_merge on a pool of threads
(``ParallelDispatchThreadPool``), whose size the environment variable
``YOSYS_MAX_THREADS`` bounds. The runs below were made on the build
machine (15 cores), each beside others of its kind, on the canonical RTLIL
and the flow's settings of commit ce1f379.

=================================== ========= ==== ====== ===============================
Run                                 Threads   Runs Failed Netlist
=================================== ========= ==== ====== ===============================
coarse part alone                   default   45   1      n/a
coarse part alone                   16        15   0      n/a
coarse part alone, under gdb        default   22   1      n/a
coarse part alone                   1         60   0      n/a
the flow's whole Yosys step         default   42   0      40 the freeze's, 2 another
the flow's whole Yosys step         1         12   0      12 the freeze's
=================================== ========= ==== ====== ===============================

The coarse part is ``synth -flatten -run :fine`` with the flow's
``SYNTH_ARGS``, about 12 s a run; its failures were a segmentation fault
(exit 139). The flow's whole step is ORFS's ``do-yosys``, about 100 s a
run. The runs went in loops of three or four side by side, by the
commands that ``scripts/synth_repeat.sh`` (modes ``coarse`` and ``whole``)
now holds; the script was written after them and was run on both modes, and
seen to fail on a cut RTLIL file and on a netlist other than the built one.

The run under gdb stopped in ``Yosys::rmunused_module_cells`` inside
``ParallelDispatchThreadPool::run``, that is in opt_clean's work shared
among threads, with the pool's workers alive. That is the pass after which
the CI run aborted.

Two of the 42 whole runs at the default thread count ended without an
error, but with another netlist: both times the same one, with 4,588 flops
and 50,653 kit cells against the freeze's 4,595 and 50,528 (instances in
the netlist). Its registers differ in which of two equal registers stands for
both (the inphase and quadrature filter trees' held words), and it lacks
seven registers that the freeze's netlist keeps (``frozen_we[0]`` to
``[3]`` and ``read_copy`` of the correlator, ``config_abort_write`` of the
register map, ``event_aborted`` of the sequencer). It was not checked for
equivalence with the RTL, and it was neither placed nor kept as a result.
A run at the default thread count may thus crash, or end with a netlist
other than the one that the same inputs gave before.

What changed
============

The top-level Makefile exports ``YOSYS_MAX_THREADS`` = 1, so that every
Yosys run of the build, the flow's and those of sign-off, runs opt_clean
and opt_merge on one thread. Every run with one thread gave the netlist of
the RTL freeze (MD5 ``cfd7b250...``), the netlist that r25 to r27 placed, so
no later stage changes. The flow's Yosys step took 96 to 104 s a run with
one thread, against 87 to 109 s at the default, side by side with others.

Open
====

- The fault was not reduced to a test case for Yosys, and no Yosys newer
  than 0.69 is on the build machine.
