.. ============================================================================
.. spares_stage.rst: release 3.2's insertion stage, its runs and figures
.. ============================================================================

==========================================
Release 3.2: the spare cells' stage runs
==========================================

Every run below starts from 3.1's final database (DEF checksum 99bb8c33)
with ``make SPARES=1 final`` at eight threads, and reads the flow's timing
at the slow corner with extracted wires (``spares/measure.tcl`` on the
final database, 3.1's measurement in runs/spares_measure.rst). The
sign-off figures of the layout kept are in section 5.

1 Plan
======

``spares/plan.py`` on 3.1's final DEF and tight paths: 85 clusters on the
20 um grid (12 x 8 squares, 200 logic cells at least), of which 16 come
from the greedy fill where the macro rows break the grid (cells up to
61.9 um from every grid point before it; after it, every logic cell lies
within 21 um of a grid point), 26 tight (SLVT logic spares), two clusters
10 um apart in each of the five squares with 80 or more tight cells, seven
flop-rich and 46 with a clock gate: 1,873 cells. No cluster was moved or
removed after a timing reading (``spares/adjust.csv`` is empty).

2 Runs
======

===  ==============================================  =======  =======  ========================================
Run  What the insertion did                           Placed   Left     Setup WNS (3.1: +17.38 ps), cause
                                                               out
===  ==============================================  =======  =======  ========================================
1    any free site; the router found no access       1,831    0        not routed: 69 pins had no access point
     point to 69 pins under 3.1's M2
2    pins need two free M2 tracks, drawn M2 kept     1,831    0        +14.92 ps (-2.46): the placer carried
     clear of 3.1's; shut-in spares retried on                         shut-in flops up to 90 um from their
     rings out to 30 um                                                grid points (c47), and ``spare_c34_tie0``
                                                                       couples 0.40 fF onto a lane's
                                                                       ``pix_q`` output: ``pix_q`` to
                                                                       ``interp_h1_q`` -2.7 ps
3    each cluster placed whole within 10 um of a     none     none     stopped: c19 and c21 fit nowhere
     centre, centres on rings out to 30 um                             within 30 um
4    spares within 10 um of their grid point, rings  1,662    169      +17.38 ps; 169 spares left out
     out to 9 um, drawn M2 kept 54 nm along and
     36 nm across the track
5    within 14 um, rings out to 12 um, drawn M2      1,750    81       +17.24 ps (-0.14)
     kept 36 nm along and 32 nm across (the
     LEF's line-end keep-out), 83 clusters
6    as 5, with the two-cluster squares that an      1,782    91       +17.38 ps; no group lost more than
     8 um merge distance keeps (85 clusters)                           0.5 ps (kept)
===  ==============================================  =======  =======  ========================================

In every kept run the tie nets routed with no violation; run 6 needed two
attempts: the first left one short between ``spare_c34_tie0`` and a 3.1
net near ``spare_c34_buf4_0``, whose site was held, and the second routed
85 low tie nets clean. ``spares/splice.py`` found all 69,974 nets of 3.1
word for word in the spliced DEF in every run.

3 Spare set of run 6
====================

1,782 cells in 85 clusters: 1,612 spares and 170 tie cells. By type and
flavour (LVT + SLVT): INVx2 118 + 52, BUFx2 59 + 26, BUFx4 126 + 58,
NAND2x1 118 + 52, NOR2x1 118 + 52, AND2x2 59 + 26, OR2x2 59 + 26, AO22x1
59 + 26, OAI22x1 58 + 25, XOR2x1 52 + 25, XNOR2x1 54 + 25, SDFHx1 298,
ICGx1 41, TIELOx1 85, TIEHIx1 85; 393 SLVT cells. The full counts by
cluster, unit and flavour are in the spare check's report
(``build/epc_engine_spares/reports/spares_check.txt``).

Left out (91): 70 SDFHx1, 8 XOR2x1, 6 XNOR2x1, 5 ICGx1 and 2 OAI22x1, in
clusters c18 to c25, c33 to c38 and c46 to c54, the lane corridor between
x 40 and 200 um and y 40 and 120 um, where 3.1's M2 leaves no site with two
free tracks over each input and room for the cells' drawn M2 within 14 um
of the grid point.

Reach (Manhattan, cell centre to the nearest spare of the type, over
67,187 logic cells; limit 20 um, clock gates 30 um):

=======  =====  ====  ====  =====
Type     Count  max   p99   mean
=======  =====  ====  ====  =====
inv      170    20.2  17.2  8.3
buf2     85     21.0  18.1  9.1
buf4     184    20.8  17.1  8.3
nand2    170    21.6  17.2  8.1
nor2     170    21.3  17.1  8.2
and2     85     21.1  18.1  9.1
or2      85     20.5  17.8  9.0
ao22     85     22.6  18.1  9.2
oai22    83     27.2  19.7  9.5
xor2     77     37.8  29.5  10.9
xnor2    79     39.8  34.4  11.0
dff      298    43.8  37.5  10.4
icg      41     41.5  38.9  16.2
=======  =====  ====  ====  =====

The logic types reach every cell within 20.2 to 22.6 um (the grid's
corners and the south inset below the macro row); the flops, XORs and
clock gates miss their reach by up to 24 um in the corridor's centre,
where they were left out. The spare check fails on these figures, and
3.2 lists them open (signoff/pending_own).

4 Timing against 3.1
====================

The flow's setup groups under 40 ps, 3.1 and 3.2 (run 6), worst slack in
ps: every one of 45 groups within -0.4 ps. The result head:
``res_tready`` to ``head_data_q`` +23.7 and +23.7, to ``read_pointer_q``
+24.4 and +24.4; the grant loop (``head_request_q`` to the lane clock-gate
enables) +20.0/+20.0, +23.0/+23.0, +25.4/+25.4, +30.2/+30.2; the largest
losses are crossbar read data into ``pix_q`` (25.2 to 24.8) and
``pipe_fx_q`` into ``interp_h0_q`` (26.4 to 26.0). Hold at FF in the flow:
+12.93 ps in both. ``spares/couplings.py`` finds no group that lost more
than 0.5 ps.

5 Sign-off of the working build
===============================

``make SPARES=1 signoff-build SIGNOFF_JOBS=6`` on the working build of run
6 (commit f2c638d's scripts, final DEF of 1,782 spares): ``SIGNOFF FAIL
epc_engine_spares: 29 passed; failed: record; not applicable: antenna,
rebuilt, levels, faults``; the record check failed only because
runs/signoff.csv held no row of 3.2 yet. A run with ``--record --only
bench,placement,exceptions,slack,power,size,routing,sdc,constrained,goals``
on the same layout wrote 3.2's rows. Figures of the whole run, 3.1's from
its release run beside them:

==============================  ==============  ==============
Figure                          3.2             3.1
==============================  ==============  ==============
Frozen against 3.1              17 of 17 items  \-
Cells added, moved, removed     1,782, 0, 0     \-
Nets rerouted                   85              \-
Power at TT (workload)          72.631 mW       72.619 mW
Leakage                         2.515 mW        2.507 mW
Clock network                   6.180 mW        6.179 mW
Switching                       12.620 mW       12.616 mW
Setup, SS                       +18.35 ps       +17.62 ps
``res_tready`` into the head    +18.4 ps        +17.6 ps
Hold, FF                        +12.46 ps       +12.46 ps
Port-register skew              13.48 ps        13.47 ps
Static drop                     2.285% (16.0    2.283% (16.0
                                mV)             mV)
Placed cells                    68,976          67,194
Cell area                       10,670.0 um2    10,413.1 um2
Wire length                     735,503 um      733,421 um
SLVT share (check-slvt)         18.44%          18.35%
==============================  ==============  ==============

Own checks: check-final, check-slvt, check-outline, check-pass-through,
check-taps, check-route, equivalence (both proofs EQUIVALENT), check-scan,
check-xstate, check-latency, check-views and check-spare-lef-pins passed;
check-spares failed on reach and is listed open (signoff/pending_own).
The head path gained 0.8 ps and the worst setup 0.7 ps although nothing
of 3.1's cells and wiring moved (frozen, every layer); where the
extraction of that path changed was not traced.
