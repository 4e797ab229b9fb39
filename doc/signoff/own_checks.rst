.. ============================================================================
.. own_checks.rst: target checks of the project on the final layout
.. ============================================================================

=======================
Own target checks
=======================

The checks below judge the targets that the sign-off command does not
measure, on the final layout of release 1.1 (build/epc_engine_eco), in the
release run of 1.1.

::

  ok:   SLVT holds 16.84% of 75015 cells, at most 25%
  ok:   die 246.240 x 164.160 um, width 1.5000 times the height
  ok:   starting utilization 55.82% (60821 cells, 21973.4 um2 in 39366.0 um2)
  info: 2_floorplan.def cells 10372.9 um2, taps 174.5 um2, macros 12640.3 um2
  FIGURE utilization_pct 58.90
  info: 6_final.def cells 11726.6 um2, taps 174.5 um2, macros 12640.3 um2
  FIGURE utilization_pct 62.34
  ok:   288 bits in order at equal offsets on both edges, from 136.992
        to 164.568 um
  ok:   every pt_in[i] reaches pt_out[i] through two flops on clk_core,
        polarity kept
  ok:   1382 rows under 14 um (shortest 7.78 um) each hold a tap
  ok:   7 synchronizer first stages of 7 wrappers reach their second
        stages alone
  ok:   4488 slice registers within 1 um of their sites (worst 0.000 um)
  ok:   the router left no DRC violation
  ok:   78032 signal nets routed
  ok:   worst setup slack 16.53 ps
  ok:   worst hold slack 12.52 ps
  equivalence: final netlist against the RTL of 1.1, registers free:
        equivalent, with scan_en held at 0
  equivalence: final netlist against the netlist after the edits,
        register by register: equivalent, with scan_en held at 0
  compare: WORST SS model minus netlist over 1804 port checks: -0.96 ps
        at cfg_ack setup, +0.17 ps at pix_tdata[31] setup
  VIEWS PASS

The simulations of the scan chains, of the control outputs after reset and
of the profile latency ended as below.

::

  SCAN PASS: 32 chains, 3584 bits compared over 578 shift cycles
  XCHECK PASS: 407 samples of the control outputs, none unknown
  LATENCY PASS: worst 22 cycles against a limit of 26

The frozen table and the bounds of the change were judged by
the release run of 1.1 (signoff/epc_engine_eco.toml, runs/release_1_1.rst), with
the items below.

::

  frozen ports          0 changes
  frozen pins           0 changes
  frozen pin_order      0 changes
  frozen outline        0 changes
  frozen placement      0 changes
  frozen logic          0 changes
  frozen clock_tree     0 changes
  frozen listed         0 frozen.except names that match no change
  note: logic: frozen.except allows 58 changes
  note: clock_tree: frozen.except allows 28 changes
  goals cells_moved     0 (at most 0)
  goals cells_added     243 (at most 243)
  goals nets_rerouted   478 (at most 489)
