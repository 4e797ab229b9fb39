.. ============================================================================
.. release_1_0.rst: record of the release 1.0 runs
.. ============================================================================

==========================
Release 1.0: release runs
==========================

1 Runs
======

Both runs were made on a fresh clone of commit 732c82e with an empty
build folder, on 8 pinned cores (THREADS 8).

======================  ==================================================  ========
Run                     Command                                             Time, s
======================  ==================================================  ========
release-signoff         ``make signoff``                                    2,286
release-bars            ``signoff run signoff/epc_engine.toml --release``   1,916
                        (``-j 4``, own output folder)
======================  ==================================================  ========

2 Verdicts
==========

release-signoff, last line of the sign-off and the own checks::

  SIGNOFF PASS epc_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  check-final, check-slvt, check-outline, check-pass-through, check-taps,
        check-route, equivalence, check-scan, check-xstate, check-latency, check-views

release-bars::

  SIGNOFF PASS epc_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars listed two surviving mutants (lane 6 idle term,
``u_edge_fit.placed_write`` at slot 13) and the notes that every figure
through ``fakeram_256x64`` is an estimate, that DRC ran on 85 of the
die's 425 windows, and that 97 of 44,480 compare points of the proof
against the RTL rest on 20,000 random cycles.

3 Figures
=========

The figures of both runs are equal, and equal to those recorded in
runs/signoff.csv at commit 99f6c92, whose layout is the same.

================================  ==========================
Figure                            release-signoff
================================  ==========================
Setup slack, SS, func             +24.0 ps
Hold slack, FF                    +13.3 ps
Hold slack, SS / TT               +32.6 / +21.0 ps
Shift setup slack, SS             +6.71 ns
Port-register skew                12.4 ps
Clock arrival, clk_core, SS/FF    248.3 / 151.6 ps
Static drop, VSS / VDD            2.70% / 2.60%
Power, workload, TT               71.1 mW
Placed cells                      74,772
Synthesized cells                 61,294
Die area                          40,422.8 um2
Wire length                       827,186 um
Mutants                           28/30, 20/20
Coverage, lines / branches        99.8% / 99.6%
DRC, LVS, router violations       0, 0, 0
================================  ==========================

4 Views read back
=================

``check-views`` in release-signoff compared the models with the
block's netlist and SPEF over 1,804 port checks at each corner
(tolerance 1 ps optimistic, 20 ps pessimistic)::

  WORST SS model minus netlist over 1804 port checks: -15.65 ps at cfg_wdata[10] hold, +0.17 ps at pix_tdata[31] setup
  WORST FF model minus netlist over 1804 port checks: -7.96 ps at cfg_wdata[10] hold, +0.12 ps at pt_out[27] hold

5 Power at each corner
======================

``make report-power`` on the release build (commit c38decf's script,
same layout) gave the workload power below, with the sign-off's activity
and 1.4 mW added to each SRAM. Its TT figure reads 0.7 mW above the
sign-off's.

======  ==========  ==========  ============
Corner  Power, mW   SRAMs, mW   Leakage, mW
======  ==========  ==========  ============
SS      66.9        40.2        3.48
TT      71.8        40.2        2.49
FF      80.8        40.2        2.43
======  ==========  ==========  ============
