.. ============================================================================
.. release_3_1.rst: record of the release 3.1 run
.. ============================================================================

==========================
Release 3.1: release run
==========================

1 Run
=====

The run was made on a fresh clone of commit 2a276aa with an empty build
folder and an empty HOME, as one command::

  make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=6

It rebuilt releases 1.0, 1.1, 2.0, 3.0 and 3.1 in turn (1.1 from 1.0's
final database, the others from their own synthesis, THREADS 8 on 8 pinned
cores) and ran each one's whole sign-off with the release bars and the
project's own checks, so for 3.1 it is ``make signoff`` and ``signoff run
signoff/epc_engine_low_power.toml --release`` (with ``-D build`` and ``-j
6``) in one. It then ran the CI steps that only ``make signoff`` runs
(``CI_SET=signoff scripts/ci.sh``): 8 passed, 0 failed (1.0's views,
1.1's route and route check, 2.0's route, floorplan and route checks and
early sign-off, 3.0's early sign-off). It took 10,463 s. A CI dry run on
5b7615f ran beside it for its first 25 minutes (runs/ci_timing.rst).

2 Verdicts
==========

- 1.0: SIGNOFF PASS epc_engine: 29 passed; not applicable: frozen,
  antenna, rebuilt, levels, faults.
- 1.1: SIGNOFF PASS epc_engine_eco: 30 passed; not applicable: antenna,
  rebuilt, levels, faults.
- 2.0: SIGNOFF PASS epc_engine_lanes8: 29 passed; not applicable: frozen,
  antenna, rebuilt, levels, faults.
- 3.0: SIGNOFF PASS epc_engine_grade1500: 29 passed; not applicable:
  frozen, antenna, rebuilt, levels, faults.
- 3.1: SIGNOFF PASS epc_engine_low_power: 30 passed; not applicable:
  antenna, rebuilt, levels, faults (frozen and record among the passed).
  Figures: power 72.619 mW, setup +17.6 ps, hold +12.5 ps, 2,273 cycles,
  77.61%, 52,878 synthesized cells.
- Own checks: all eleven of every release passed, and 3.1's two more,
  check-lef-pins and check-assertions.

3 Checksums
===========

=======  ================================  ======================================
Release  Final DEF, md5                    Against
=======  ================================  ======================================
1.0      3b157e6290ed9c820cfeeab25e40ed82  release 1.0's checksum
1.1      7bd5d28b775b6ee6c8a3c21defba1008  release 1.1's checksum
2.0      43b5ee9fc0df0d073cc56e20c1d0fdc6  release 2.0's checksum
3.0      55105f08db4bbfb3e2234ae4f92f3176  release 3.0's checksum
3.1      99bb8c335870ba7f5f4b2a68d55a217e  the working build of
                                           runs/low_power_signoff.rst
=======  ================================  ======================================

The hand-off views of 3.1 (LEF, Liberty SS, TT and FF, netlist, SPEF for
each corner, SDC for each mode) equal those of the working build, file for
file, so the figures read on the working build in the integration notes
(section 12) hold for the release.
