.. ============================================================================
.. lanes10-repair.rst: setup repair after legalization at placement
.. ============================================================================

=========================================
Setup repair after legalization, 10 lanes
=========================================

1 Cause
=======

At 10 lanes placement ended with one failing endpoint in the read
crossbar, which takes each lane's four pixels out of the eight
read-data words by the lane's registered bank and byte selects::

  Startpoint: g_lane[1].u_lane.sel_bank_q[1]$_DFFE_PP_
  Endpoint: g_lane[1].u_lane.pix_q[1]$_DFFE_PP_
     6   16.83  108.46  104.99  104.99 v g_lane[1].u_lane.sel_bank_q[1]$_DFFE_PP_/QN (SDFHx2_ASAP7_75t_L)
     4    7.23  102.54   82.16  187.16 ^ _066331_/Y (INVx1_ASAP7_75t_SL)
    18   20.25  119.45   55.88  243.04 ^ _067253_/Y (OR3x2_ASAP7_75t_SL)
  ...
                                 -2.35   slack (VIOLATED)

The path has ten gates and 169 ps of wire over 153 um, from the select
register out to the muxes and back to the lane's slice. The select
register and its decode take 373 ps before the first mux. Before detailed placement the repair had brought every
endpoint to the period, and legalization then moved cells by up to
18 um, which cost this path its last picoseconds.

The path is the crossbar stage of the plan, a 64-to-1 select with up to
210 um of wire in one cycle. The selects reach the crossbar as 3-bit
binary indexes, which the unit interface fixes, so the decode cannot
move into the cycle before without a change of the lane and crossbar
ports. The RTL was left as it is.

2 Fix
=====

The placement script repairs setup once more after legalization, on
the legal placement, and then legalizes the few cells that the second
repair touched. That second legalization moved no cell. The same step
was tried at 8 and 9 lanes, and the placed ``clk_core`` figures before
and after it are given in the table below.

=====  ==========  ==========  ==========  ==========  ============
LANES  WNS before  TNS before  WNS after   TNS after   Cells after
=====  ==========  ==========  ==========  ==========  ============
8      -20.1 ps    -20.1 ps    +21.3 ps    0.0         64,887
9      +6.9 ps     0.0         +6.9 ps     0.0         70,691
10     -2.4 ps     -2.4 ps     +20.3 ps    0.0         76,050
=====  ==========  ==========  ==========  ==========  ============

At 9 lanes no endpoint failed after the first legalization, and the
second repair found nothing to do. At 10 lanes the ten worst endpoints
after the fix lie in the interpolation, the fit, the lane output
credits and the result port, between +20.3 and +24.1 ps, and no
crossbar path is among them.

3 Chosen design
===============

The committed flow was run again from synthesis with ``LANES`` at its
new default of 10 (lanes10-final), and its placement is identical to
the trial. The placed design at 10 lanes is given in the table below.

===============================  ============================
Figure                           Value
===============================  ============================
clk_core WNS and TNS             +20.3 ps, 0.0 ps
clk_cfg WNS and TNS              +167.4 ps, 0.0 ps
Placed cells                     76,050 (5,950 short of 82,000)
SLVT share                       12.5%
Utilization, start and placed    56.0%, 60.8%
Core                             243.000 x 162.000 um
Die                              246.240 x 164.160 um
===============================  ============================

Routing was run before and after the fix. Both routed with no DRC
violation and no overflow, and met setup and hold at both corners, as
the table below shows.

=======================  =============  =============
Figure                   lanes10-route  lanes10-final
=======================  =============  =============
Placement                before fix     after fix
clk_core setup WNS       +10.4 ps       +3.1 ps
Hold WNS                 +5.4 ps        +6.1 ps
Cells                    79,111         79,269
DRC violations           0              0
=======================  =============  =============

The routed setup slack is smaller after the fix. The clock tree and
routing stages repair setup themselves, so the placed slack does not
carry through, and the routed figure varies by about 10 ps between
placements.

4 Not checked
=============

The floorplan check after placement fails on the bump map alone, which
still follows the 8-lane outline. ``signoff run --early``, the
equivalence check and the routed checks were not run on these
databases. Paths through the SRAMs are timed with the typical-only
macro view, so they are estimates.
