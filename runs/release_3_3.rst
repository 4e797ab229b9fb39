.. ============================================================================
.. release_3_3.rst: record of the release 3.3 run
.. ============================================================================

==========================
Release 3.3: release run
==========================

1 Run
=====

The run was made on a fresh clone of commit 5475387 with an empty build
folder and an empty HOME, in two commands::

  make RESETS=1 final gds views resets-spare-list
  make RESETS=1 signoff-build SIGNOFF_FLAGS=--release SIGNOFF_JOBS=6

The first rebuilt 3.1 from synthesis, 3.2's spare stage on 3.1's final
database and 3.3's synthesis and edits on 3.2's (THREADS 8 on 8 pinned
cores), 670 s. The second ran 3.3's whole sign-off with the release bars
and the project's own checks, so it is ``signoff run
signoff/epc_engine_resets.toml --release`` (with ``-D build`` and ``-j 6``)
and the own checks in one. A CI dry run of the same commit ran beside it
on cores 0 to 6: 38 passed, 0 failed, 2,949 s.

``make signoff``, which runs the whole sign-off of every release from 1.0
to 3.3 in turn, was not run for 3.3; the last such run is that of 3.1
(runs/release_3_1.rst).

2 Results
=========

- Verdict: SIGNOFF PASS epc_engine_resets: 30 passed; not applicable:
  antenna, rebuilt, levels, faults (frozen, goals and record among the
  passed). Every own check passed (doc/signoff/verdict.rst); the LEF pin
  check built 3.0 at its release checksum 55105f08. The sign-off and own
  checks took 3,037 s.
- Final DEFs: 3.1 99bb8c33 (its release checksum), 3.2 a730dbff (the
  working build's), 3.3 e9e1690f, equal to the working build's; 3.3's
  views and spare list equal the working build's file for file.
- Figures: power 72.634 mW at TT, setup +18.3 ps at SS (``res_tready``
  into the result packer), hold +12.5 ps at FF, 2,273 workload cycles and
  77.61%, synthesized cells 52,600, wire 736,035 um; cells added, moved,
  removed and resized 0, nets rerouted 27. They equal those of 3.3's first
  whole sign-off (runs/resets_eco.rst, section 5) and its record.

The sign-off items of 3.3 read in this run are in doc/signoff/resets.rst.
