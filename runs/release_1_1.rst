.. ============================================================================
.. release_1_1.rst: record of the release 1.1 runs
.. ============================================================================

==========================
Release 1.1: release runs
==========================

1 Runs
======

Both runs were made on a fresh clone of commit e479ce8 with an empty
build folder, on 8 pinned cores (THREADS 8). ``make signoff`` rebuilt
release 1.0 from synthesis, ran its whole sign-off and own checks, then
built release 1.1 from the final database of 1.0 and ran the same for it.

======================  =======================================================  ========
Run                     Command                                                  Time, s
======================  =======================================================  ========
release-signoff         ``make signoff``                                         5,019
release-bars            ``signoff run signoff/epc_engine_eco.toml --release``    2,125
                        (``-j 4``, own output folder)
======================  =======================================================  ========

A CI dry run, ``.ci/run`` on another fresh clone of e479ce8 with an empty
HOME and CPUS 0-6, passed its 14 steps in 1,114 s, beside the release
runs.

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

The final DEFs of 1.0 and of 1.1 in this run have the same checksums as
those of the working build on which runs/eco_1_1.rst was written. The
figures of the 1.1 sign-off equal those of the working build but for the
bench's simulation time.

release-bars::

  SIGNOFF PASS epc_engine_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The release bars listed the same two surviving mutants as 1.0 and the notes
that every figure through ``fakeram_256x64`` is an estimate, that DRC ran
on 85 of the die's 425 windows, and that 82 of 44,564 compare points of
the proof against the RTL rest on 20,000 random cycles.

3 Figures
=========

The figures of the 1.1 sign-off equal those of the build that recorded
them (runs/signoff.csv) and of the run in runs/eco_1_1.rst: setup +24.0 ps
at SS, hold +12.7 ps at FF, shift setup +6.71 ns, port register skew
12.5 ps, static drop 2.70%, power 71.2 mW, wire length 830,564 um, 75,015
placed cells, cells added 243, cells moved 0, nets rerouted 478, mutants
28 of 30 and 20 of 20, coverage 99.8% of lines and 99.6% of branches.
Those of 1.0 equal its release (runs/release_1_0.rst).
