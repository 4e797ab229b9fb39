.. ============================================================================
.. own_checks.rst: target checks of the project on the final layout
.. ============================================================================

=======================
Own target checks
=======================

The checks below judge the targets that the sign-off command does not
measure, on the final layout of release 2.0 (build/epc_engine_lanes8).
These excerpts show the release run of 2.0, ``make signoff`` on a fresh
clone of commit 43e7e22 (signoff/epc_engine_lanes8.toml,
runs/release_2_0.rst).

::

  ok:   SLVT holds 17.17% of 64486 cells, at most 25%
  ok:   die 238.950 x 159.300 um, width 1.5000 times the height
  ok:   core 235.710 x 157.140 um, width 1.5000 times the height
  ok:   starting utilization 56.02% (51964 cells, 20750.6 um2 in 37039.5 um2)
  info: 2_floorplan.def cells 9054.7 um2, taps 167.6 um2, macros 12640.3 um2
  FIGURE utilization_pct 59.02
  info: 6_final.def cells 10193.9 um2, taps 167.6 um2, macros 12640.3 um2
  FIGURE utilization_pct 62.10
  ok:   288 bits in order at equal offsets on both edges, from 133.968
        to 161.544 um
  ok:   every pt_in[i] reaches pt_out[i] through two flops on clk_core,
        polarity kept
  ok:   1395 rows under 14 um (shortest 7.78 um) each hold a tap
  ok:   792 longer rows each hold a tap (5746 taps in all)
  ok:   7 synchronizer first stages of 7 wrappers reach their second
        stages alone
  ok:   3808 slice registers within 1 um of their sites (worst 0.000 um)
  ok:   the router left no DRC violation
  ok:   67363 signal nets routed
  ok:   worst setup slack 18.62 ps
  ok:   worst hold slack 13.89 ps
  compare: WORST SS model minus netlist over 1804 port checks: -0.72 ps
        at cfg_rdata[1] setup, +0.21 ps at cfg_addr[0] setup
  compare: WORST FF model minus netlist over 1804 port checks: -0.35 ps
        at scan_out[27] setup, +0.13 ps at pt_in[9] hold
  VIEWS PASS

The SLVT share is 17.17% against 16.84% in 1.1, and the SS views differ
from the netlist by at most 0.72 ps against 0.96 ps in 1.1. Equivalence
proved the routed netlist equal to the RTL of 2.0 with registers free, and
equal to the synthesized netlist register by register, both with scan_en
held at 0.

The simulations of the scan chains, of the control outputs after reset and
of the profile latency ended as below.

::

  SCAN PASS: 32 chains, 3584 bits compared over 528 shift cycles
  XCHECK PASS: 407 samples of the control outputs, none unknown
  LATENCY PASS: worst 21 cycles against a limit of 26

Release 2.0 is built from its own synthesis, so its configuration freezes
nothing (the frozen check reads N/A). Its goals were judged by the sign-off
with the items below.

::

  goals bench_sustained_pct  76.3 (at least 55)
  goals macro_area_um2       12640 (at least 12300)
  goals die_area_um2         38065 (at most 38450)
  goals power_mw             67.726 (at most 71.1)
  goals die_area_um2         38065 (at most 38065)
