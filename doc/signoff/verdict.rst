.. ============================================================================
.. verdict.rst: verdicts of the last release runs
.. ============================================================================

=======================
Sign-off verdicts
=======================

These lines close the release run of 3.3, ``make RESETS=1 signoff-build
SIGNOFF_FLAGS=--release SIGNOFF_JOBS=6`` on a fresh clone of commit
5475387 (runs/release_3_3.rst), after ``make RESETS=1 final gds views
resets-spare-list`` had rebuilt 3.1, 3.2 and 3.3 from a clean build folder:
3.3's whole sign-off with the release bars and the project's own checks.

::

  PASS  frozen       17 of 17 items passed, 194 s
  PASS  exceptions   3 of 3 items passed, 1714 s
  PASS  bench        16 of 16 items passed, 1635 s
  PASS  goals        10 of 10 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  figures: bench_cycles=2273 bench_sustained_pct=77.61 synth_cells=52600
      die_area_um2=38323 core_area_um2=37294 cell_area_um2=10670
      wire_length_um=7.3604e+05 power_mw=72.634 period_ns=0.666
      setup_slack_ns=0.018335 hold_slack_ns=0.012455 timed_endpoints=56007
      exceptions=20 excepted_endpoints=4493 max_delays_ns=14.666
  SIGNOFF PASS epc_engine_resets: 30 passed; not applicable: antenna,
      rebuilt, levels, faults
  PASS  check-final
  PASS  check-slvt
  PASS  check-outline
  PASS  check-pass-through
  PASS  check-taps
  PASS  check-route
  PASS  equivalence
  PASS  check-scan
  PASS  check-xstate
  PASS  check-latency
  PASS  check-views
  PASS  check-reset-assertions
  PASS  check-reset-lef-pins

These lines are from the sub-makes of ``make signoff`` on a fresh clone of
commit fdaafa7 with a clean build folder, without the release bars
(runs/make_signoff.rst): 3.3's ``make RESETS=1 signoff-build`` first,
the items of its sign-off that read its sources or its synthesized
netlist and its verdict, then the verdicts of 1.0 to 3.2 in the order of
``make signoff``, and 3.2's open own check.

::

  PASS  size         2 of 2 items passed, 67 s
  PASS  design       14 of 14 items passed, 120 s
  PASS  equiv        6 of 6 items passed, 217 s
  PASS  macros       7 of 7 items passed, 315 s
  PASS  bench        16 of 16 items passed, 1490 s
  PASS  rtl          7 of 7 items passed, 1548 s
  PASS  coverage     3 of 3 items passed, 1644 s
  PASS  gatesim      24 of 24 items passed, 1766 s
  PASS  power        4 of 4 items passed, 1785 s
  PASS  ir           2 of 2 items passed, 1916 s
  SIGNOFF PASS epc_engine_resets: 30 passed; not applicable: antenna,
      rebuilt, levels, faults
  SIGNOFF PASS epc_engine: 29 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults
  SIGNOFF PASS epc_engine_eco: 30 passed; not applicable: antenna,
      rebuilt, levels, faults
  SIGNOFF PASS epc_engine_lanes8: 29 passed; not applicable: frozen,
      antenna, rebuilt, levels, faults
  SIGNOFF PASS epc_engine_grade1500: 29 passed; not applicable: frozen,
      antenna, rebuilt, levels, faults
  SIGNOFF PASS epc_engine_low_power: 30 passed; not applicable: antenna,
      rebuilt, levels, faults
  SIGNOFF PASS epc_engine_spares: 30 passed; not applicable: antenna,
      rebuilt, levels, faults
  OPEN  check-spares  (build/signoff/epc_engine_spares_own/check-spares.log)

The last ``make signoff`` with the release bars is that of 3.1. These lines close the release run of 3.1, ``make signoff
SIGNOFF_FLAGS=--release SIGNOFF_JOBS=6`` on a fresh clone of commit
2a276aa (runs/release_3_1.rst). It rebuilt releases 1.0, 1.1, 2.0, 3.0 and
3.1 from a clean checkout and ran each one's whole sign-off with the
release bars and the project's own checks. The figures of 1.0 to 3.0
equal those of their own release runs; those of 3.1 equal its record.
Each release's block starts with the make rule's heading line; 1.0's
first line is added here, since the make rule prints none for it.

::

  === release 1.0
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  figures: bench_cycles=2277 bench_sustained_pct=61.98 synth_cells=61294
      die_area_um2=40423 core_area_um2=39366 cell_area_um2=11698
      wire_length_um=8.2719e+05 power_mw=71.125 period_ns=0.714
      setup_slack_ns=0.024006 hold_slack_ns=0.013275 timed_endpoints=62369
      exceptions=18 excepted_endpoints=4608 max_delays_ns=14.714
  SIGNOFF PASS epc_engine: 29 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults
  PASS  check-final
  PASS  check-slvt
  PASS  check-outline
  PASS  check-pass-through
  PASS  check-taps
  PASS  check-route
  PASS  equivalence
  PASS  check-scan
  PASS  check-xstate
  PASS  check-latency
  PASS  check-views
  === release 1.1, the change on the routed database of 1.0
  PASS  frozen       8 of 8 items passed, 221 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  figures: bench_cycles=2277 bench_sustained_pct=61.98 synth_cells=60803
      die_area_um2=40423 core_area_um2=39366 cell_area_um2=11727
      wire_length_um=8.3056e+05 power_mw=71.152 period_ns=0.714
      setup_slack_ns=0.024006 hold_slack_ns=0.01268 timed_endpoints=62514
      exceptions=18 excepted_endpoints=4614 max_delays_ns=14.714
  SIGNOFF PASS epc_engine_eco: 30 passed; not applicable: antenna, rebuilt,
      levels, faults
  PASS  check-final
  PASS  check-slvt
  PASS  check-outline
  PASS  check-pass-through
  PASS  check-taps
  PASS  check-route
  PASS  equivalence
  PASS  check-scan
  PASS  check-xstate
  PASS  check-latency
  PASS  check-views
  === release 2.0, the eight-lane engine
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  figures: bench_cycles=2312 bench_sustained_pct=76.3 synth_cells=51946
      die_area_um2=38065 core_area_um2=37039 cell_area_um2=10194
      wire_length_um=7.1784e+05 power_mw=67.726 period_ns=0.714
      setup_slack_ns=0.022619 hold_slack_ns=0.012129 timed_endpoints=57065
      exceptions=18 excepted_endpoints=4442 max_delays_ns=14.714
  SIGNOFF PASS epc_engine_lanes8: 29 passed; not applicable: frozen,
      antenna, rebuilt, levels, faults
  PASS  check-final
  PASS  check-slvt
  PASS  check-outline
  PASS  check-pass-through
  PASS  check-taps
  PASS  check-route
  PASS  equivalence
  PASS  check-scan
  PASS  check-xstate
  PASS  check-latency
  PASS  check-views
  === release 3.0, the eight-lane engine at 1.5 GHz
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  figures: bench_cycles=2273 bench_sustained_pct=77.61 synth_cells=53657
      die_area_um2=38323 core_area_um2=37294 cell_area_um2=10439
      wire_length_um=7.4246e+05 power_mw=76.102 period_ns=0.666
      setup_slack_ns=0.015593 hold_slack_ns=0.01393 timed_endpoints=57065
      exceptions=18 excepted_endpoints=4442 max_delays_ns=14.666
  SIGNOFF PASS epc_engine_grade1500: 29 passed; not applicable: frozen,
      antenna, rebuilt, levels, faults
  PASS  check-final
  PASS  check-slvt
  PASS  check-outline
  PASS  check-pass-through
  PASS  check-taps
  PASS  check-route
  PASS  equivalence
  PASS  check-scan
  PASS  check-xstate
  PASS  check-latency
  PASS  check-views
  === release 3.1, the 1.5 GHz engine with its power recovered
  PASS  frozen       4 of 4 items passed, 176 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  figures: bench_cycles=2273 bench_sustained_pct=77.61 synth_cells=52878
      die_area_um2=38323 core_area_um2=37294 cell_area_um2=10413
      wire_length_um=7.3342e+05 power_mw=72.619 period_ns=0.666
      setup_slack_ns=0.017615 hold_slack_ns=0.012455 timed_endpoints=56005
      exceptions=18 excepted_endpoints=4486 max_delays_ns=14.666
  SIGNOFF PASS epc_engine_low_power: 30 passed; not applicable: antenna,
      rebuilt, levels, faults
  PASS  check-final
  PASS  check-slvt
  PASS  check-outline
  PASS  check-pass-through
  PASS  check-taps
  PASS  check-route
  PASS  equivalence
  PASS  check-scan
  PASS  check-xstate
  PASS  check-latency
  PASS  check-views
  PASS  check-lef-pins
  PASS  check-assertions

