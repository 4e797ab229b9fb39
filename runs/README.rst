.. ============================================================================
.. README.rst: table of implementation runs
.. ============================================================================

===================
Implementation runs
===================

1 Runs
======

Every run of the flow at full size is listed in the table below. WNS
and TNS are the setup figures of ``clk_core`` in ps at the slow corner,
taken with ideal clocks and placement parasitics after placement, and
with propagated clocks and extracted parasitics after routing. Hold is
the worst hold slack in ps of both clocks at the slow and fast corners
after routing. Cells count every standard cell, taps and buffers
included, and leave out fillers, decaps and the 18 macros. Area is the
standard cell area in um2.

================  ==========  =======  =====  =====  ======  ======  ======  =====  ========  ===  ========
Run               Date        Commit   LANES  Stage  Cells   WNS     TNS     Hold   Overflow  DRC  Area
================  ==========  =======  =====  =====  ======  ======  ======  =====  ========  ===  ========
lanes8-place      2026-12-22  a572995  8      place  65,095  -20.1   -20.1   \-     \-        \-    9,808.0
lanes9-place      2026-12-22  a572995  9      place  70,691  +6.9    0.0     \-     \-        \-   10,731.6
lanes10-place     2026-12-22  a572995  10     place  76,120  -2.4    -2.4    \-     \-        \-   11,307.0
lanes10-route     2026-12-22  a572995  10     route  79,111  +10.4   0.0     +5.4   0         0    11,725.5
lanes10-margin    2026-12-22  a572995  10     place  76,394  -19.0   -59.1   \-     \-        \-   11,322.8
lanes10-repair    2026-12-22  a572995  10     place  76,050  +20.3   0.0     \-     \-        \-   11,307.1
lanes8-repair     2026-12-22  a572995  8      place  64,887  +21.3   0.0     \-     \-        \-    9,795.1
lanes9-repair     2026-12-22  a572995  9      place  70,691  +6.9    0.0     \-     \-        \-   10,731.6
lanes10-final     2026-12-22  03f31dd  10     route  79,269  +3.1    0.0     +6.1   0         0    11,772.5
signoff-first     2026-12-22  c8fe85e  10     final  73,286  +4.6    0.0     +6.5   0         0    11,598.0
signoff-second    2026-12-22  b0921fe  10     final  73,286  +4.6    0.0     +6.5   0         0    11,598.0
margins-route     2026-12-22  438b652  10     final  74,772  +24.0   0.0     +13.3  0         0    11,697.5
eco-1.1           2026-12-22  a203fed  10     final  75,015  +24.0   0.0     +12.7  0         0    11,726.6
2.0-place         2026-12-23  d3dbfcd  8      place  65,416  +9.5    0.0     \-     \-        \-    9,847.8
2.0-final         2026-12-23  d3dbfcd  8      final  64,486  +18.6   0.0     +13.9  0         0    10,193.9
2.0-signoff       2026-12-23  d3dbfcd  8      final  64,486  +22.6   0.0     +12.1  0         0    10,193.9
3.0-trial1        2026-12-23  \-       8      place  66,565  +7.4    0.0     \-     \-        \-    9,935.2
3.0-trial1        2026-12-23  \-       8      route  \-      -4.8    -34.0   +6.9   \-        \-   \-
3.0-trial2        2026-12-23  \-       8      place  66,944  +14.6   0.0     \-     \-        \-    9,988.7
3.0-trial2        2026-12-23  \-       8      route  \-      +12.0   0.0     +13.7  \-        \-   \-
3.0-trial3        2026-12-23  \-       8      place  66,619  +12.1   0.0     \-     \-        \-    9,987.0
3.0-trial3        2026-12-23  \-       8      route  \-      +16.2   0.0     +14.5  \-        \-   \-
3.0-trial4        2026-12-23  d157135  8      place  66,851  +14.4   0.0     \-     \-        \-   10,022.0
3.0-trial4        2026-12-23  d157135  8      route  \-      +15.5   0.0     +14.3  0         0    \-
3.0-signoff       2026-12-23  e77b580  8      final  66,129  +15.6   0.0     +13.9  0         0    10,439.5
3.0-release       2026-12-23  e77b580  8      final  66,129  +15.6   0.0     +13.9  0         0    10,439.5
3.1-t2            2026-12-24  \-       8      final  \-      +15.3   0.0     +13.6  \-        \-   \-
3.1-t9            2026-12-24  b7a216d  8      final  \-      +17.4   0.0     +12.9  \-        \-   \-
3.1-signoff       2026-12-24  b7a216d  8      final  67,194  +17.6   0.0     +12.5  0         0    10,413.1
3.1-release       2026-12-24  2a276aa  8      final  67,194  +17.6   0.0     +12.5  0         0    10,413.1
3.2-run2          2026-12-24  \-       8      final  \-      +14.9   0.0     +12.9  \-        \-   \-
3.2-run6          2026-12-24  f2c638d  8      final  \-      +17.4   0.0     +12.9  \-        0    \-
3.2-signoff       2026-12-24  f2c638d  8      final  68,976  +18.4   0.0     +12.5  0         0    10,670.0
3.3-run1          2026-12-24  \-       8      final  \-      -58.5   -87.0   +12.9  \-        0    \-
3.3-run2          2026-12-24  \-       8      final  \-      +17.4   0.0     +12.9  \-        0    \-
3.3-run3          2026-12-24  259b5f5  8      final  \-      +17.4   0.0     +12.9  \-        0    \-
3.3-signoff       2026-12-24  259b5f5  8      final  68,976  +18.3   0.0     +12.5  0         0    10,670.0
3.3-release       2026-12-25  5475387  8      final  68,976  +18.3   0.0     +12.5  0         0    10,670.0
3.3-make-signoff  2026-12-26  fdaafa7  8      final  68,976  +18.3   0.0     +12.5  0         0    10,670.0
================  ==========  =======  =====  =====  ======  ======  ======  =====  ========  ===  ========

The sign-off runs count placed cells as the sign-off command does, without
taps and fillers, so their count is lower than the flow's. The
margins-route run gives the flow's count, and its slacks are those of
``signoff run --only slack,electrical,clocks`` on its routed layout.

The eco-1.1 run is the change of release 1.1 on the final database of
margins-route's layout as released in 1.0 (runs/eco_1_1.rst). Its cells
are the sign-off's count with the 243 added cells, and its slacks are those
of its whole sign-off.

The runs at commit a572995 give LANES from make, on RTL whose default was
still 8. The margin and repair runs used trial copies of the placement
script on the floorplans of the place runs, and the repair step was then
committed (03f31dd). The final run is the committed flow from synthesis
on, with LANES at its new default of 10, and its placement is identical
to lanes10-repair. Overflow is counted against the real track capacity.
Global routing reports about 1,100 gcell edges above the capacity that
remains after its 25% adjustment, all with free tracks.

The 2.0 runs are release 2.0's flow from its first synthesis
(runs/lanes8_floorplan.rst). 2.0-final gives the flow's own view of the
routed-database repair stage, and 2.0-signoff the whole sign-off of the
same layout (runs/lanes8_signoff.rst), whose count of placed cells equals
the flow's. Overflow is counted against the real track capacity; the
adjusted-capacity excess of 2.0-final's global route was 1,513 tracks.

Timing through the SRAMs rests on the typical-only Liberty view of
``fakeram_256x64``, so every path through a macro is an estimate.

2 Records
=========

The runs that decided something are described in the records below.

============================  =============================================
Record                        Runs
============================  =============================================
``lanes-sizing.rst``          lanes8-place, lanes9-place, lanes10-place
``lanes10-margin.rst``        lanes10-margin
``lanes10-repair.rst``        lanes10-route, lanes10-repair, lanes8-repair,
                              lanes9-repair, lanes10-final
``signoff_first.rst``         signoff-first
``sram_power.rst``            power and drop of signoff-first, SRAMs at 3 mW
``clock_tree.rst``            clock trees of signoff-first, measured
``signoff_second.rst``        signoff-second
``margins.rst``               margins-route, against signoff-second
``release_1_0.rst``           release-signoff, release-bars
``eco_1_1.rst``               eco-1.1: the change of release 1.1, its
                              bounds and results
``lanes-throughput.rst``      workload profiles at 8 and 10 lanes: where
                              the cycles go
``lanes8_floorplan.rst``      2.0-place, 2.0-final: outline, grid and
                              floorplan trial of release 2.0
``lanes8_signoff.rst``        2.0-signoff: first whole sign-off of 2.0, drop
                              by region and margins
``release_1_1.rst``           the release runs of 1.1
``release_2_0.rst``           the release runs of 2.0
``cycle_count_probe.rst``     the workload's cycles at four ``clk_core``
                              periods: what the count depends on
``power_analysis_3_0.rst``    3.0's workload power by class, unit and
                              clock, and each 3.1 lever's expected saving
``low_power_trials.rst``      3.1-t2, 3.1-t9 and the other routed trials
                              of 3.1's power levers (t1 to t11)
``low_power_signoff.rst``     3.1-signoff: first whole sign-off of 3.1 and
                              its record run
``ci_timing.rst``             CI's steps timed on dry runs, and the
                              step lists with 3.1 and 3.2
``release_3_0.rst``           the release run of 3.0
``release_3_1.rst``           3.1-release: the release run of 3.1
``spares_measure.rst``        3.1's final layout measured for 3.2: free
                              sites by unit, cell use, tight groups
``spares_stage.rst``          3.2-run2, 3.2-run6 and the other runs of 3.2's
                              insertion stage, the spare set, and
                              3.2-signoff with its record run
``release_3_2.rst``           the release runs of 3.2
``resets_eco.rst``            3.3-run1 to 3.3-run3: 3.3's edits on 3.2's
                              spares, port timing, tests, and 3.3-signoff
                              with its record run
``release_3_3.rst``           the release run of 3.3
``reset_pulse.rst``           3.3's final layout: the reset pins' paths to
                              the ports that they gate at SS, TT and FF,
                              and the shortest pulses that it covers
``make_signoff.rst``          3.3-make-signoff: the sub-makes of ``make
                              signoff`` on a clean checkout of fdaafa7,
                              every release from 1.0 to 3.3
============================  =============================================

The 3.0 trials (runs/grade1500_trial.rst) are release 3.0's flow in its
fixed outline at 666 ps: trial 1 on 2.0's RTL with 2.0's synthesis,
trials 2 and 3 with the grade's synthesis-only constraints added in two
steps (working trees ahead of d157135), trial 4 with the result packer
change as committed in d157135. Their route rows give the flow's figures
after the repair stage, with both corners in one session; cells and area
at routing were not read.

3.0-signoff is the first whole sign-off of 3.0 on the layout of trial 4
(runs/grade1500_signoff.rst), judged with the settings of e77b580, and
3.0-release the release run on a clean checkout of e77b580
(runs/release_3_0.rst), whose final DEF is the same; both give the
sign-off's counts and slacks.

The 3.1 rows are release 3.1's flow in 3.0's outline
(runs/low_power_trials.rst): t2 with the planned clock enables, t9 with
the enables widened and up to 128 registers behind one gate, as committed
in b7a216d; their slacks are the flow's after the repair stage, and the
other trials are in the record. 3.1-signoff is the whole sign-off of t9's
layout on the working build (runs/low_power_signoff.rst), and 3.1-release
the release run on a clean checkout of 2a276aa (runs/release_3_1.rst),
whose final DEF is the same.

The 3.2 rows are 3.2's insertion stage on 3.1's final database
(runs/spares_stage.rst): run 2 with spares carried far from their grid
points, run 6 as committed in f2c638d; their slacks are the flow's final
report (one session, both corners). 3.2-signoff is the whole sign-off of
run 6's layout on the working build.

The 3.3 rows are 3.3's edits on 3.2's final database
(runs/resets_eco.rst): run 1 without the two exceptions of 3.3's
constraints (its WNS and TNS are those of the two ports), run 2 with them
and without the gates of bit 1, run 3 as committed in 259b5f5; their
slacks are the flow's report on the routed database. 3.3-signoff is the whole sign-off of run 3's layout on
the working build, and 3.3-release the release run on a clean checkout of
5475387 (runs/release_3_3.rst), whose final DEF is the same. 3.3-make-signoff is 3.3's sign-off among the sub-makes of
``make signoff`` on a clean checkout of fdaafa7 (runs/make_signoff.rst),
whose final DEF is the same; the final DEFs of 1.0 to 3.2 in that run
are at their release checksums, so their rows are those of their release
runs.
