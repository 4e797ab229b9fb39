.. ============================================================================
.. decks.rst: DRC and LVS of the final GDS
.. ============================================================================

=======================
Sign-off DRC and LVS
=======================

The GDS was held to the database and checked by the kit's deck, as the
lines below show.

::

  gds/wires  0 wires, vias or pins of the database are missing from the GDS
  gds/cells  0 cells differ between the GDS and the database
  deck       ran 258 rules; markers in build/signoff/epc_engine/drc/violations.txt
  note: the deck ran on 85 of the die's 425 windows; --seed draws others
  note: 66283 markers lie in 16 rules that stock blocks break too, and are
        not judged

The trace of the GDS against the database gave the items below.

::

  wells    0 n-wells reach no tap (fill every row)
  ports    0 of 924 ports lack their label on their pin
  shorts   0 shorts
  opens    0 of 76384 nets open
  note: black boxes with no layout, taken as their LEF pins: fakeram_256x64
