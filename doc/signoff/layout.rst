.. ============================================================================
.. layout.rst: placement, routing, power and drop of the sign-off run
.. ============================================================================

=======================
Sign-off layout
=======================

These excerpts show the release run of 1.1, ``make signoff`` on a fresh
clone of commit e479ce8 (signoff/epc_engine_eco.toml, runs/release_1_1.rst).

Placement and routing gave the items below.

::

  placement taps   12.42 um (at most 30) to a tap; 0 cells are too far
  placement legal  check_placement: clean
  routing rules    0 violations
  routing opens    0 of 78086 signal nets open
  routing shorts   0 shorts
  routing top      0 nets above M7

Power on the workload and the static drop at that power are given below.

::

  power total  71.15 mW on the run test=workload,seed=1,lanes=10,
               mode func, corner TT
  drop/VDD     2.4796 % (at most 3), 17.4 mV at hold16911 (166.509, 3.51)
  drop/VSS     2.6983 % (at most 3), 18.9 mV at rebuffer224 (166.158, 3.78)
  note: the power of fakeram_256x64 is only what Liberty and
        power.macro_mw state, if anything, so power and IR drop are
        estimates
