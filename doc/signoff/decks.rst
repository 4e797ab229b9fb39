.. ============================================================================
.. decks.rst: DRC and LVS of the final GDS
.. ============================================================================

=======================
Sign-off DRC and LVS
=======================

These excerpts show the release run of 1.1, ``make signoff`` on a fresh
clone of commit e479ce8 (signoff/epc_engine_eco.toml, runs/release_1_1.rst).

The GDS was held to the database and checked by the kit's deck, as the
lines below show.

::

  gds/wires  0 wires, vias or pins of the database are missing from the GDS
  gds/cells  0 cells differ between the GDS and the database
  deck       ran 258 rules; markers in build/signoff/eco_full/drc/violations.txt
  note: the deck ran on 85 of the die's 425 windows; --seed draws others
  note: 61961 markers lie in 16 rules that stock blocks break too, and are
        not judged

The trace of the GDS against the database gave the items below.

::

  wells    0 n-wells reach no tap (fill every row)
  ports    0 of 924 ports lack their label on their pin
  shorts   0 shorts
  opens    0 of 78088 nets open
  note: black boxes with no layout, taken as their LEF pins: fakeram_256x64
  note: asap7 has no LVS deck: the GDS's metal and vias were traced to the
        cells' pins, and no device was extracted
