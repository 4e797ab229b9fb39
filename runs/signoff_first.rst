.. ============================================================================
.. signoff_first.rst: first whole sign-off of the 10-lane engine
.. ============================================================================

=======================================
First whole sign-off, 10 lanes
=======================================

1 Verdict
=========

The last whole run ended with the line below. It ran ``make signoff`` on a
fresh clone of commit c8fe85e, whose RTL sets ``LANES`` to 10 (2242a6b),
on 8 threads (cores 7 to 14) with ``-j 4``. Every stage of the flow was
reused from the run before it, so the 38 minutes were the sign-off command
and the project's own checks::

  SIGNOFF PASS epc_engine: 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults

Every check of the project's own passed after it, as the lines below show::

  PASS  check-final          PASS  check-route
  PASS  check-slvt           PASS  equivalence
  PASS  check-outline        PASS  check-scan
  PASS  check-pass-through   PASS  check-xstate
  PASS  check-taps           PASS  check-latency

The check ``record`` compared 17 figures with runs/signoff.csv, which the
run before it had written with ``SIGNOFF_FLAGS=--record`` on the same
layout (commit 31475f0, 43 minutes from the floorplan on). Nothing is
listed as pending.

2 Figures
=========

The main figures of the last run are given in the table below. Slack
is the worst of both modes, and setup is met at the slow corner with the
5% derate.

==================================  ===========================================
Figure                              Value
==================================  ===========================================
Setup slack (func, SS)              +4.6 ps, u_edge_fit.profile_q[80] to
                                    u_edge_fit.magnitude_q[52]
Hold slack (func, FF)               +6.5 ps
Setup slack (func, TT and FF)       +101.3 ps, +145.4 ps
Port register skew (clk_core, SS)   15.7 ps, limit 35.7 ps
Clock slew at registers (TT)        28.2 ps, limit 60 ps
Router violations, DRC, LVS         0, 0, 0
Static drop (VDD, VSS)              2.14%, 2.15% (15.0 mV), limit 3%
Power (workload, TT)                45.8 mW, SRAMs 15.0 mW of it
Sustained throughput                61.98% of peak (2,277 cycles)
Synthesized and placed cells        61,294 and 73,286
SLVT share                          17.65% of 73,286 cells
Utilization (start, floorplan,      56.0%, 59.1%, 62.0%
final)
Core and die                        243.000 x 162.000 um, 246.240 x 164.160 um
Slice registers off their sites     0 of 4,488 (worst 0.000 um)
Equivalence, routed netlist         proved in 17 s
==================================  ===========================================

Timing through the SRAMs rests on the typical-only view of
``fakeram_256x64``, so those paths, the power and the drop are estimates.

3 Failing items and fixes
=========================

Three earlier runs decided the last one.

The first whole run was started on the 8-lane layout and stopped after 19
minutes, when ``LANES`` was set to 10 in the RTL. Up to then it had failed
one item, which the lines below show::

  FAIL  crossings    6 of 7 items passed, 693 s
    fail synchroniser/u_cfg_bridge.request_q: u_cfg_bridge.status_acknowledge_q
    to u_cfg_bridge.u_status_ack_sync.stage1_q: stage 1 of 2 ... must feed one
    flip-flop of its own clock and nothing else, and feeds scan_out[4], ...

Scan chain 4 ended on the first stage of the status acknowledge
synchronizer. The stitching keeps a synchronizer's first stage off the end
of a chain only where a flop of the other clock drives its data pin
directly, and here the data passes an inverter after the source flop's
inverted output. At 10 lanes the chains end elsewhere and ``crossings``
passes, but the stitching still misses that case.

The second run, from a clone of commit 971acd8 at 10 lanes, ended as
follows::

  ERROR record       0 of 1 items passed, 0 s
    error run: runs/signoff.csv has no row for epc_engine: run once with
    --record, and commit it
  SIGNOFF FAIL epc_engine (not signed off): 28 passed; failed: record; ...
  FAIL  check-scan  (build/signoff/check-scan.log)
  FAIL  check-xstate  (build/signoff/check-xstate.log)
  FAIL  check-latency  (build/signoff/check-latency.log)

The record had never been written, and the three simulation checks failed
with "not found", because their scripts were committed after the clone was
made. The bump map in the configuration was renewed for the 10-lane outline
before that run, since the outline had grown from 235.71 x 157.14 um to
243.00 x 162.00 um of core. The sign-off target then got
``SIGNOFF_FLAGS``, the third run recorded its figures on a clone that held
the scripts, and runs/signoff.csv was committed from it. The layout was the
same in the last three runs, so every figure above is shared by them.

==============  ==========================  =======================  ===================
Item            Second run                  Third run (--record)     Last run
==============  ==========================  =======================  ===================
Verdict         SIGNOFF FAIL                SIGNOFF PASS             SIGNOFF PASS
record          ERROR, no runs/signoff.csv  N/A, 15 figures written  PASS, 17 of 17
check-scan      FAIL, script missing        PASS                     PASS
check-xstate    FAIL, script missing        PASS                     PASS
check-latency   FAIL, script missing        PASS                     PASS
Other checks    28 passed                   28 passed                28 passed
==============  ==========================  =======================  ===================

4 Own checks on bad inputs
==========================

Each check of the project's own was seen to fail once on an input made
bad on purpose, as the table below shows. The inputs were edited copies
of the 8-lane final or routed DEF, and are not kept. A missing or
unreadable input fails every one of these checks.

======================  ==========================================  ==========================
Check                   Bad input                                   Result
======================  ==========================================  ==========================
check_slvt.tcl          every LVT cell renamed to its SLVT twin     FAIL, 34.05% of 62,022
check_outline.tcl       die 10 um wider                             FAIL, ratio 1.5628
check_outline.tcl       DEF missing                                 FAIL, cannot read
check_pass_through.tcl  pt_out[0] and pt_out[1] exchanged on the    FAIL, 3 pin faults and
                        north edge, pt_out[5] and pt_out[6]         2 bits leaving at the
                        exchanged on their nets                     wrong port
check_taps.tcl          both taps of ROW_125_2 (13.07 um) removed   FAIL, short row bare
check_route.tcl         routing of pt_out[5] removed, one DRC       FAIL, 1 violation,
                        violation reported, setup at -12.4 ps       1 unrouted net, slack
equivalence             reference at 10 lanes against the 8-lane    exit 1, 2,203 registers
                        routed netlist                              without partner
======================  ==========================================  ==========================

With a pending row ``epc_engine:slack:setup/func/SS``, the route check
passed the same -12.4 ps, as it should.

5 SRAM power and drop
=====================

The requirements take each active SRAM at 3 mW for the drop, and the runs
above took the SRAMs at their Liberty power alone. On the workload an
active bank drew 1.65 mW by that view and an idle one 0.16 mW, so the
drop of 2.15% rests on less than the requirements ask. A run of
``power`` and ``ir`` alone, with 3 mW added to every SRAM under
``power.macro_mw`` in an uncommitted copy of the configuration, gave the
figures in the table below.

==================  ===============  ==========================
Figure              Liberty alone    3 mW added to every SRAM
==================  ===============  ==========================
Power (workload)    45.8 mW          99.8 mW
SRAM power          15.0 mW          69.0 mW
Drop, VDD           2.14%            2.48% (17.3 mV)
Drop, VSS           2.15%            2.92% (20.5 mV)
==================  ===============  ==========================

That trial counts every SRAM as active and errs high by the Liberty share.
Both rails stay within 3%, but VSS is above the 2.5% at which the plan
moves the bumps to a 40 um pitch, and it leaves the chip level under 0.1%
of the supply. The SRAM power figure of the configuration is set with the
power grid, so the trial's value was not committed.

6 Not checked
=============

The kit's DRC deck ran on 85 of the die's 425 windows of 10 um, and 66,283
markers of 16 rules that stock blocks also break were not judged. The
SRAMs have no layout and were taken as their LEF pins in DRC and LVS, and
the LVS is a trace of metal and vias to the cells' pins with no device
extracted. The kit has no antenna rules, so no antenna was checked. The
``rtl`` check proved all but 84 of 44,480 compare points, which rest on
20,000 random cycles. Glitch power is left out of the power figure.

The hand-off views of ``make views`` (LEF abstract, netlist, SDC of each
mode, Liberty and SPEF of SS, TT and FF) were built from the final
database but are not judged by sign-off. The kit has one set of
extraction rules, so the three SPEF files hold the same parasitics.
