.. ============================================================================
.. lanes8_signoff.rst: first whole sign-off of release 2.0, drop and margins
.. ============================================================================

====================================================
Release 2.0: first whole sign-off, drop and margins
====================================================

1 Result
========

The first whole sign-off of 2.0, on the layout of the floorplan trial
(runs/lanes8_floorplan.rst, commit d3dbfcd), passed every check but the
record, which had no row for ``epc_engine_lanes8`` yet, and all eleven
own checks passed. The drop is 2.15% at worst, and at most 0.76% in the
pair channels and 0.52% in the east strip. Setup at SS is +22.6 ps and
hold at FF +12.1 ps, above the block's margins of 15 and 10 ps, so the
trial's layout was kept and no closure run followed. The record row was
then written by a whole run with ``--record`` on the same layout, which
gave the same figures and SIGNOFF PASS epc_engine_lanes8: 28 passed; not
applicable: frozen, antenna, rebuilt, levels, faults, record.

2 Runs
======

::

  make LANES8=1 signoff-build
  signoff run signoff/epc_engine_lanes8.toml -D build=build/epc_engine_lanes8 -j 4 --record

The first gave::

  SIGNOFF FAIL epc_engine_lanes8 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
  error run: runs/signoff.csv has no row for epc_engine_lanes8: run once with --record, and commit it

and PASS for check-final, check-slvt, check-outline, check-pass-through,
check-taps, check-route, equivalence, check-scan, check-xstate,
check-latency and check-views.

3 Drop
======

Sign-off's ir check, typical corner at 0.7 V, every SRAM charged 1.4 mW
above its Liberty power, fed at the 144 points a rail of the bump map of
2.0::

  drop/VDD  2.1544 % (at most 3), 15.1 mV at rebuffer243 (156.519, 5.67)
  drop/VSS  1.9239 % (at most 3), 13.5 mV at hold14740 (156.573, 5.94)

The worst drop by region was read from the check's per-cell voltages
(ir/VDD.voltage.csv and ir/VSS.voltage.csv of the run), with the regions
of the 2.0 floorplan:

=================================  ==============  ==============
Region                             VDD             VSS
=================================  ==============  ==============
Pair channels 0, 1 and 3           0.47 to 0.54%   0.45 to 0.47%
Pair channel 2 (plain grid)        0.76%           0.71%
East strip                         0.52%           0.47%
Lane corridor                      0.67%           0.59%
West strip                         0.55%           0.44%
Bank rows (over the macros)        0.73%           0.62%
North and south insets             2.15%           1.92%
=================================  ==============  ==============

1.0 read 2.70% (18.9 mV) on VSS in pair 1's north channel. In 2.0 the
channels with added straps read a fifth of that, and the channel under
the pass-through bus, which keeps the plain grid, 0.76%. The worst cells
now lie in the south inset at x 156.5 um, among the pass-through's first
stage, its repair buffers and hold buffers, packed in 16 rows under the
bus, where the bench drives ``pt_in`` with a new random word on every
cycle. At 2.15% the drop is
under both the 3% limit and the plan's 2.5% mark, so the grid was kept.

4 Timing
========

============================  ==========================================
Figure                        Sign-off of 2.0
============================  ==========================================
Setup, SS                     +22.6 ps, fit ``profile_q[208]`` to
                              ``magnitude_q[184]``
Setup, TT and FF              +112.8 ps and +152.4 ps
Hold, FF                      +12.1 ps, tile loader ``wr_data_q[32]``
                              to the write data of bank 3's SRAM B
Hold, TT and SS               +19.8 ps and +28.9 ps, fit
                              ``profile_q[112]`` to the scan input of
                              ``profile_q[135]``
Shift setup, SS               +6.72 ns
Port-register skew, clk_core  5.4 ps SS, 6.2 ps TT, 6.5 ps FF
============================  ==========================================

The routed-database repair of 1.0's flow took setup from +5.6 to +18.6 ps
and hold from +6.9 to +13.9 ps in the flow's view with 1,810 hold buffers
(1.0: 2,020); sign-off read setup 4.0 ps better and hold 1.8 ps worse
than the flow's view.

5 Other figures
===============

Power on the workload at TT is 67.73 mW (goal at most 71.1 mW; 1.1: 71.2
mW), 38.95 mW of it in the macros. Synthesized cells 51,946, placed cells
64,486, cell area 10,193.9 um2, wire length 717,840 um. Coverage 99.8% of
lines and 98.9% of branches (1.1: 99.8% and 99.6%); the branches left
are in the site generator. Mutants: 27 of 30
and 19 of 20 caught; the survivors are described in the test plan.
51 of 40,640 compare points of the rtl check rest on random cycles. The
hand-off views read back within 0.72 ps of the netlist at SS and 0.35 ps
at FF.
