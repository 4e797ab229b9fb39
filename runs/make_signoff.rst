.. ============================================================================
.. make_signoff.rst: record of make signoff on a clean checkout of fdaafa7
.. ============================================================================

======================================================
``make signoff`` on a clean checkout of commit fdaafa7
======================================================

1 Run
=====

Commit fdaafa7 gives ``signoff-build`` the synthesized netlist as a
prerequisite for every release, and 3.3's patched sources besides
(flow/views.mk, resets/resets.mk). The run was made on 2026-12-26 on a
fresh clone of fdaafa7 with no build folder and an empty HOME. It ran the
sub-makes that ``make signoff`` runs, with the same arguments and without
the release bars, 3.3's first and then the others in ``make signoff``'s
order:

=======  ==========================================  ==========
Release  Command                                     Time, s
=======  ==========================================  ==========
3.3      ``make RESETS=1 signoff-build``              3,372
1.0      ``make signoff-build``                       1,482
1.1      ``make ECO=1 signoff-build``                 2,056
2.0      ``make LANES8=1 signoff-build``              1,592
3.0      ``make GRADE1500=1 signoff-build``           1,467
3.1      ``make LOW_POWER=1 signoff-build``           1,362
3.2      ``make SPARES=1 signoff-build``              1,593
\-       ``CI_SET=signoff scripts/ci.sh``             682
=======  ==========================================  ==========

Each make was given ``CPUS=0-7 THREADS=8``, so every stage ran with 8
threads pinned to cores 0 to 7. 3.3's ran with ``SIGNOFF_JOBS=8`` on
cores 0 to 9, beside a CI dry run on cores 10 to 14; the others with
``SIGNOFF_JOBS=12`` on cores 0 to 14 and nothing beside them. A first
start of 1.0's with ``SIGNOFF_JOBS=8`` was stopped five minutes in,
during its sign-off, and the table gives the time of the second start.
The times include the builds: 3.3's built 3.1 from synthesis, 3.2's
spare stage, 3.3's synthesis and edits and, for its LEF pin check, 3.0;
1.0's, 1.1's and 2.0's built their own releases, and the later ones found
their builds made. The times in the table add to 13,606 s.

2 Results
=========

Every sub-make ended with status 0.

=======  ===========================  ======  =========  ==========  =============
Release  Verdict                      Passed  Own        Final DEF   Against
                                              checks     (md5)
=======  ===========================  ======  =========  ==========  =============
1.0      SIGNOFF PASS epc_engine      29      11 pass    3b157e62    its release
1.1      SIGNOFF PASS epc_engine_eco  30      11 pass    7bd5d28b    its release
2.0      SIGNOFF PASS ..._lanes8      29      11 pass    43b5ee9f    its release
3.0      SIGNOFF PASS ..._grade1500   29      11 pass    55105f08    its release
3.1      SIGNOFF PASS ..._low_power   30      13 pass    99bb8c33    its release
3.2      SIGNOFF PASS ..._spares      30      12 pass,   a730dbff    its release
                                              1 open
3.3      SIGNOFF PASS ..._resets      30      13 pass    e9e1690f    its release
=======  ===========================  ======  =========  ==========  =============

Not applicable: frozen (1.0, 2.0, 3.0), antenna, rebuilt, levels and
faults. The open own check is 3.2's ``check-spares``, which fails on reach
as signoff/pending_own lists it ("reach over its limit (... dff 43.8, icg
41.5 um)"). The CI steps that only ``make signoff`` runs: 8 passed, 0
failed.

3.3's sign-off passed every item that read its sources or its synthesized
netlist: ``design`` 14 of 14, ``rtl`` 7 of 7, ``bench`` 16 of 16,
``coverage`` 3 of 3, ``gatesim`` 24 of 24, ``power`` 4 of 4, ``ir`` 2 of
2, ``size`` 2 of 2, ``equiv`` 6 of 6 and ``macros`` 7 of 7. Its figures
equal those of its release run (runs/release_3_3.rst): power 72.634 mW
at TT, setup +18.3 ps, hold +12.5 ps, 2,273 workload cycles and 77.61%,
52,600 synthesized cells, 68,976 placed cells.

3 Not run
=========

``make signoff`` itself, as one command in its own order, was not run;
nor were the release bars (``SIGNOFF_FLAGS=--release``) used in this run.
