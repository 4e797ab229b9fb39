.. ============================================================================
.. release_3_0.rst: record of the release 3.0 run
.. ============================================================================

==========================
Release 3.0: release run
==========================

1 Run
=====

The run was made on a fresh clone of commit e77b580 with an empty build
folder and an empty HOME, on 8 pinned cores (THREADS 8), as one command::

  make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=6

It rebuilt release 1.0 from synthesis and ran its whole sign-off and own
checks, built release 1.1 from the final database of 1.0 and ran the same
for it, built release 2.0 from its own synthesis and ran the same, then
built release 3.0 from its own synthesis and ran the same. With
``SIGNOFF_FLAGS=--release`` each of the four whole sign-offs also applied
the release bars, so the run is ``make signoff`` and ``signoff run
signoff/epc_engine_grade1500.toml --release`` (with ``-D build`` and
``-j 6``) in one; 1.0, 1.1 and 2.0 passed the release bars again as well.
It took 7,642 s.

A CI dry run, ``.ci/run`` on another fresh clone (commit 05e8fc9, whose
later commits up to e77b580 change records, the sign-off settings and
documents only; CI runs no whole sign-off) with an empty HOME and CPUS
0-6, passed its 27 steps in 1,654 s, beside 3.0's first whole sign-off. A
second one on c6e89dc (documents, records, the power report script and
its make variable added since) passed its 27 steps in 1,932 s, beside
the release run.

2 Checksums
===========

=======  ================================  ======================================
Release  Final DEF, md5                    Against
=======  ================================  ======================================
1.0      3b157e6290ed9c820cfeeab25e40ed82  release 1.0's checksum
1.1      7bd5d28b775b6ee6c8a3c21defba1008  release 1.1's checksum, with the
                                           difference made by eco/difference.py
2.0      43b5ee9fc0df0d073cc56e20c1d0fdc6  release 2.0's checksum
3.0      55105f08db4bbfb3e2234ae4f92f3176  the working build of
                                           runs/grade1500_signoff.rst
=======  ================================  ======================================

The hand-off views of 3.0 (LEF, Liberty SS, TT and FF, netlist, SPEF for
each corner, SDC for each mode) equal those of the working build, file for
file, so the figures read on the working build in the integration notes
(section 11) hold for the release. In 1.1's build the difference step
found 18 changed and 28 new registers, the rest proof passed, and the
patch had 71 cone cells, as released.

3 Verdicts
==========

Last lines of each release's sign-off and own checks::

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
  PASS  frozen       8 of 8 items passed, 224 s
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

The figures of 1.0, 1.1 and 2.0 equal those of their release runs
(runs/release_1_0.rst, runs/release_1_1.rst, runs/release_2_0.rst), and
those of 3.0 equal the records of runs/grade1500_signoff.rst, which its
record check compared (17 of 17 items). Release 3.0 is commit e77b580.
