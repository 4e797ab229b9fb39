.. ============================================================================
.. layout.rst: placement, routing, power and drop of the sign-off run
.. ============================================================================

=======================
Sign-off layout
=======================

Placement and routing gave the items below.

::

  placement taps   12.42 um (at most 30) to a tap; 0 cells are too far
  placement legal  check_placement: clean
  routing rules    0 violations
  routing opens    0 of 76382 signal nets open
  routing shorts   0 shorts

Power on the workload and the static drop at that power are given below.

::

  power total  45.78 mW on the run test=workload,seed=1,lanes=10,
               mode func, corner TT
  drop/VDD     2.136 % (at most 3), 15 mV at hold18561 (162.027, 5.67)
  drop/VSS     2.1464 % (at most 3), 15 mV at hold18562 (161.649, 5.94)
  note: the power of fakeram_256x64 is only what Liberty and
        power.macro_mw state, if anything, so power and IR drop are
        estimates
