.. ============================================================================
.. release_3_2.rst: record of the release 3.2 runs
.. ============================================================================

===========================
Release 3.2: release runs
===========================

1 Runs
======

Release 3.2 is commit b1aec8c. Two runs were made on a fresh clone of that
commit with an empty build folder and an empty HOME:

- ``make SPARES=1 final gds views`` (577 s) rebuilt 3.1's final database
  (DEF checksum 99bb8c33, 3.1's release checksum) and 3.2's (a730dbff, the
  working build's), and 3.2's views equal the working build's file for
  file.
- ``make SPARES=1 signoff-build SIGNOFF_FLAGS=--release``: SIGNOFF PASS
  epc_engine_spares: 30 passed; not applicable: antenna, rebuilt, levels,
  faults. The project's own checks passed through ``check-views``;
  ``check-spares`` was open on reach, as listed in signoff/pending_own. The
  result of the last own check, ``check-spare-lef-pins``, was not read,
  and its log was lost with the machine. On the machine that built 3.3,
  with 3.0's final DEF rebuilt at its release checksum (55105f08) and
  3.2's at a730dbff, ``scripts/check_lef_pins.py`` found 3.2's PIN
  sections equal to 3.0's (924 pins, 2 supply).

``make signoff`` over releases 1.0 to 3.2 with the release bars was not
run for 3.2; the earlier releases' last such run is that of 3.1
(runs/release_3_1.rst). On a new machine with an empty build folder, the
build of 3.3 rebuilt 3.2's final DEF at a730dbff again (runs/resets_eco.rst).
