.. ============================================================================
.. clock_tree.rst: clock trees of the 10-lane layout
.. ============================================================================

==================================
Clock trees of the 10-lane layout
==================================

1 Tree structure
================

The clock tree stage builds both trees on the placed design from a
BUFx12f root buffer, with BUFx4, BUFx8 and BUFx12f as tree buffers, clock
wires estimated on M5 and a skew target of 30 ps. The 18 SRAMs hang on
the register tree of ``clk_core`` behind the clock gates of their
wrappers, like every other gated register group.

2 Measurement
=============

``make report-clock-tree`` reads a DEF with the kit's LEF, the slow
Liberty and the functional constraints, and walks each clock from its
port through buffers, inverters and clock gates to the flops and SRAM
clock pins. Depth counts the cells between the port and a sink. Delays
are the late arrivals of the port's rising edge with propagated clocks
and without derates, so they are the tree's own delays at the slow
corner. The SPEF beside the DEF is read if there is one, otherwise the
parasitics are estimated from placement. The report passes when every
clock has at least one tree buffer and every sink is reached through
one. ``CLOCK_TREE_DEF`` names another DEF than the routed one.

3 Results
=========

The clean build of the sign-off run (flow of commit c8fe85e) was
measured after placement, after the clock tree (placement parasitics)
and after routing (extracted SPEF). The figures are given in the table
below. SRAM figures rest on the kit's typical-only SRAM view and are
estimates.

==============================  ============  ============  ============
Figure                          3_place       4_cts         6_final
==============================  ============  ============  ============
clk_core buffers                0             318           318
clk_core clock gates            967           967           967
clk_core flops, SRAMs           13,717, 18    13,717, 18    13,717, 18
clk_core depth min, max         0, 1          6, 7          6, 7
clk_core insertion min          3,496.2 ps    258.7 ps      229.1 ps
clk_core insertion mean         10,130.4 ps   276.9 ps      248.2 ps
clk_core insertion max          13,660.9 ps   295.2 ps      276.7 ps
clk_core skew                   10,164.8 ps   36.6 ps       47.5 ps
SRAM offset from flop mean      \-            +7.1 to       +2.5 to
                                              +16.6 ps      +15.7 ps
clk_cfg buffers                 0             30            30
clk_cfg flops                   524           524           524
clk_cfg depth min, max          0, 0          2, 2          2, 2
clk_cfg insertion min           439.7 ps      117.3 ps      104.2 ps
clk_cfg insertion mean          628.7 ps      119.2 ps      105.8 ps
clk_cfg insertion max           699.5 ps      120.8 ps      108.0 ps
clk_cfg skew                    259.8 ps      3.5 ps        3.8 ps
Result                          FAIL          PASS          PASS
==============================  ============  ============  ============

No inverter is placed in either tree, and ``clk_cfg`` has no clock gate.
Routing adds no tree buffer. The SRAM clock pins arrive 2.5 to 15.7 ps
after the mean of the flops, inside the spread of the flops themselves.

The spread of ``clk_core`` over all its sinks is 47.5 ps after routing,
above the 30 ps that the tree builder aims for. Sign-off checks skew at
the port registers only, where the first whole sign-off of this layout
measured 15.7 ps, so no change was made.

4 Unclocked layout
==================

The placed layout carries no tree, and the report fails on it as
expected. Every sink hangs on the port net or on a clock gate output::

  FAIL: clk_core has no tree buffer
  FAIL: 13735 of 13735 clk_core sinks are reached through no buffer
  FAIL: clk_cfg has no tree buffer
  FAIL: 524 of 524 clk_cfg sinks are reached through no buffer
  CLOCK TREE FAIL: clk_core has no tree buffer

Its delays are those of one port driver loading thousands of pins, and
are given only to show the contrast.

5 Not checked
=============

The trees were measured at the slow corner only, and hold-side arrivals
at the fast corner were not reported. The scan shift mode, in which the
clock gates are held open, was not measured.
