.. ============================================================================
.. ci_timing.rst: CI's steps timed, and the step list with release 3.1
.. ============================================================================

=========================================
CI: every step timed, and 3.1's step list
=========================================

1 Runs
======

Two dry runs of ``.ci/run`` on fresh clones with an empty HOME, on cores 0
to 6 (``CPUS=0-6``), each beside other work on the remaining cores (routed
trials and whole sign-offs of 3.0 and 3.1), so their times are upper
bounds:

- a94c5b8 (3.0's step list, 27 steps): 2,152 s. The steps that run the
  sign-off's lock check failed in this clone only because the lock had
  gained 3.1's limits file, which that commit does not hold; the rest of
  each of those steps passed (their logs: lock 2 of 3 items, design,
  bench, coverage and mutants passed).
- 8f46b84 (the new list, 27 steps): 27 passed, 0 failed, 1,618 s.
- 5b7615f (the same list, after the sub-make switches and the documents
  of 3.1), beside the release run of 3.1: 27 passed, 0 failed, 1,520 s.

3.1 adds eight steps (463 s on the second run). To keep CI near 30
minutes, eight steps of the frozen releases moved to ``make signoff``,
which runs them with ``CI_SET=signoff scripts/ci.sh`` after the five whole
sign-offs (1,004 s on the first run): 1.0's views with their read-back,
1.1's change through its incremental route and route check, 2.0's flow
with its floorplan and route checks and early sign-off, and 3.0's early
sign-off. 1.0's flow, early sign-off and equivalence stay in CI, since
every release's flow scripts are 1.0's; 3.0's flow and checks stay, since
3.1 shares its floorplan and stage scripts.

2 Times
=======

Seconds for each step; "make signoff" marks a step that only ``make
signoff`` runs since 8f46b84.

============================  ============  ==============
Step                          a94c5b8       8f46b84
============================  ============  ==============
``function``                  288 (lock)    275
``xstate``                    0             0
``latency``                   1             1
``route``                     205           198
``floorplan``                 15            20
``routed``                    7             8
``early``                     237 (lock)    236
``equivalence``               51            54
``views``                     162           make signoff
``eco-sources``               0             0
``eco-function``              41 (lock)     34
``eco-on-1.0``                41            38
``eco-route``                 222           make signoff
``eco-routed``                9             make signoff
``lanes8-sources``            0             1
``lanes8-function``           36 (lock)     36
``lanes8-route``              174           make signoff
``lanes8-floorplan``          15            make signoff
``lanes8-routed``             9             make signoff
``lanes8-early``              201 (lock)    make signoff
``grade1500-sources``         1             0
``grade1500-function``        35 (lock)     35
``grade1500-against``         17            25
``grade1500-route``           151           168
``grade1500-floorplan``       15            19
``grade1500-routed``          7             7
``grade1500-early``           212 (lock)    make signoff
``low-power-sources``         \-            1
``low-power-function``        \-            41
``low-power-assertions``      \-            8
``low-power-against``         \-            23
``low-power-route``           \-            176
``low-power-floorplan``       \-            15
``low-power-routed``          \-            8
``low-power-early``           \-            191
Total                         2,152         1,618
============================  ============  ==============

3 Release 3.2's steps
=====================

3.2 adds five steps: its lock and design checks (``spares-function``), its
stage from 3.1's final database (``spares-stage``: 3.1's final stage, the
plan, the insertion and tie routing with their retries, the splice and
3.2's final stage), the spare check's connection part, the spare check's
bad inputs with the proofs stopping at their gate, and the proofs without
the spares. Two dry runs of ``.ci/run`` on fresh clones, empty HOME, cores
0 to 6:

- ba94137, beside the first sign-offs of 3.2: 28 passed, 4 failed, 1,780
  s. ``spares-stage`` failed: the spare list, exported by 3.2's rules,
  reached the sub-make of 3.1's final stage, whose final check then could
  not read it; the three later 3.2 steps failed with it. Fixed in b6cd02f.
- 68e53e4 (the list and scripts of 3.2's release), beside the start of a
  release run: 32 passed, 0 failed, 2,045 s (34 minutes, over the aim of
  30 and far inside the 180 allowed). Its 3.2 steps took 543 s:
  ``spares-function`` 13, ``spares-stage`` 367, ``spares-connections`` 14,
  ``spares-bad-inputs`` 45, ``spares-equivalence`` 104. The other steps
  took about what they took on 8f46b84 (``function`` 274, ``route`` 179,
  ``low-power-early`` 178).

No step moved to ``make signoff`` for 3.2: the whole spare check (reach)
fails and is listed open, so it runs among 3.2's own checks in ``make
signoff`` alone, and CI runs its connection part.

4 Release 3.3's steps
=====================

3.3 adds six steps: its sources, its lock, design and bench checks
(``resets-function``, whose bench runs hold the three reset tests), the
bench in the four-state simulator with the RTL's assertions, its reset
tests against 3.2's RTL with the loader's assertion on a spoiled copy
(``resets-on-3.2``), its edits and routing from 3.2's final database
(``resets-stage``: 3.3's synthesis, the edits, the routing of the touched
nets, the splice and 3.3's final stage) and its proofs. A dry run of
``.ci/run`` on a fresh clone of 7c1f149, empty HOME, cores 0 to 6, beside
3.3's first whole sign-off: 38 passed, 0 failed, 2,949 s (49 minutes). Its
3.3 steps took 713 s: ``resets-sources`` 0, ``resets-function`` 307,
``resets-assertions`` 9, ``resets-on-3.2`` 225, ``resets-stage`` 90,
``resets-equivalence`` 82. Beside the sign-off the other steps ran slower
than on 68e53e4 (``function`` 288, ``early`` 247, ``spares-stage`` 417
against 274, about 200 and 367 s). Not timed alone: CI's landing run of
3.2 took 1,762 s, so with these steps a run alone would take about 41
minutes by estimate, over the aim of 30 and far inside the 180 allowed. A second dry run, of
5475387 (the release commit) beside its release run, also gave 38 passed,
0 failed in 2,949 s, its 3.3 steps 765 s. No step moved to ``make
signoff``: each of 3.3's steps judges its mends.

A dry run of 4d349c0 on a fresh clone, empty HOME, cores 0 to 14, with
nothing else running but one short timing session on cores 11 to 14:
38 passed, 0 failed, 2,593 s (43 minutes), over the aim of 30. Its 3.3
steps took 618 s; the longest steps were ``spares-stage`` 333,
``function`` 275, ``resets-function`` 256, ``early`` 215,
``low-power-early`` 202 and ``resets-on-3.2`` 200 s.

A dry run of fdaafa7 on a fresh clone, empty HOME, cores 10 to 14 (the
flow's steps pinned there with ``CPUS=10-14``, 8 threads), beside 3.3's
sign-off on a clean checkout (runs/make_signoff.rst) on cores 0 to 9:
38 passed, 0 failed, 3,212 s (54 minutes). Its longest steps were
``spares-stage`` 425, ``resets-function`` 326, ``function`` 322,
``early`` 253 and ``resets-on-3.2`` 241 s.

A dry run of bcbb76f on a fresh clone, empty HOME, cores 0 to 14, with
nothing else running: 38 passed, 0 failed, 2,951 s (49 minutes).
