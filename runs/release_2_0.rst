.. ============================================================================
.. release_2_0.rst: record of the release 2.0 runs
.. ============================================================================

==========================
Release 2.0: release runs
==========================

1 Runs
======

Both runs were made on a fresh clone of commit 43e7e22 with an empty
build folder, on 8 pinned cores (THREADS 8). ``make signoff`` rebuilt
release 1.0 from synthesis, ran its whole sign-off and own checks, built
release 1.1 from the final database of 1.0 and ran the same for it, then
built release 2.0 from its own synthesis and ran the same for it.

======================  =========================================================  ========
Run                     Command                                                    Time, s
======================  =========================================================  ========
release-signoff         ``make signoff``                                           7,716
release-bars            ``signoff run signoff/epc_engine_lanes8.toml --release``   2,130
                        (``-j 4``)
======================  =========================================================  ========

A CI dry run, ``.ci/run`` on another fresh clone (commit d9afcf6, which
adds only documents to 43e7e22) with an empty HOME and CPUS 0-6, passed
its 20 steps in 1,555 s, beside the release runs. A second one, on
ebca849, failed the eco-route and eco-routed steps of release 1.1: on the
same two netlists as every other run, the diagnosis of the change's
difference job left 3,223 points undecided, and the patch generator
refused the report. After 66eabda, which runs that job up to three times
while points stay undecided, a third dry run on 66eabda passed its 20
steps in 1,616 s.

2 Verdicts
==========

release-signoff, last lines of each sign-off and the own checks::

  SIGNOFF PASS epc_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  check-final, check-slvt, check-outline, check-pass-through, check-taps,
        check-route, equivalence, check-scan, check-xstate, check-latency, check-views
  === release 1.1, the change on the routed database of 1.0
  PASS  frozen       8 of 8 items passed
  PASS  goals        6 of 6 items passed
  SIGNOFF PASS epc_engine_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  PASS  check-final, check-slvt, check-outline, check-pass-through, check-taps,
        check-route, equivalence, check-scan, check-xstate, check-latency, check-views
  === release 2.0, the eight-lane engine
  PASS  goals        5 of 5 items passed
  PASS  record       17 of 17 items passed
  SIGNOFF PASS epc_engine_lanes8: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  check-final, check-slvt, check-outline, check-pass-through, check-taps,
        check-route, equivalence, check-scan, check-xstate, check-latency, check-views

The final DEFs of 1.0, 1.1 and 2.0 in this run have the same checksums as
those of the working builds: 1.0's is that of its release (3b157e62...),
so the split of the sign-off settings and the make rules of 2.0 left 1.0
and 1.1 as they were, and 2.0's equals that of the layout judged in
runs/lanes8_signoff.rst. The hand-off views of 2.0 equal those of the
working build, file for file.

release-bars::

  SIGNOFF PASS epc_engine_lanes8: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars listed the four surviving mutants of the test plan,
section 14, and the notes that every figure through ``fakeram_256x64`` is
an estimate, that DRC ran on 77 of the die's 384 windows, and that 51
of 40,640 compare points of the proof against the RTL rest on 20,000
random cycles. Its figures and its drop by region (runs/lanes8_signoff.rst,
section 3) equal those of ``make signoff``.

3 Figures
=========

The figures of the 2.0 sign-off equal those that its record run wrote to
runs/signoff.csv: setup +22.6 ps at SS, hold +12.1 ps at FF, shift setup
+6.72 ns, port-register skew 6.5 ps, static drop 2.15% (15.1 mV), power
67.7 mW, die 38,065 um2, wire length 717,840 um, 51,946 synthesized and
64,486 placed cells, mutants 27 of 30 and 19 of 20, coverage 99.8% of
lines and 98.9% of branches, 2,312 workload cycles and 76.30% of peak.
Those of 1.0 and 1.1 equal their releases (runs/release_1_0.rst and
runs/release_1_1.rst).
