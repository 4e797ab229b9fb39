.. ============================================================================
.. eco_1_1.rst: record of the change that makes release 1.1
.. ============================================================================

=====================================
Release 1.1: change on the routed 1.0
=====================================

1 Change
========

Release 1.1 sets record bit 63, ``edge_last``, on the last site of each
descriptor and on every empty record, and reads 0x45504302 from the ID
register (specification, section 17). The RTL, model and bench change is
eco/edge_last.patch, which make applies to a copy in build/eco/src. The
layout of 1.1 is made from the final database of 1.0 by a scripted stage
(eco/edit.tcl), with no new placement or route. ``make ECO=1 final gds
views`` builds it in build/epc_engine_eco, and the stage itself takes
about 20 s on 8 threads.

2 Logic difference
==================

The patched RTL is synthesized with the settings of 1.0, and the two
synthesized netlists are compared register by register. The comparison
finds 18 registers whose next state differs and 28 registers of 1.1
without a partner, as the table below shows.

==============================================  =====  =========================
Registers                                       Count  Why
==============================================  =====  =========================
``u_site_generator.site_memory[0..14][64]``     15     new: ``edge_last`` in the
                                                       site store
``u_site_generator.site_head_q[64]``            1      new: its head
``u_edge_fit.stage_tag_q[0..10][35]``           11     new: the fit's tag stages
``u_edge_fit.record_q[63]``                     1      new: the record register
``u_result_packer.queue_q[0..14][63]``          15     changed: bit 63 of the
                                                       record FIFO, zero in 1.0
``u_result_packer.head_data_q[63]``             1      changed: its head
``u_regs.rdata_q[0]``, ``rdata_q[1]``           2      changed: the ID read
==============================================  =====  =========================

eco/patch.py takes the data cone of each of these 46 registers from the
resynthesized netlist. Gate and net names of two syntheses do not match,
so both netlists are simulated on 65,536 patterns (leaves of the same name
share values, in batches biased from 1/256 to 255/256), and the cone
stops at any net whose values equal those of a net of the routed netlist
of 1.0. The routed netlist of 1.0 with the patch is then proved against
the RTL of 1.1 before the layout is touched (registers free, as the
routed netlist of 1.0 is proved against its RTL).

The patch is 71 cone cells and the 28 new registers, reading 172 nets of
the routed netlist: 83 inner nets that carry a needed value, and outputs
of registers, macros and ports (build/epc_engine_eco/diff/patch.log).
Three earlier versions of the patch were dropped on their results:

=============================================  ==========================
Patch                                          Result
=============================================  ==========================
Whole cones up to registers, no reuse          329 cone cells; setup
                                               -184 ps before repair, 194
                                               setup buffers to close
Reuse on 1,024 unbiased patterns               30 cone cells; proof
                                               failed at ``cfg_rdata[0]``
                                               (a read of address 0 never
                                               came up)
Reuse without taps                             kept control nets of the
                                               site generator took up to 16
                                               new loads; setup -250 ps
=============================================  ==========================

Every kept net that the patch reads is therefore tapped by one buffer
placed beside its driver, 144 taps, so kept paths see one pin load and
no new wire. A tap with more than 4 new loads is a BUFx4 and one with more
than 10 a BUFx8 (three taps; the largest drives the 17 loads of the site
store's ``edge_last`` input, whose 0.39 ns slew with a BUFx2 broke the
0.32 ns limit in an earlier run).

3 Edits
=======

The stage reads the final database of 1.0, removes its fill and records
every cell's place and every net's pins and wiring. It then:

- rewires the D pins of the 18 changed registers and creates the cone
  cells, the taps and the new registers, each register as the scan flop of
  its synthesized drive and flavour;
- clocks each new register from the leaf net of a sibling bit under the
  gate whose registers match the resynthesis's gate; every sibling gate of
  a register must share one enable, or the stage stops (28 clock
  connections, listed in reports/eco_summary.txt);
- appends each new flop to the clk_core chain (0 to 29) that passes
  nearest, at the chain's end: the chain's old last flop feeds the new
  flops and the last of them drives the scan output's buffer, so no kept
  flop gets a new scan input. The chain report is written anew, and the
  shift check reads each chain's length from it;
- places the cone cells at the mean of their pins, the taps beside their
  drivers and the registers at their siblings' centre, and legalizes them
  with every kept cell locked;
- sizes new cells for setup (kept cells and clock nets are don't-touch,
  no buffers) and inserts buffers only at hold ends under 11 ps at FF;
- puts back every old fill cell that no new cell overlaps (104,667 of
  105,017), fills the rest of the gaps, removes the wiring of every kept
  net whose pins changed and routes incrementally.

The chains that grew are given in the table below.

=======  ==========  ==========
Chain    New flops   Length
=======  ==========  ==========
1        9           466
2        7           464
11, 24   2 each      459
12, 13,  1 each      458 or 459
16, 18,
19, 20,
22, 28
=======  ==========  ==========

4 Bounds of the change
======================

The bounds of ``cells_added`` and ``nets_rerouted`` in the change's
sign-off configuration were derived from four parts, from the edit list
and the hold report of the edited database before repair, before the
committed run.

=====================================  =====  =============================
Part                                   Cells  Nets
=====================================  =====  =============================
Logic difference                       243    405: outputs of the 71 cone
                                              cells, 28 registers and 144
                                              taps (243), the 144 tapped
                                              kept nets, and the 18 D nets
                                              that changed registers leave
Two nets for each new scan flop        0      56: its scan input's net and
                                              its scan enable's net
Clock connections                      0      28: the leaf clock net of each
                                              new register
Hold allowance                         0      0: no end under 11 ps at FF
                                              before repair
Bound                                  243    489
=====================================  =====  =============================

``cells_moved`` is bounded at 0.

5 Results
=========

The change's stage (build/epc_engine_eco/reports/eco_summary.txt) and its
whole sign-off (``signoff run signoff/epc_engine_eco.toml``, the release
run of 1.1 in runs/release_1_1.rst) gave the figures below; the stage's
slacks are those of its own extraction, the others are sign-off's.

==========================================  ===============  ===============
Figure                                      1.0 (release)    1.1
==========================================  ===============  ===============
Cells added                                 \-               243 (at most
                                                             243)
Cells moved, removed, resized               \-               0, 0, 0
Nets rerouted (sign-off's count)            \-               478 (at most
                                                             489)
Setup, SS, func                             +24.0 ps         +24.0 ps
Hold, FF                                    +13.3 ps         +12.7 ps
Shift setup, SS                             +6.71 ns         +6.71 ns
Port register skew, SS                      12.4 ps          12.5 ps
Router violations, DRC, LVS                 0, 0, 0          0, 0, 0
Static drop, VSS                            2.70%            2.70%
Power, TT workload                          71.1 mW          71.2 mW
Wire length                                 827,186 um       830,564 um
Placed cells (sign-off)                     74,772           75,015
==========================================  ===============  ===============

Before repair, in the stage's view on global routes, setup was -73.0 ps
at ``u_result_packer.head_data_q[63]`` (the 15-to-1 queue read of the new
bit) and hold at FF was +13.6 ps, so the hold allowance was none. Sizing
the new cells closed setup (62 new cells resized or swapped in threshold,
no buffer), and hold repair found no end under 11 ps. After the
incremental route the stage read +16.5 ps setup and +12.5 ps hold, as
1.0's final stage read +16.5 ps and +13.7 ps. Sign-off's worst hold at FF
is now the scan link into ``u_edge_fit.stage_tag_q[1][35]``, a new flop,
at +12.7 ps; its worst setup is unchanged.

The stage removed the wiring of 216 kept nets whose pins changed and
routed 243 new nets; the router changed the wiring of 17 more kept nets
whose pins did not change, in making room (listed as ``disturbed`` in the
stage's summary). Sign-off counts 478 nets rerouted. No net's wiring was
ripped up by a workaround: the incremental route ended with no violation
and no pin without access.

6 Frozen items
==============

The change's sign-off compares the final layout with the final DEF of 1.0
and keeps ports, pins, pin order, outline, placement (no start cell moved
or removed), logic and clock tree. Logic and clock tree except only the
28 new registers with their clock connections, the 18 changed registers,
and the scan outputs of the twelve lengthened chains (1, 2, 11, 12, 13,
16, 18, 19, 20, 22, 24 and 28). Base layers and wiring are not kept, since
new cells take sites and nets are routed anew.
