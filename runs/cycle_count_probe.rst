.. ============================================================================
.. cycle_count_probe.rst: workload cycles against the clock periods
.. ============================================================================

=========================================
Workload cycles against the clock periods
=========================================

1 Result
========

The bench's workload run counts 2,273 ``clk_core`` cycles at 666 ps and
2,312 at 714 ps on the same RTL. The difference comes from the
testbench, not from the engine. In the Verilator build of the bench
every process draws from one random stream. The pass-through driver
draws nine words at every ``clk_core`` edge, and the pixel and edge
stream drivers two words each at every edge in which they are idle. The workload's edge list is drawn after
the start-up resets, and the length of the start-up is set in ns by
``clk_cfg``, so a shorter ``clk_core`` period puts more core edges, and
more draws, ahead of the list. Each period that changes that edge count
gets a different list, with other walk directions and normal offsets,
and so other bank conflicts. The 144 edges and 882
sites stay the same.

The register port does not affect the count. The workload makes
no register write, and the status reads that land on other core cycles
at the two periods do not change a single cycle. With the list drawn
before the start-up, the runs at 666 ps and 714 ps are equal cycle by
cycle.

2 Runs
======

Every run is ``+test=workload +seed=1 +lanes=8`` on 3.0's sources (the
``grade1500-sources`` copy at commit a94c5b8), built with Verilator and
run on cores 5 and 6. The bench was copied to build/probe_cycles with
probe lines added (``$display`` lines, a ``clk_cfg`` period option whose
phase is scaled with the period, and an option that draws the list
before the start-up). None of the added lines draws a random number.
The command was::

   scripts/probe_cycle_count.sh

The script printed the table below. The release is the time at which
``rst_cfg_n`` rises, and the list cycle is the bench's core cycle count
when the list is drawn. The list sum is the start of an MD5 sum of the
list's descriptors, and writes are the register writes acknowledged in
the run.

============  ========  ========  ==========  ==========  ========  ======  =======
Run           clk_core  clk_cfg   Release     List cycle  List sum  Writes  Cycles
============  ========  ========  ==========  ==========  ========  ======  =======
core666       0.666     4.0       20.730      43          c4d4bf30  0       2,273
core714       0.714     4.0       20.730      41          7ad1c175  0       2,312
core700       0.700     4.0       20.730      42          10acd9f9  0       2,286
core680       0.680     4.0       20.730      42          10acd9f9  0       2,286
scaled666     0.666     3.731092  19.340      41          7ad1c175  0       2,312
early666      0.666     4.0       20.730      43          5fe7d9fb  0       2,354
early714      0.714     4.0       20.730      41          5fe7d9fb  0       2,354
============  ========  ========  ==========  ==========  ========  ======  =======

Periods are in ns. 700 ps and 680 ps put the same number of core edges
ahead of the list and give the same list and the same 2,286 cycles. With
``clk_cfg`` scaled to 666/714 of 4 ns, the run at 666 ps draws the list
at the same edge as the run at 714 ps and takes its 2,312 cycles. The
same script on 2.0's sources (``make lanes8-sources``, with
``PROBE_WORK=build/probe_cycles/lanes8``) printed the same table.

3 First divergence
==================

The script compares the probe lines of the two periods:

.. code-block:: text

   core666 against core714, descriptor lines: first difference at line 0
     PROBE descriptor 0 00020060be481959
     PROBE descriptor 0 00020100bf4ae0f4
   core666 against core714, cycle lines: first difference at line 27
     PROBE cycle 27 edge 11 record 01 stalls 2
     PROBE cycle 27 edge 11 record 01 stalls 4
   early666 against early714, descriptor lines: all 144 equal
   early666 against early714, cycle lines: all 2354 equal

All 144 descriptors of the two lists differ. The stream handshakes and
the arbiter's stall count are equal for the first 27 cycles after the
first accepted descriptor. In cycle 27 the stall count reads 2 lanes at
666 ps and 4 at 714 ps. The count passes two registers, so the bank
grants first differ two cycles earlier.

4 What the count depends on
===========================

In the Verilator build the workload's cycle count depends on the edge
list, and the list depends on the number of ``clk_core`` edges before it
is drawn. That number is the count of core edges up to the release of
``rst_cfg_n`` plus a fixed 12. The release comes 0.3 of a ``clk_cfg``
period after the fifth rising ``clk_cfg`` edge, whose time is set by the
seed's ``clk_cfg`` phase. For seed 1 it comes at 20.730 ns. The count
therefore depends on the ratio of the ``clk_cfg`` period to the
``clk_core`` period and on the seed, and not on any register crossing. Over the four lists seen
here the clip takes from 2,273 to 2,354 cycles. For the list drawn
before the start-up the engine took the same cycles at 666 ps and
714 ps.

5 Checks and limits
===================

The script stops with a nonzero exit when the sources are missing, when
a probe line cannot be placed, when the build fails, or when a run fails
or its figures cannot be read. Run on a folder that does not exist
(build/no_such_release/src) it printed ``no rtl/ or tb/epc_tb.sv`` and
exited with 1. Run on a copy of the bench whose figure line was renamed,
it printed ``run failed or figure not found`` for every run and exited
with 1.

The four-state simulator ran the probe copy once at 666 ps and once at
714 ps, by hand and outside the script. It drew the same list at both
periods, although it too drew it at core cycles 43 and 41, and took
2,467 cycles for 930 records at both. Its random draws differ from
Verilator's (other shapes, so other records), and the list does not
follow the core edges there, so the effect belongs to the Verilator
build. The bench stays locked and was not changed. Other seeds, the
other bench runs and register writes in mid-run were not probed.

