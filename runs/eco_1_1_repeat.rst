.. ============================================================================
.. eco_1_1_repeat.rst: the difference of release 1.1, made repeatable
.. ============================================================================

==============================================
Release 1.1: a difference that repeats
==============================================

1 Cause
=======

Up to commit 66eabda the changed and new registers of release 1.1 came
from the equivalence tool's diagnosis of the synthesized netlists of 1.0
and 1.1, a run whose expected answer is "not equivalent". On the same two
netlists that diagnosis did not repeat (tools/README.rst, section 2):

==================================  ==========================================
Run                                 Diagnosis
==================================  ==========================================
CI, ebca849                         3,223 points undecided; the change's route
                                    step failed
Clean checkout of 43e7e22,          6,428 points undecided; make signoff
``make signoff``                    stopped in 1.1's difference job
6926da3, two runs, nothing else on  every point decided, 16 changed registers
their cores                         (``u_regs.rdata_q[0]``, ``rdata_q[1]``
                                    missing); the patch built from them
                                    failed its proof against the RTL of 1.1
6926da3 working build, two runs     every point decided, 18 changed registers
side by side, 8 threads each
==================================  ==========================================

The retries of 66eabda only ran the same search again. A refused report
also stayed in the build folder as a finished target, so the next make
call went straight to the patch generator.

2 Change
========

The difference no longer rests on that search (eco/eco.mk, tools/eco.mk):

- eco/difference.py finds the new registers by name and the changed ones
  by simulating both netlists on the 65,536 patterns of eco/patch.py
  (seed 1): a paired register is changed when its data input takes
  another value on some pattern. The result must equal
  eco/difference.txt, the list that the RTL patch gives: 18 changed
  (record FIFO bit 63 and its head, ID read bits 0 and 1) and 28 new
  (``edge_last`` in the site store, its head, the fit's tag stages and the
  record register).
- It writes copies of both netlists in which each changed register's data
  input is cut to an input port of its own and each new register is
  replaced by an input port. An equivalence run with registers paired must
  prove the copies equal (exit 0, every point decided, certificate
  checked). So every register outside the list is proved unchanged, and
  every register on it is shown changed by a pattern.
- candidates.json is written only when the list matches, and
  difference.json only when the proof passes; the patch generator reads
  difference.json. Each step removes its outputs before it starts.

3 Runs
======

All runs rebuilt the difference, the patch, the proof of the patched
netlist and the edits on the final database of 1.0 of this working tree
(build/epc_engine, final DEF 3b157e62..., the checksum of release 1.0),
at 8 threads.

=======================  ============================  ========  ========================
Run                      Beside                        Time      Result
=======================  ============================  ========  ========================
first (make ECO=1        the first layout of 3.0       118 s     18 changed, 28 new;
final; 1.0 rebuilt       (views)                                 rest EQUIVALENT in
first, unchanged)                                                about 4 s
repeat 1                 2.0's layout, placement to    105 s     same files
                         routing, on the same cores
bad list                 3.0's sign-off                          stopped: "changed
(``rdata_q[1]`` taken                                            register
out of the list)                                                 u_regs.rdata_q[1] ... is
                                                                 not in
                                                                 eco/difference.txt";
                                                                 no candidates.json
repeat 2 (list put       3.0's sign-off                99 s      the difference step ran
back)                                                            again; same files
=======================  ============================  ========  ========================

Every run gave the same files: difference.json d4a7a5d0...,
edits.tcl 98e365e6..., patched netlist 46d1ae02..., and the final DEF of
1.1 7bd5d28b..., the checksum of release 1.1. The patch is that of the
release: 18 changed registers, 28 new registers, 71 cone cells, 172
leaves, 83 nets of the routed netlist reused. The patched routed netlist
was proved against the RTL of 1.1 in each run (EQUIVALENT, registers
free).

On a copy of the cut netlists with the cut of ``u_regs.rdata_q[1]``
undone, the rest proof answered NOT-EQUIVALENT with that one register as
its failing point, so a register that the simulation missed would stop
the build.
