.. ============================================================================
.. grade1500_trial.rst: trial of release 3.0, RTL to routing at 666 ps
.. ============================================================================

==========================================
Release 3.0: the trial at 666 ps
==========================================

1 Runs
======

Every run is ``make GRADE1500=1 route`` at 8 threads in the grade's fixed
outline (core 236.520 x 157.680 um, section 2), with the functional
constraints at 666 ps from the start. Register groups come from
``make GRADE1500=1 report-path-groups`` (scripts/report_path_groups.tcl):
every ``clk_core`` setup endpoint under a margin on its worst path, at
the slow corner alone, grouped by start and end register with bit indices
dropped. After the tree they use propagated clocks and extracted wires.
The flow's own repair stage times both corners in one session, which
reads the port paths differently (up to 25 ps either way), so the groups
are taken from the one-corner report, as sign-off times one corner at a
time.

==========  =====================================  ======  ========  ======  =======  ========  ======
Run         Change                                 Cells   Placed    Tree    Routed   Repaired  Worst
                                                   synth   WNS       WNS     WNS      WNS       group
==========  =====================================  ======  ========  ======  =======  ========  ======
trial 1     2.0's RTL, synthesis as for 2.0        53,089  +7.4      +2.2    -6.9     -4.8      +6.6
trial 2     synthesis with a late derate of 10%    53,587  +14.6     +1.4    +7.0     +12.0     -5.7
trial 3     and without the reset's one-gate       53,495  +12.1     +7.5    +10.4    +16.2     +11.8
            paths to the stream outputs
trial 4     and the result packer change           53,675  +14.4     +11.2   +8.8     +15.5     +15.4
==========  =====================================  ======  ========  ======  =======  ========  ======

WNS are the flow's figures in ps (placed: ideal clocks; the others: both
corners in one session). The worst group is the one-corner report on the
repaired routed layout. Trial 4's global route had no gcell edge over its
real capacity (1,850 edges over the adjusted capacity by 1,980 tracks,
all with free tracks; 2.0's trial 1,513), its detailed route and repair
left no violation, and its floorplan and route checks passed; the other
trials' routes were not read for overflow. Trial 1 gave the outline: 53,089 cells, 12,961 registers
(12,435 on ``clk_core``), 8,205.3 um2 of cells and 20,845.6 um2 with the
macros.

2 Trial 1: 2.0's RTL at 666 ps
==============================

Placed trial, every group under the 15 ps margin (1,209 endpoints under
63 ps in 71 groups):

=========================================================  =====  =========
Group                                                      Ends   Worst, ps
=========================================================  =====  =========
lanes: ``pipe_fx_q`` -> ``interp_h0_q``                    13     +7.4
fit: ``magnitude_q`` -> ``weight_q``                       39     +8.7
lanes: ``pix_q`` -> ``interp_h1_q``                        26     +10.1
fit: ``remainder_q`` -> ``remainder_q`` (divide steps)     21     +10.9
fit: ``profile_q`` -> ``magnitude_q``                      179    +11.0
lanes: ``pipe_fx_q`` -> ``interp_h1_q``                    9      +11.1
fit: ``numerator_q`` -> ``first_remainder_q``              19     +12.1
fit: ``denominator_q`` -> ``remainder_q``                  42     +12.2
result FIFO: ``res_tready`` -> ``head_data_q``             64     +12.2
registers: ``tiles_q`` -> ``tiles_q`` (status count)       4      +12.4
lanes: ``pipe_fy_q`` -> ``interp_low_q``                   9      +13.2
lanes: ``interp_low_q`` -> ``interp_sample_q``             22     +13.8
``u_edge_queue.head_q`` -> ``u_site_generator.final_q``    1      +13.9
lanes: ``interp_h1_q`` -> ``interp_low_q``                 17     +14.1
lanes: ``interp_h0_q`` -> ``interp_low_q``                 9      +14.6
fit: ``peak_centre_q`` -> ``denominator_q``                5      +14.9
=========================================================  =====  =========

On the repaired routed layout 1,901 endpoints in 132 groups lay under 63
ps, the worst the interpolation (``interp_h0_q`` -> ``interp_low_q`` +6.6
ps, ``interp_low_q`` -> ``interp_sample_q`` +6.7 ps), the fit
(``magnitude_q`` -> ``weight_q`` +7.1 ps, ``peak_left_q`` ->
``denominator_q`` +7.8 ps), the grant loop's request heads into clock-gate
enables (+9.2 ps) and the lanes' output FIFO into the fit's profile (+9.3
ps).

Cause. The second add of the interpolation (16 bits) was built as a chain
of twelve full adders, about 440 ps, launched 42 ps late against its
capture by the clock tree (17 ps credited back): synthesis had built the
register paths just fast enough for ideal clocks. It also judged the
clock missed by 60 ps because of one path, the core reset through one AND
gate to ``pix_tready`` (its note FLOW-046), to which it adds the clock
tree's depth; the same note stands in the synthesis logs of 1.0, 1.1 and
2.0 (misses of 50 to 53 ps there).

Change, trial 2: synthesis alone reads a late derate of 10% in place of 5%
(constraints/epc_engine_grade1500_synth.sdc). Every register group rose
above +17 ps after routing; the port group ``res_tready`` ->
``head_data_q`` fell to -5.7 ps, and synthesis still judged the clock
missed by 63 ps.

Change, trial 3: the same file leaves the reset's paths to
``pix_tready``, ``edge_tready`` and ``res_tvalid`` out of synthesis. Its
estimate then met 666 ps with 1 ps to spare, and its latest path became
the grant loop (a request head into a clock-gate enable). Every register
group read +17.9 ps or more after routing; only the result FIFO's port
group stayed under the margin (``queue_count_q`` +11.8 ps, ``head_data_q``
+11.9 ps, ``head_last_q`` +13.2 ps).

3 Trial 4: the result FIFO head
================================

The stream ready has 285 ps from its pin to the registers at 666 ps. In
the packer of 2.0 it passes the head's free flag and the load enables of
the head and pointers before it reaches 65 data inputs. The grade's
change (grade1500/rtl/result_packer.patch) computes each steered
register's next value for a head that leaves and for one that stays, and
the stream ready only selects between the two. The synthesized netlist is
proved equal to 2.0's register by register (``make
grade1500-against-2.0``); with ``queue_read_stay`` written wrongly the
proof answered NOT-EQUIVALENT.

Repaired routed layout, the groups under 40 ps (233 endpoints in 38
groups), first lines::

  +15.4   64  res_tready -> u_result_packer.head_data_q
  +16.3    4  res_tready -> u_result_packer.queue_count_q
  +16.4   20  g_lane.u_lane.item_q -> g_lane.u_lane.queue_q
  +17.8   10  g_lane.u_lane.pix_q -> g_lane.u_lane.interp_h1_q
  +24.6    1  u_edge_fit.peak_left_q -> u_edge_fit.denominator_q

Placed, the worst group read +14.4 ps (``pipe_fx_q`` ->
``interp_h1_q``), within the plan's mark of -33 ps. No other RTL stage was
added: the plan's rows for the interpolation, the fit, the divide, the
lanes' sample points, the crossbar and the clock-gate enables read +16 ps
and more at routing, so their stages and the latency of 21 cycles stay.

4 Grant loop
============

The loop stays one cycle. Its worst path on trial 4's repaired routed
layout, lane 7's request head through the winner search into the
arbiter's address register (``rd_addr_q[40]``), has +36.0 ps: 517 ps of
data path from the clock pin, of which 138 ps are one OR2 at the end of a
long wire across the corridor after a BUFx4f; launch 268.7 ps against a
capture of 224.5 ps after the edge (44 ps, 10.5 ps credited back). The
request heads into the lanes' in-flight counts read +36.4 ps and into
their room flags +38.5 ps (trial 3). The round pop and the deal keep
their one-cycle handshakes without a scheme; their groups do not appear
under 40 ps. Request copies at the bank groups, a clock branch of their
own and SLVT first were not needed and were not built.
