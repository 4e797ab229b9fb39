.. ============================================================================
.. margins.rst: setup and hold margins of the routed layout
.. ============================================================================

======================================
Setup and hold margins of the layout
======================================

1 Aim
=====

The chip times its twelve engines flat, where hold inside a block reads a
few ps worse than in the block's own run. The block therefore keeps 15 ps
of setup slack at the slow corner and 10 ps of hold slack at the fast
corner at sign-off (specification, section 11). The layout signed off at
b0921fe had +4.6 ps of setup and +6.5 ps of hold.

2 Paths before
==============

The 20 worst endpoints of ``clk_core`` were read from the sign-off run of
b0921fe, with its layout and parasitics, one corner a session in
OpenROAD with the functional constraints.

Setup at SS. All 20 end on ``u_edge_fit.magnitude_q`` (+4.6 to +12.0 ps).
Each path starts at ``profile_q`` and runs through a ripple carry chain of
13 full adders (FAx1, SLVT), about 450 ps of the 600 ps of data arrival.
Logic depth is set by synthesis and is the same in every layout. The
layout added clock skew against the path: the launching flop of the worst
path was clocked at 273.9 ps and the capturing flop at 211.3 ps (early,
derated), and the two shared so little of the tree that reconvergence
gave back only 11.1 ps. Distance from the slices or the east strip plays
no part, since both flops sit in the fit region.

Hold at FF. The worst endpoint was the write data of the SRAM
``g_bank[2].u_sram_a`` (+6.5 ps, and +7.6 and +9.7 ps on two more bits),
where the clock reaches the macro behind its gate later than the loader's
flops. The other 17 are scan inputs of neighbouring flops (+7.1 to
+9.1 ps), where a flop's output goes straight into the next flop's scan
input. The flow repaired hold to a margin of 5 ps after global routing
and did nothing after detailed routing, so sign-off read the routed
layout at about the flow's margin.

A third cause lay in the flow's reports. The route stage timed the
layout after ``extract_parasitics`` without ``-for_timing``, which leaves
the timer without wires, so its report read +29.6 ps of setup and
-24.1 ps of hold on a layout that sign-off read at +4.6 and +6.5 ps.
With the extracted wires the flow reads +0.6 ps and +6.8 ps on the same
layout, within 4 ps of sign-off.

3 Fixes
=======

The following changes went into one run.

- The route stage writes ``5_1_route``, and a new stage (``flow/eco.tcl``)
  repairs timing on the routed database at both corners on extracted
  wires, aiming at 15 ps of setup and 12 ps of hold, refills the rows,
  checks the routing and writes ``5_route``. Hold is aimed 2 ps above the
  target because the flow's extraction reads hold about as sign-off does,
  and setup carries no allowance because the flow reads setup a few ps
  worse than sign-off.
- The route and repair stages time with ``-for_timing`` extraction.
- The scan chains were stitched anew, each synchronizer's second stage
  behind its first (commit 0275404), which changes placement and the
  clock tree.

4 Results
=========

The flow from the floorplan on, at commit 438b652, was timed by
``signoff run --only slack,electrical,clocks`` (both passed). The table
below compares the two layouts.

==============================  ============  ============
Figure                          b0921fe       438b652
==============================  ============  ============
Setup, ``clk_core``, SS         +4.6 ps       +24.0 ps
Hold, ``clk_core``, FF          +6.5 ps       +13.3 ps
Hold, ``clk_cfg``, FF           +12.6 ps      +16.6 ps
Worst port output, SS           +42.4 ps      +107.1 ps
Flow setup, routed (own view)   \-            +16.7 ps
Flow hold, routed (own view)    \-            +6.7 ps
Flow setup after repair         \-            +16.6 ps
Flow hold after repair          \-            +13.7 ps
Hold buffers of the repair      \-            2,020
Cells (flow count)              76,050        74,772
Utilization, final              62.0%         62.3%
SLVT share                      17.65%        16.8%
==============================  ============  ============

Setup. The 20 worst endpoints at SS now read +24.0 to +30.4 ps: 15 on
``magnitude_q``, 2 on ``remainder_q``, 2 on ``numerator_q`` and 1 on
``u_result_packer.head_data_q``. The worst path has the same adder chain,
but its two flops now share more of the tree, and reconvergence gives
back 27.2 ps. The gain therefore comes from the new placement and tree,
not from the repair, which found setup above its aim of 15 ps in its own
view and left it. The repair stage holds the aim in a later layout where
placement falls less well.

Hold. The repair inserted 2,020 hold buffers and raised hold from +6.7
to +13.7 ps in the flow's view. At sign-off the 20 worst endpoints at FF
read +13.3 to +14.1 ps, all scan inputs of the lanes and the fit unit;
the SRAM write data no longer appear among them.

5 Open
======

Drawn-rule checks and static drop of this layout were not read in this
run. They are judged by the whole sign-off run of the release. The
setup margin rests on a ripple carry chain that synthesis builds in the
fit unit; a wider margin there would need a faster adder, which is a
change of synthesis or RTL and was not made.
