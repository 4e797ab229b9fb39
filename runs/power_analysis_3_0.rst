.. ============================================================================
.. power_analysis_3_0.rst: where release 3.0's workload power goes
.. ============================================================================

==========================================
Release 3.0: where the workload power goes
==========================================

1 Run
=====

Release 3.0 draws 76.10 mW on the workload at TT. The split below is the
basis for the levers of release 3.1's power recovery (Edge placement
checker engine: architecture, sections 15.2 and 15.3, called the plan
below). It was
read from the whole sign-off of the working build of 3.0 (checkout
a94c5b8, final DEF md5 55105f08db4bbfb3e2234ae4f92f3176, equal to the
release's), run as ``signoff run signoff/epc_engine_grade1500.toml -D
build=build/epc_engine_grade1500 -j 4``. Its ``report.json`` gave the
verdict PASS, ``power_mw`` 76.102 and these items and notes of the power
check::

  pass  annotated        100 % (at least 95), of 285987 pins
  pass  total            76.1 mW on the run test=workload,seed=1,lanes=8, mode func, corner TT
  note: activity comes from a run without cell delays, so glitch power is left out
  note: the power of fakeram_256x64 is only what Liberty and power.macro_mw state,
        if anything, so power and IR drop are estimates

The split was then made from that run's instance table
(``power/instances.tsv``), its workload activity
(``activity/activity.tcl``, a toggle rate and a duty for each pin) and
the build's final netlist::

  python3 scripts/report_power_split.py build/signoff/epc_engine_grade1500 \
      build/epc_engine_grade1500/6_final.v --sram-charge 1.69 \
      --before build/epc_engine_grade1500/3_place.v \
      --out build/power_split_test/power_split_3_0_3_place.txt

The same command was run with ``--before`` set to the netlists after the
clock tree (``4_cts.v``) and after global routing (``5_1_route.v``) for
the repair figures of section 7.

The figures rest on the sign-off's zero-delay activity run, so glitch
power is left out, and on the SRAMs' typical-only Liberty view plus the
charge of 1.69 mW that the sign-off configuration adds to each SRAM. The
SRAM figures are estimates.

2 Method
========

The instance table carries no SRAM charge: its rows sum to 45.68 mW, and
18 SRAMs at 1.69 mW (30.42 mW) bring the total to the 76.10 mW of the
report. The script adds the charge, checks that total against the
report's ``power_mw`` within 0.1 mW and stops with an error otherwise.

Cells are classed from the netlist. The clock network is found by a walk
from ``clk_core`` and ``clk_cfg`` through buffers, inverters and clock
gates (``ICG`` cells) to the flip-flop and SRAM clock pins. A flop
reached without passing a gate is clocked every cycle. The switching
power of a clock net is booked to its driver, so the clock buffers'
figure includes the clock nets, and each gate's figure includes its
gated net. Hold buffers are the cells that the repair stage inserted
under the name ``holdN``, and every other cell is combinational.

Registers, SRAMs and named gates belong to the unit of their instance
name (``u_cfg_bridge``, ``g_lane[*].u_lane``). A synthesized gate
(``clockgate$_N``) belongs to the unit of most of its sinks. A
combinational cell belongs to the units whose registers, SRAMs or gates
its forward cone reaches, and is split evenly among them when there are
several. A cell whose cone reaches only output ports takes the units of
its input cone instead.

3 Power by class
================

The table below gives the workload power of each class.

==================  ========  ========  ======
Class               Cells     mW        Share
==================  ========  ========  ======
SRAM Liberty        18        14.47     19.0%
SRAM charge         18        30.42     40.0%
Flip-flops          12,961    11.06     14.5%
Clock buffers       270       5.52      7.3%
Clock gates         861       2.38      3.1%
Combinational       47,667    11.15     14.6%
Hold buffers        4,370     1.09      1.4%
Total                         76.10     100%
==================  ========  ========  ======

These agree with the plan's section 15.2 (14.5, 12.2 with the hold
buffers, 11.1, 5.5 and 2.4 mW).

4 Power by unit
===============

The units' shares, largest first, are listed below in mW. The SRAM rows
hold the logic that drives the macros' address and data pins.

====================  ======  ======  =====  =====  =====  =====  =====
Unit                  SRAM    Charge  Flops  Clock  Gates  Logic  Hold
====================  ======  ======  =====  =====  =====  =====  =====
Banks, read half a    12.58   13.52   0.00   0.00   0.09   0.32   0.02
Banks, half b         1.30    13.52   0.00   0.00   0.02   0.29   0.02
``g_lane[*].u_lane``  0.00    0.00    4.80   0.00   1.23   5.50   0.06
Clock tree            0.00    0.00    0.00   5.52   0.00   0.00   0.00
``u_pass_through``    0.00    0.00    1.85   0.00   0.00   2.44   0.69
``u_edge_queue``      0.59    3.38    0.11   0.00   0.03   0.09   0.15
``u_edge_fit``        0.00    0.00    1.39   0.00   0.63   1.24   0.04
``u_read_crossbar``   0.00    0.00    0.96   0.00   0.00   0.18   0.00
``u_cfg_bridge``      0.00    0.00    0.99   0.00   0.01   0.03   0.00
``u_site_generator``  0.00    0.00    0.41   0.00   0.23   0.17   0.00
``u_bank_arbiter``    0.00    0.00    0.09   0.00   0.02   0.68   0.00
``u_tile_loader``     0.00    0.00    0.16   0.00   0.03   0.11   0.10
``u_result_packer``   0.00    0.00    0.21   0.00   0.09   0.08   0.01
``u_regs``            0.00    0.00    0.07   0.00   0.00   0.01   0.00
====================  ======  ======  =====  =====  =====  =====  =====

The banks and the edge queue total 41.7 and 4.4 mW, the lanes 11.6 mW
and the pass-through 5.0 mW. The reset synchronizers draw under 0.01 mW.

5 Flops clocked every cycle
===========================

Of the 12,961 flops, 2,163 on ``clk_core`` (4.96 mW) and 524 on
``clk_cfg`` (0.16 mW) are clocked every cycle. The largest register
groups are listed below. Toggles are transitions a clock cycle at the D
pin, the mean over the group's bits.

===================================  =====  ======  ==========
Register                             Flops  mW      D toggles
===================================  =====  ======  ==========
``u_read_crossbar.rdata_q``          512    0.964   0.063
``u_pass_through.stage2_q``          288    0.956   0.500
``u_pass_through.stage1_q``          288    0.895   0.501
``u_cfg_bridge.shadow_q``            188    0.344   0.000
``u_cfg_bridge.staging_q``           188    0.344   0.000
``g_lane[*].u_lane.out_read_q``      72     0.158   0.087
``g_lane[*].u_lane.out_write_q``     72     0.156   0.087
``u_result_packer.head_data_q``      64     0.130   0.032
``g_lane[*].u_lane.pipe_valid_q``    56     0.121   0.125
``g_lane[*].u_lane.pipe_null_q``     56     0.099   0.034
Other groups on ``clk_core``         379    0.792
``clk_cfg`` groups                   524    0.161
===================================  =====  ======  ==========

The groups of lever 1 and the pass-through draw what the plan's section
15.2 gives them. Their data toggles at twice the rates given there
(0.50 and 0.063 toggles a cycle in place of a quarter and 3% of the
cycles). The shadow and staging flops did not change in the workload at
all, and draw 1.83 uW each. The crossbar's read-data flops draw
1.88 uW each, and the pass-through's 3.3 uW.

6 Clock gates and the clock network
===================================

The 861 gates clock 10,274 flops and the 18 SRAMs, 12 sinks a gate on
average. Grouped by the register of most of their sinks, the largest
groups are listed below. Duty is the fraction of the time that the
enable pin is high, and it matches the fraction of clock pulses passed.

=====================================  =====  =====  =====  ========  ========
Register of the sinks                  Gates  Sinks  Duty   Gates mW  Sinks mW
=====================================  =====  =====  =====  ========  ========
``g_lane[*].u_lane.head_request_q``    48     696    0.418  0.212     0.791
``g_lane[*].u_lane.queue_q``           64     736    0.308  0.189     0.500
``g_lane[*].u_lane.out_fifo_q``        144    1,224  0.043  0.155     0.331
``g_lane[*].u_lane.pix_q``             24     320    0.390  0.116     0.455
``g_lane[*].u_lane.item_q``            23     344    0.390  0.102     0.308
Bank SRAMs, half a                     8      8      0.355  0.092     12.584
``u_site_generator.site_memory``       75     945    0.013  0.091     0.031
``u_result_packer.queue_q``            75     975    0.013  0.090     0.051
``u_edge_fit`` groups                  197    2,633  0.195  0.629     1.349
=====================================  =====  =====  =====  ========  ========

Every gate of ``u_edge_fit`` runs at the duty of a new record. Of the
861 gates, 814 share their enable net with at least one other gate, on
242 nets. All but one gate of each such net (572 gates) draw 1.609 mW,
of which 0.905 mW is internal power, at a mean duty of 0.187.

The clock network is split below. A flop's clock pin is part of its
internal power in the Liberty view and cannot be separated from it.

======================================  ======  ========  =========  =====
Part                                    Cells   Internal  Switching  Total
======================================  ======  ========  =========  =====
``clk_core`` tree above the gates       233     1.925     3.477      5.403
Of which the leaf buffers               196     1.599     3.059      4.659
``clk_core`` buffers below gates        18      0.031     0.024      0.055
``clk_cfg`` tree                        19      0.022     0.044      0.065
Clock gates                             861     1.326     1.037      2.383
Flops clocked every cycle               2,687   4.763     0.351      5.119
Flops behind a gate                     10,274  5.146     0.782      5.940
======================================  ======  ========  =========  =====

The leaf buffers of ``clk_core`` drive 3,024 sinks (2,163 flops and 861
gates), so each sink costs 1.01 uW of leaf net switching.

7 Repair
========

The repair cells are listed below. A hold buffer is on an input port
path when its input cone reaches a port without passing a register. By
the unit table, the hold buffers lie mostly in the pass-through
(0.69 mW), the edge queue (0.15 mW) and the tile loader (0.10 mW).

=======================================  =====  ========  =========  =====
Cells                                    Count  Internal  Switching  Total
=======================================  =====  ========  =========  =====
Hold buffers, all                        4,370  0.858     0.236      1.095
Hold buffers on input port paths         1,499  0.744     0.181      0.925
Hold buffers added by the routed repair  1,743  0.075     0.029      0.104
Cells upsized since placement            4,219  1.868     2.558      4.475
Cells upsized by the routed repair       220    0.035     0.019      0.053
=======================================  =====  ========  =========  =====

The internal power of the cells upsized since placement, above what their
placed size would draw, is 0.85 mW (each cell's internal power scaled by
one less the ratio of its drives).

8 Expected savings
==================

Each lever of the plan's section 15.3 is estimated from the tables above
as follows. A flop that a gate clocks at duty d is taken to draw d times
its every-cycle power. That is close for these three groups, whose data
barely toggles (still flops draw 1.83 uW, the crossbar's 1.88 uW), and
flops behind quiet gates (duty 0.013) draw 0.05 uW. New gates are taken
at 12 sinks each (the mean of 3.0) and at the power of 3.0's gates of
like duty: 1.21 uW near 0
(``u_site_generator.site_memory``), 3.2 uW at 0.195 (``u_edge_fit``) and
4.83 uW at 0.39 (``g_lane[*].u_lane.pix_q``). Each flop that leaves the
tree's leaves saves 1.01 uW and each new gate adds the same, which is an
upper bound, because the tree still has to reach the new gates.

=========================================  ==========  =========================
Lever                                      Estimate    Basis
=========================================  ==========  =========================
1 Enables, staging and shadow (376)        0.98 mW     0.688 mW less 0.02 mW
                                                       at duty near 0, 32 gates
                                                       (0.04 mW), 344 leaf sinks
                                                       (0.35 mW)
1 Enable, result head (64)                 0.14 mW     0.130 mW at duty 0.195,
                                                       6 gates (0.02 mW), 58
                                                       leaf sinks (0.06 mW)
1 Enables, crossbar read data (512)        0.89 mW     duty 0.355, 43 gates
                                                       (0.21 mW), 469 leaf sinks
                                                       (0.47 mW)
2 Gates merged                             up to 1.4   0.905 mW internal of the
                                           mW          572 spare gates, and 572
                                                       leaf sinks at duty 0.187
                                                       (0.47 mW)
2 Tree built for power                     not from    no figure in the table
                                           the table
3 Hold buffers and upsizing                at most     0.17 mW of hold buffers
                                           1.0 mW      off port paths, 0.85 mW
                                                       of upsizing
4 Held data                                not from    see below
                                           the table
=========================================  ==========  =========================

The head's duty was read from the sign-off's activity file:
``u_result_packer.head_valid_q`` and ``u_edge_fit.record_valid_q`` are
high 19.5% of the time, and ``u_result_packer.queue_count_q`` never
leaves 0, so a new record is the only term of the head's enable (a new
record, a non-empty queue or the reset, never ``res_tready``) that acts
in the workload. The crossbar's duty is that of the bank gates of the
half being read (0.355), which the plan's 35% matches.

Lever 1 comes to 2.0 mW: 1.4 mW on the flops and 0.9 mW on the leaf
nets, less 0.27 mW for the new gates. The plan gave 2.1 mW (1.4 and
0.7 mW), as did its review (Design review of the architecture plan,
review of the power recovery, P3).
Merging the gates that share an enable can give up to 1.4 mW before the
buffers that a merged gate needs below it, so the plan's 1 mW for lever
2 is within reach but not shown by the table. The two levers together
come to 3.0 to 3.4 mW against the 3.1 mW that the target needs, so the
target rests on lever 2 reaching at least 1.1 mW or on some of
lever 3.

Lever 3 is bounded by 0.17 mW of hold buffers off the port paths (the
1,499 on input port paths draw 0.93 mW and are not touched, because the
plan keeps repair off the port paths) and by 0.85 mW of upsizing. The
routed repair alone added 0.10 mW of hold buffers and 0.02 mW of
upsizing. What can be returned depends on the slack at each corner,
which the table does not show.

Lever 4 has no estimate. The largest cloud is the lanes' 5.50 mW of
logic, whose registers load behind gates at duties of 0.04 to 0.42, so
their cones already hold between loads, except for those fed by the
crossbar's read data, which lever 1 already holds still, and the lanes'
pipeline flags. The pass-through's 2.44 mW of logic and 0.69 mW of hold
buffers are fixed by the requirements.

9 Checks and what was not checked
=================================

The script was seen to fail on a bad input, a copy of the instance table
cut after 6,000,000 bytes in ``build/power_split_test/truncated``::

  $ python3 scripts/report_power_split.py build/power_split_test/truncated \
      build/epc_engine_grade1500/6_final.v --sram-charge 1.69
  FAIL: build/power_split_test/truncated/power/instances.tsv:106914: line not parsed: _061611_  INVx4_ASAP7_75
  exit status 1

It also stopped, with exit status 1, on the sign-off's own files with
the charge of the first sign-off of 3.0 (``--sram-charge 1.48``: "the
split gives 72.322 mW, the sign-off's report.json 76.102 mW"), on the
netlist after global routing in place of the final one (5,596 cells or
rows unmatched), on a table whose ``switching_w`` column was renamed and
on a folder without a table.

The split's figures come from the workload's activity and the typical
corner alone. The savings of section 8 are estimates from 3.0's table,
not from a layout with the changes. Each lever is to be judged again on
a routed trial of 3.1 by its instance table before and after. The
per-sink leaf figure treats every sink alike, and the Liberty view does
not separate a flop's clock pin from the rest of its internal power.
