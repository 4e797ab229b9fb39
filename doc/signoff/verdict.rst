.. ============================================================================
.. verdict.rst: verdict of the last whole sign-off run
.. ============================================================================

=======================
Sign-off verdict
=======================

Release 1.0 was first signed off by the release run of 1.0, ``make
signoff`` on a fresh clone of commit 732c82e (runs/release_1_0.rst). The
release run of 2.0, ``make signoff`` on a fresh clone of commit 43e7e22
(runs/release_2_0.rst), rebuilt 1.0 from synthesis and repeated its whole
sign-off and the project's own checks. The lines below close that repeat.
Its figures equal those of the release run of 1.0, and the figures line
now also carries the timed endpoints, the exceptions and the longest
maximum delay.

::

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

Release 1.1
===========

Release 1.1 was first signed off by the release run of 1.1 on a fresh
clone of commit e479ce8 (runs/release_1_1.rst), with
signoff/epc_engine_eco.toml, which keeps the limits of 1.0 and adds the
frozen table and the bounds of the change. The release run of 2.0 built
1.1 again from the final database of 1.0 and repeated its sign-off and
own checks, which closed with the lines below. The figures equal those of
the release run of 1.1.

::

  PASS  frozen       8 of 8 items passed, 207 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  figures: bench_cycles=2277 bench_sustained_pct=61.98 synth_cells=60803
    die_area_um2=40423 core_area_um2=39366 cell_area_um2=11727
    wire_length_um=8.3056e+05 power_mw=71.152 period_ns=0.714
    setup_slack_ns=0.024006 hold_slack_ns=0.01268 timed_endpoints=62514
    exceptions=18 excepted_endpoints=4614 max_delays_ns=14.714
  SIGNOFF PASS epc_engine_eco: 30 passed; not applicable: antenna,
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

Release 2.0
===========

Release 2.0 is the engine of 1.1 at eight lanes, built from its own
synthesis in its own outline and judged by signoff/epc_engine_lanes8.toml.
The release run of 2.0 built it last and closed its sign-off and own
checks with the lines below.

::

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

After ``make signoff``, the release bars were run on the same build with
``signoff run signoff/epc_engine_lanes8.toml --release -j 4``. Every check
passed again with the figures above, and the run ended with the line
below.

::

  SIGNOFF PASS epc_engine_lanes8: 29 passed; not applicable: frozen,
    antenna, rebuilt, levels, faults
