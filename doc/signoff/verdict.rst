.. ============================================================================
.. verdict.rst: verdict of the last whole sign-off run
.. ============================================================================

=======================
Sign-off verdict
=======================

The lines below close the release run of 1.0, ``make signoff`` on a
fresh clone of commit 732c82e (runs/release_1_0.rst), followed by the project's own
checks that ``make signoff`` runs after it.

::

  figures: bench_cycles=2277 bench_sustained_pct=61.98 synth_cells=61294
    die_area_um2=40423 core_area_um2=39366 cell_area_um2=11698
    wire_length_um=8.2719e+05 power_mw=71.125 period_ns=0.714
    setup_slack_ns=0.024006 hold_slack_ns=0.013275
  PASS  record       17 of 17 items passed, 0 s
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

The lines below close the release run of 1.1, the second half of ``make
signoff`` on a fresh clone of commit e479ce8 (runs/release_1_1.rst), with
signoff/epc_engine_eco.toml, which keeps the limits of 1.0 and adds the
frozen table and the bounds of the change, followed by the project's own
checks on the 1.1 build.

::

  PASS  frozen       8 of 8 items passed, 299 s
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
