.. ============================================================================
.. decks.rst: DRC and LVS of the final GDS
.. ============================================================================

=======================
Sign-off DRC and LVS
=======================

These excerpts show the release run of 2.0, ``make signoff`` on a fresh
clone of commit 43e7e22 (signoff/epc_engine_lanes8.toml,
runs/release_2_0.rst). The sign-off empties its report folder at every
run, and the release bars were run next on the same build, so the items
below are read in the report of that run. Its check lines, notes and
figures equal those of ``make signoff``.

The GDS was held to the database and checked by the kit's deck, as the
lines below show.

::

  gds/wires  0 wires, vias or pins of the database are missing from the GDS
  gds/cells  0 cells differ between the GDS and the database
  deck       ran 258 rules; markers in
             build/signoff/epc_engine_lanes8/drc/violations.txt
  note: black boxes with no layout, taken as their LEF pins: fakeram_256x64
  note: the deck ran on 77 of the die's 384 windows; --seed draws others
  note: 66077 markers lie in 14 rules that stock blocks break too, and are
        not judged

The smaller die of 2.0 has 384 windows against 425 in 1.1, and the markers
that are not judged fall in 14 rules against 16.

The trace of the GDS against the database gave the items below.

::

  wells    0 n-wells reach no tap (fill every row)
  ports    0 of 924 ports lack their label on their pin
  shorts   0 shorts
  opens    0 of 67401 nets open
  note: black boxes with no layout, taken as their LEF pins: fakeram_256x64
  note: asap7 has no LVS deck: the GDS's metal and vias were traced to the
        cells' pins, and no device was extracted

Release 3.0
===========

The items below are read in the report of 3.0's sign-off in its release
run, ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of commit
e77b580 (signoff/epc_engine_grade1500.toml, runs/release_3_0.rst).

::

  gds/wires              0 wires, vias or pins of the database are missing
                         from the GDS
  gds/cells              0 cells differ between the GDS and the database
  deck                   ran 258 rules; markers in
                         build/signoff/epc_engine_grade1500/drc/violations
                         .txt
  gds/wires              0 wires, vias or pins of the database are missing
                         from the GDS
  gds/cells              0 cells differ between the GDS and the database
  wells                  0 n-wells reach no tap (fill every row)
  devices                0 shapes on device layers are drawn over the
                         cells
  ports                  0 of 924 ports lack their label on their pin
  shorts                 0 shorts
  opens                  0 of 68851 nets open
