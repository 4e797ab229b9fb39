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
