.. ============================================================================
.. lanes8_floorplan.rst: outline, grid and floorplan trial of release 2.0
.. ============================================================================

===============================================
Release 2.0: outline, grid and floorplan trial
===============================================

1 Result
========

The outline of 2.0 follows from its first synthesis at 56%: a core of
235.710 x 157.140 um in a die of 238.950 x 159.300 um (38,065 um2). The
floorplan with 1.0's arrangement in that outline was accepted: the placed
trial's global route has no gcell edge over its real capacity, and its
detailed route ended with no violation. The trial ran on to the final
stage with setup at +18.6 ps and hold at +13.9 ps in the flow's view, and
its layout is the one that 2.0's sign-off judged (runs/lanes8_signoff.rst).

2 Runs
======

All runs used 8 threads on cores 7 to 14::

  make LANES8=1 synth floorplan
  make LANES8=1 place
  make LANES8=1 final

2.1 First synthesis and outline
-------------------------------

Synthesis of the 2.0 sources (the 1.1 patch and ``LANES`` = 8)::

  cells        51964
  logic        51894
  registers    12961

The floorplan stage, with no core size set, sized the core from these
cells and the macros::

  floorplan: cells 20750.6 um2, core 235.710 x 157.140 um, die 238.950 x 159.300 um

The core size was then written into lanes8/config.tcl, and the next
floorplan gave the same outline. The die is the 38,065 um2 of the plan's
sizing figure and 5.8% under 1.0's 40,423 um2.

2.2 Grid beside the north macros
--------------------------------

The first floorplan, with the SRAM grids at 1.0's halo of 0.54 um, warned
that the rail of the row beside each north bank macro had no cut up to M5
along the macro's width (PDN-0257, eight bank SRAMs and one edge-queue
SRAM; 1.0 has the warning for its two edge-queue SRAMs only)::

  Rails beside macro g_bank\[0\].u_sram_a.u_macro have no via up over two
  pitches of the straps: VSS (28.9800, 109.6110) - (49.1100, 109.6290) on M2

The north row stands at y 110.16 um, so the macros' grid halo reaches
down to the top edge of the last row beneath them, and the cuts of that
rail fell inside it. A run with the added M6 straps left out gave the
same warnings, so they were not the cause. With a grid halo of 0.40 um,
under the rows' cut of 0.54 um, no rail lacks its cuts. The rows beside
the macros hold the lane slices, so these rails carry the lanes' current.

2.3 Placed trial
----------------

=======================  ============  ==========  ==========
Stage                    Cells (flow)  Setup (ps)  Hold (ps)
=======================  ============  ==========  ==========
Placed                   65,416        +9.5        \-
Clock tree               \-            +14.1       +5.7
Routed                   \-            +5.6        +6.9
Routed-database repair   64,486        +18.6       +13.9
=======================  ============  ==========  ==========

Placement started at 56.0% and ended at 60.7% utilization (62.1% final).
The floorplan check passed after placement and on the final layout: 922
ports on their edges, ``pt_in`` and ``pt_out`` at equal x bit for bit, a
tap in each of 1,395 short rows, 32 chains of at most 416 flops and 3,808
slice registers on their sites.

Global routing, with 1.0's adjustment of 25% on M2 to M7, reported::

  [INFO GRT-9010] 2086 gcell edges exceed the adjusted capacity by 2258 tracks; all have free tracks.
  [INFO GRT-9010] 1412 gcell edges exceed the adjusted capacity by 1513 tracks; all have free tracks.

the first line after the first global route and the second after the
incremental route that follows repair. No gcell edge is over its real
capacity. The same lines read 1,964 and 1,951 tracks for 1.0. The excess
over the adjusted capacity lies where the read-data buses cross the slice
bands beside the bank rows (y 50 to 60 um and 100 to 110 um, 462 and 468
tracks) and across the corridor's centre (x 80 to 140 um), as in 1.0.
Detailed routing went from 9,160 violations after its first pass to 0
after its eighth. The layout picture (doc/epc_engine_lanes8_routed.png)
shows the read buses filling the corridor and no open gap between the
channels and the slices.

3 Worst placed paths
====================

The worst ``clk_core`` paths of the placed trial, ideal clocks, slow
corner, 5% OCV:

=========  ==============================================================
Slack      Path
=========  ==============================================================
+9.5 ps    lane 7 ``interp_h0_q[2]`` to ``interp_low_q[12]``: 17 cells,
           a ripple chain of full adders of the interpolation product
+10.1 ps   lane 5, the same stage
+11.2 ps   fit ``peak_left_q[0]`` to ``numerator_q[3]``
+11.8 ps   fit ``profile_q[224]`` to ``magnitude_q[205]``, adder chain
=========  ==============================================================

Every one is logic depth: loads of 0.6 to 3 fF and no long wire, the
path families that set 1.0's placed slack too (+14.5 ps). None has a
cause in the floorplan, so none was changed; the repair steps of 1.0's
flow (after the tree, at global route and on the routed database) took
the design to +18.6 ps in the flow's view and +22.6 ps at sign-off, on
the fit's ``profile_q`` to ``magnitude_q`` path.

4 Bump map guard
================

The grid script stops when a bump's pad lies over anything but two M9
straps of its rail, or when a strip lacks a column of either rail. With
the VSS columns set 10 um instead of 15 um east of the VDD columns, in a
scratch build folder, the floorplan stage stopped as it should::

  Error: stage.tcl, 22 pdn: bump VSS at 23.62 29.650000000000006 lies over 1 M9 straps of its rail, not two

5 Not checked
=============

One floorplan only was routed; no other region widths or insets were
tried, since the first met the acceptance rule. A floorplan run with a
syntax error in a trial edit of the grid script stopped before the grid
and is not listed.
