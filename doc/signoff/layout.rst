.. ============================================================================
.. layout.rst: placement, routing, power and drop of the sign-off run
.. ============================================================================

=======================
Sign-off layout
=======================

These excerpts show the release run of 2.0, ``make signoff`` on a fresh
clone of commit 43e7e22 (signoff/epc_engine_lanes8.toml,
runs/release_2_0.rst). The sign-off empties its report folder at every
run, and the release bars were run next on the same build, so the items
below are read in the report of that run. Its check lines, notes and
figures equal those of ``make signoff``.

Placement and routing gave the items below.

::

  placement taps     12.42 um (at most 30), from FILLER_0_1146 at
                     (63.504, 1.08) to a tap; 0 cells are too far
  placement legal    check_placement: clean
  routing rules      0 violations
  routing opens      0 of 67399 signal nets open
  routing shorts     0 shorts
  routing top_layer  0 nets above M7

Power on the workload and the static drop at that power are given below.

::

  power total  67.73 mW on the run test=workload,seed=1,lanes=8,
               mode func, corner TT
  drop/VDD     2.1544 % (at most 3), 15.1 mV at rebuffer243 (156.519, 5.67)
  drop/VSS     1.9239 % (at most 3), 13.5 mV at hold14740 (156.573, 5.94)
  note: static, with ideal supplies: VDD at the 144 points of
        power.sources; VSS at the 144 points of power.sources
  note: the power of fakeram_256x64 is only what Liberty and
        power.macro_mw state, if anything, so power and IR drop are
        estimates

Power is 67.73 mW against 71.15 mW for the ten lanes of 1.1. The worst
drop is 2.15% on VDD, against 2.70% on VSS in 1.1, with the supplies fed
at 144 points of the bump map of 2.0 in place of 90.

Release 3.0
===========

The items below are read in the report of 3.0's sign-off in its release
run, ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of commit
e77b580 (signoff/epc_engine_grade1500.toml, runs/release_3_0.rst).

::

  placed                 0 instances are not placed
  inside                 0 cells lie outside the die
  legal                  check_placement: clean
  taps                   12.42 um (at most 30), from FILLER_0_1146 at
                         (63.504, 1.08) to a tap; 0 cells are too far
  inside                 0 signal nets have a wire or pin wholly outside
                         the die
  opens                  0 of 68849 signal nets open
  rules                  0 violations
  shorts                 0 shorts
  top_layer              0 nets above M7
  top_supply_layer       0 nets above M9
  drop/VDD               2.2324 % (at most 3), 15.6 mV at
                         clkbuf_leaf_149_clk_core (155.088, 5.13)
  drop/VSS               2.0509 % (at most 3), 14.4 mV at
                         clkbuf_leaf_151_clk_core (165.888, 3.78)
  nets                   0 kinds of supply net are missing
  pins                   0 supply pins are on no net of their kind
                         (global_connect ties cells that were added late)
  ports                  0 ports have power and ground crossed
  fed/VDD                has a way in
  connected/VDD          0 pins and shapes are cut off
  fed/VSS                has a way in
  connected/VSS          0 pins and shapes are cut off
