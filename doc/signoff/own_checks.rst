.. ============================================================================
.. own_checks.rst: target checks of the project on the final layout
.. ============================================================================

=======================
Own target checks
=======================

The checks below judge the targets that the sign-off command does not
measure, on the final layout of the recorded run.

::

  ok:   SLVT holds 17.65% of 73286 cells, at most 25%
  ok:   die 246.240 x 164.160 um, width 1.5000 times the height
  ok:   starting utilization 55.98% (61312 cells, 22037.6 um2 in 39366.0 um2)
  FIGURE utilization_pct 59.06     (floorplan)
  FIGURE utilization_pct 62.01     (final)
  ok:   288 bits in order at equal offsets on both edges, from 136.992
        to 164.568 um
  ok:   every pt_in[i] reaches pt_out[i] through two flops on clk_core,
        polarity kept
  ok:   1382 rows under 14 um (shortest 7.78 um) each hold a tap
  ok:   4488 slice registers within 1 um of their sites (worst 0.000 um)
  ok:   76345 signal nets routed
  Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free ...
        assuming inputs held at constants: scan_en=0

The simulations of the scan chains, of the control outputs after reset and
of the profile latency ended as below.

::

  SCAN PASS: 32 chains, 3584 bits compared over 570 shift cycles
  XCHECK PASS: 407 samples of the control outputs, none unknown
  LATENCY PASS: worst 22 cycles against a limit of 26
