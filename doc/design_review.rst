.. ============================================================================
.. design_review.rst: review findings against the plan and their cover
.. ============================================================================

=============================================
Edge placement checker engine: design review
=============================================

1 Findings
==========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and later by a second reading of the plan and
the requirements. Each finding below gives its failing case, its severity,
the change made, and the bench run (``+test=NAME``) or flow run that
covers it. Bench runs are those of the top-level testbench; flow runs are
recorded in runs/.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 25 20

   * - ID
     - Failing case
     - Severity
     - Change
     - Covered by
   * - L1
     - A tile without edges cannot end its list, so every later tile is
       paired with the wrong list or the halves deadlock.
     - serious
     - One descriptor with the empty flag and ``edge_tlast`` frees the
       half and returns one empty record (specification 4.6).
     - ``empty_clip``
   * - L2, O4
     - A flat profile divides by zero, and a peak beside a profile end
       gives a negative denominator and an offset of -112.
     - serious
     - Peak over m1 to m14, no fit at either end, zero denominator gives
       a zero term, minimum gradient flags no edge (specification 5).
     - ``fit_cases``
   * - L3, O1
     - A status copy rewritten while the register side takes it reads
       0x01FF for a counter stepping from 0x00FF to 0x0100.
     - serious
     - Toggle with acknowledge, data held until acknowledged
       (specification 6.3).
     - ``registers``
   * - O2
     - Shadows loaded from the live register file at a tile start can
       take a half-written pitch of zero and hang the walk.
     - serious
     - Staging copy taken on an update, shadows loaded from it at a list
       start (specification 6.2).
     - ``registers``, ``table_change``
   * - L4
     - A reset of one side leaves the toggles at a parity that loses the
       configuration or shows stale status.
     - serious
     - The register side sees the core reset through its own
       synchronizer, leaving core reset raises an update, a register
       reset clears the status copy's valid bit.
     - ``core_reset``, ``cfg_reset``
   * - L5
     - A ready reset synchronously stays high in the cycle the reset
       falls, and closed clock gates hide registers from the reset.
     - serious
     - Readies, ``res_tvalid`` and ``cfg_ack`` forced low by the reset
       pin; every clock gate open in reset.
     - ``core_reset``, ``cfg_reset``, four-state check
   * - L6
     - A requester that holds ``cfg_req`` through a register reset hangs.
     - minor
     - ``cfg_req`` low during reset, a request after release is new.
     - ``cfg_reset``
   * - O3
     - A tile start changes the tolerance table while records of the
       previous tile are still in the fit.
     - serious
     - The tolerance limit travels with the site.
     - ``table_change``
   * - O5
     - Diagonal steps of (8, 8) sixteenths are 0.707 pixel, so diagonal
       edges are judged 41% more loosely.
     - serious
     - Diagonal offsets round((2k - 15) x 2.828) sixteenths per axis.
     - ``directions``, ``true_offset``
   * - O6, B3
     - Ten lanes do not divide 16 samples and lose issue slots.
     - serious
     - Samples dealt in one continuous sequence across sites and lanes.
     - ``workload`` at the chosen ``LANES`` and at 8 (runs/)
   * - B1
     - Rows under 14 um in the bank channels get no taps.
     - serious
     - The floorplan script places a tap in every short row segment.
     - floorplan check, ``signoff run --early``
   * - B2
     - Stages planned at 18 gate levels do not fit 714 ps.
     - serious
     - About 12 LVT levels a stage, three-cycle peak search, profile
       registered at the fit's entry.
     - placed timing (runs/)
   * - B4
     - South macros drawn R0 or MY put their read ports 24 to 42 um from
       the corridor.
     - serious
     - South pairs R180 and MX.
     - floorplan check
   * - B5
     - An extra address register made the SRAM read one cycle late.
     - minor
     - The winner-address register drives the SRAM directly.
     - sign-off hold at the fast corner (runs/signoff_first.rst)
   * - B6
     - The arbiter does not fit a 20 um cluster.
     - minor
     - Cluster of about 33 um, pass-through pins east of it.
     - placement picture
   * - B7
     - The power total was wrong and the SRAM power counted twice.
     - minor
     - SRAM power from its Liberty, raised by the project's own figure
       where an active SRAM draws under 3 mW.
     - sign-off power and IR drop (runs/)
   * - S1
     - The parabola's offset term had the wrong sign, moving every
       asymmetric peak to the wrong side of its sample, and the model
       shared the fault.
     - serious
     - Numerator w(p+1) - w(p-1) (specification 5.3).
     - ``true_offset`` (checked against the edge's true position, not
       the model)
   * - S2
     - On diagonal normals the central differences span 11 or 12
       sixteenths, which biases the fit by about 10/64 pixel.
     - serious
     - Each difference scaled by the other span before the peak search
       (specification 5.1).
     - ``true_offset``, ``directions``
   * - S3
     - After a core reset in mid-tile the sender resumes mid-tile and all
       later tiles are shifted or paired with the wrong list.
     - serious
     - Senders restart at beat 0 and the first descriptor of a list after
       a core reset; a misplaced ``pix_tlast`` sets ``frame_error``.
     - ``core_reset``, ``frame_error``
   * - S4
     - Register writes hang while the core is held in reset, since no
       update can be acknowledged.
     - serious
     - Writes during core reset are acknowledged at once and carried by
       the update at release.
     - ``core_reset``
   * - S5
     - The last sites of a tile are judged with the next tile's minimum
       gradient.
     - serious
     - The minimum gradient travels with the site.
     - ``table_change``
   * - S6
     - A tile can start with a half-written tolerance table.
     - serious
     - Writes change the register file only; a write to COMMIT carries
       the whole file to the core.
     - ``registers``, ``table_change``
   * - C1
     - The scan script knew a synchronizer's first stage only by a flop
       of the other clock at its data pin, so a chain could end on one
       behind an inverter, or feed the next scan flop from it.
     - serious
     - Stages are found by the epc_sync and epc_reset_sync instances of
       the RTL, and each second stage follows its first on the chain.
     - floorplan check on every placed and routed layout; ``make
       bad-inputs`` (first stage rewired into the next flop)
   * - C2
     - The equivalence proof against the RTL leaves registers free,
       because 949 inferred clock gates and 52 unread reference
       registers find no partner, so register state that no port or
       macro pin shows is unproved.
     - minor
     - A second proof pairs all 15,208 storage elements of the routed
       netlist with the synthesized one; the proof against the RTL
       stays free (tools/README.rst, section 3).
     - ``make equivalence`` in CI and sign-off
   * - C3
     - The make flow pinned cores 7 to 14, and its target and CI step
       named the equivalence tool.
     - minor
     - The core set follows the machine's core count with the thread
       count fixed; the target is called ``equivalence``.
     - CI
   * - C4
     - An SRAM clock gate open whenever the core is out of reset
       changed nothing at the ports, so its mutant survived.
     - minor
     - The macro model asserts its chip enable at every clock edge
       outside the core reset.
     - every bench run; sign-off mutants (28 of 30); ``make bad-inputs``
   * - C5
     - From a random start state the edge queue's ``prefetch_in_range``
       and the SRAM read-or-write assertions fired at the first clock
       edge, because the bench's resets began low without an edge.
     - minor
     - Both resets fall at 1 ps, before the first clock edge; the
       assertions are unchanged.
     - whole bench from random, zero, one and unknown start states
       (test plan, section 5)
   * - C6
     - The idle term of lane 6 and ``placed_write`` of slot 13 differ
       from the RTL in states that no port shows; their mutants survive.
     - minor
     - None. A directed test and a probe reached neither state, and
       the reasons of the test plan, section 11, stand.
     - not covered (listed)
   * - C7
     - Setup at the slow corner was +4.6 ps (fit, ``profile_q`` to
       ``magnitude_q``, a 13-adder carry chain with the clock skewed
       against it), too little for a chip timed flat.
     - serious
     - Timing repair on the routed database aims at 15 ps (specification,
       section 11).
     - margins-route run (+24.0 ps), whole sign-off
   * - C8
     - Hold at the fast corner was +6.5 ps (loader write data into an
       SRAM, then short scan links), and flat timing at the chip reads
       hold inside a block a few ps worse.
     - serious
     - The same repair aims at 12 ps of hold in the flow's view.
     - margins-route run (+13.3 ps), whole sign-off
   * - C9
     - The route stage timed the layout without its wires, since
       extraction reaches the timer only with ``-for_timing``, so its
       report read +29.6 ps of setup and -24.1 ps of hold on a layout
       that sign-off read at +4.6 and +6.5 ps.
     - minor
     - The route and repair stages extract with ``-for_timing``.
     - route and repair reports, within 4 ps of sign-off (runs/margins.rst)
   * - E1
     - Bounds on cells added and nets rerouted taken from the logic
       difference alone would fail a correct change, since scan links,
       clock connections and hold buffers add cells and nets.
     - serious
     - The bounds of the change's sign-off add four parts: the logic
       difference, two nets for each new scan flop, the clock connections
       and a hold allowance read before repair (runs/eco_1_1.rst).
     - change sign-off, goals
   * - E2
     - A new fit flop stitched into the nearest chain can land on a
       clk_cfg chain in the east strip.
     - serious
     - New flops join only chains 0 to 29, the clk_core chains, each at
       most 500 flops.
     - change run (chains listed), ``check-scan`` and the change's
       ``crossings``
   * - E3
     - One more flop on a chain of 457 gives an even length, and one on
       458 an odd one, whose pattern returns inverted.
     - serious
     - The change writes the chain report anew, and the shift check reads
       each chain's length from it.
     - ``check-scan`` on the change's netlist
   * - E4
     - A new site-store bit hung on the gate of the next entry is written
       with the wrong site.
     - serious
     - Each new register takes the clock net of a sibling bit under the
       gate whose registers match the resynthesis, all sibling gates of
       one enable, else the run stops.
     - change run (clock list), ``equiv`` and ``rtl``, ``edge_last``
   * - E5
     - At PITCH 0 a rule read on the register's value never flags a last
       site.
     - serious
     - ``edge_last`` is the site generator's own last-site flag, made
       with the pitch in use, 0 taken as 1 (specification 4.3).
     - ``edge_last`` (PITCH 0 case)
   * - E6
     - Repair that resizes cells in place moves neighbours in
       legalization.
     - serious
     - Kept cells are left untouched by repair; setup repair sizes new
       cells only, hold repair inserts buffers, and kept cells are locked
       while new ones are legalized.
     - change sign-off, ``cells_moved`` 0
   * - E7
     - Each new flop put in front of the nearest chain flop changes that
       kept flop's scan input, which the frozen logic comparison counts
       as a change of a kept register.
     - minor
     - New flops join at a chain's end; only the twelve lengthened
       chains' scan outputs change, and they are named in the frozen
       table.
     - change sign-off, ``frozen``
   * - E8
     - The whole fan-in cone of each changed register, copied from the
       resynthesis, was 329 cells and missed setup by 184 ps before
       repair; with its nets reused where the routed netlist already
       carries their values, kept control nets took up to 16 new loads and
       missed by 250 ps.
     - serious
     - The cone stops at nets whose simulated values match a net of the
       routed netlist (65,536 biased patterns), and every kept net that
       the patch reads is tapped by one buffer beside its driver; 71 cone
       cells and 144 taps, no setup repair buffer.
     - change run (runs/eco_1_1.rst), patch proof
   * - E9
     - Values matched on 1,024 unbiased patterns took a register-read
       term for equal, because a read of address 0 never came up, and the
       patched netlist failed its proof at ``cfg_rdata[0]``.
     - serious
     - Patterns in batches biased from 1/256 to 255/256; the patch is
       used only after the patched routed netlist is proved against the
       RTL of 1.1.
     - patch proof (``diff/proof.ok``)
   * - E10
     - The hand-off models of 1.0 read hold at ``cfg_wdata[10]`` 15.65
       ps more pessimistic than the netlist, because the place-and-route
       timer times two inputs of a gate on one net as switching together
       and sign-off times them one at a time.
     - minor
     - The models of 1.1 are written with those inputs timed one at a
       time, and read back with 2 ps of pessimism allowed.
     - ``check-views`` on 1.1 (integration notes, section 10)

2 Area derivative (release 2.0)
===============================

The first plan of release 2.0 kept ten lanes in a smaller outline. The
derivative's review showed that this outline could not start at 56%, and
the derivative was replanned as the engine of 1.1 at ``LANES`` = 8 in the
outline that its own netlist gives at 56% (specification, section 18).
The plan at eight lanes was then reviewed again (F1 to F6). The table
below gives each finding with the run of 2.0 that covers it, or the
replanning that removed it. Its IDs are those of the derivative's review,
so C1 to C5 here are not the findings of section 1.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 25 20

   * - ID
     - Failing case
     - Severity
     - Change
     - Covered by
   * - C1
     - The netlist of ten lanes in a smaller outline puts 22,038 um2 of
       cells and macros in a core of 33,804 um2, a start at 65.2%
       against the specification's 56%, and the floorplan check fails.
     - serious
     - Replanned at ``LANES`` = 8, the requirements' planned value. The
       outline follows from the derivative's own first synthesis at 56%
       (die 238.950 x 159.300 um, 38,065 um2) and every target is kept.
     - floorplan check on 2.0 (starting utilization 56.02%)
   * - C2
     - The drop was scaled with the square of the bump pitch, but the
       worst cells of 1.0 (16.98 mV VSS, 16.40 mV VDD) lie 15 to 25 um
       from a bump in pair 1's north channel, and cells within 5 um of a
       bump already reach 13.86 mV. A 40 um pitch saves about 0.7 mV, not
       a third of the drop.
     - serious
     - No estimate from the bump pitch. The drop is measured by sign-off
       on the layout, with the channel straps of F5 from the first trial.
     - sign-off ir on 2.0, 2.15% VDD and 1.92% VSS at worst, at most
       0.76% in the pair channels (runs/lanes8_signoff.rst), and the
       chip's share in the integration notes, section 8.3
   * - C3
     - Settings of 2.0 in flow/setup.tcl or flow/config.tcl change inputs
       of every stage of 1.0 and of the 1.1 change. 1.0 then rebuilds to
       another database, and the frozen check and bounds of 1.1 no longer
       describe it.
     - serious
     - The flow files and make rules of 1.0 and 1.1 are unchanged. 2.0
       keeps its settings and scripts in lanes8/ with its own make
       include, and runs the stage scripts of 1.0 with its settings read
       after theirs.
     - ``make signoff`` (release run of 2.0), which rebuilds and signs off
       1.0, 1.1 and 2.0 in one checkout
   * - C4
     - Moving the tile loader's address logic and the edge queue's
       prefetch out of the corridor frees 14 um2 of its 6,380 um2, most
       of which the lanes (4,030 um2), the crossbar (1,361 um2) and the
       fit (830 um2) take. The global route of
       1.0 ran 1,951 tracks over the adjusted capacity across the
       corridor's height at x 90 to 140 um, and a 54 um corridor is 18%
       lower.
     - serious
     - Removed by the replanning to eight lanes, which takes about a
       fifth off the lanes' and crossbar's load in a corridor 7% lower.
       The floorplan is accepted on the global route of a placed trial.
     - global route of the placed trial, with no edge over its real
       capacity and 1,513 tracks over the adjusted capacity against
       1,951 in 1.0 (runs/lanes8_floorplan.rst)
   * - C5
     - No region can take load moved out of the corridor. The west
       strip's slot beside the edge-queue SRAMs shrinks to 5.28 um, the
       fit's input stages already sit at the corridor's east end, and the
       pair channels hold the worst drop.
     - serious
     - None needed. At eight lanes the regions keep the arrangement of
       1.0 at 30 to 56% density and no load is moved.
     - removed by the replanning to eight lanes
   * - M1
     - With insets of 4 um the bank-row bands are 30% full, and the
       pass-through's first stage takes 16 rows of the south inset.
     - minor
     - None needed. The insets stay 6 um (bank rows 6.2 um from the
       core's north and south edges).
     - removed by the replanning to eight lanes
   * - M2
     - 2.0 reports the ID 0x45504302 of 1.1 but has chains of its own, so
       a pattern set chosen by the ID can be applied to the wrong
       outline.
     - minor
     - The integration notes tie each pattern set to its outline and
       list the chains of 2.0.
     - integration notes, section 7, and ``check-scan`` on the chains of
       2.0
   * - M3
     - The plan gave the logic regions' density as rising from 45% to
       60%, where the figures give 43.8% to 55.3%.
     - minor
     - None needed.
     - removed by the replanning to eight lanes
   * - M4
     - The plan let the pending list hold any row with its reason, where
       sign-off keeps a row only for a miss, with its figure, and only
       while something fails under it.
     - minor
     - Wording corrected to sign-off's rule.
     - signoff/pending, with a row for each miss of 2.0 under
       ``epc_engine_lanes8`` and its figure (none open after the 2.0
       run)
   * - F1
     - A ``LANES`` = 8 patch on the source copy of 1.1 makes the sign-off
       of 1.1 compare an eight-lane RTL with its ten-lane routed netlist.
       The copy's stamp covers the 1.1 patch only, so a rebuild drops the
       second patch, and synthesis and the equivalence reference take
       ``LANES`` from make (10 by default), not from the RTL.
     - serious
     - 2.0 has a source copy of its own (build/epc_engine_lanes8/src)
       with both patches and a stamp over both. ``LANES`` = 8 is set in
       its make include. The copy of 1.1 is left alone.
     - ``make signoff`` (release run of 2.0), 1.1 and 2.0 in one
       checkout
   * - F2
     - A bump array derived from the die of 238.95 x 159.30 um gives 12
       VSS bumps (15 in 1.0), one M9 strap under each pad and no VSS
       column over the east strip (the nearest at x 194.5 um), while VSS
       already reads 2.70%.
     - serious
     - The bump map of 2.0 is set for its outline: each rail's bumps 40
       um apart, 24 a rail, each pad over two M9 straps, and a VDD and a
       VSS column over each strip. The grid script stops if a strip has
       no column of a rail.
     - sign-off ir on 2.0, with 0.52% VDD and 0.47% VSS in the east
       strip and 0.45 to 0.76% in the pair channels
       (runs/lanes8_signoff.rst)
   * - F3
     - The routing gate compared the excess over the adjusted capacity
       (1,951 tracks in 1.0, all with free tracks), while 1.0 routed with
       no real overflow. Every lane reads all 512 read-data bits, so eight
       lanes bring the same crossing into a corridor 7% lower.
     - serious
     - The floorplan is accepted on a global route of a placed trial with
       no edge over its real capacity and a clean detailed route, or else
       the buses' layers and the slice bands are re-planned inside the
       outline.
     - placed trial, whose global route has no edge over its real
       capacity and whose detailed route ends with 0 violations after 8
       iterations (runs/lanes8_floorplan.rst)
   * - F4
     - The route check reads pending rows under the top's name
       (``epc_engine``), so a miss of 2.0 either goes unlisted in CI or
       also waives 1.0 and 1.1, whose sign-off then fails on a row with
       nothing under it.
     - minor
     - The route check reads rows under the build's sign-off name
       (``SIGNOFF_NAME``, ``epc_engine_lanes8`` for 2.0), and the pending
       rows of 2.0 use it.
     - ``check-route`` of 2.0 in CI and in ``make signoff``
   * - F5
     - The 2.5% mark is already passed (2.70% in a pair channel), and
       straps added in pair 2's channel would lie under the pass-through
       bus on M5.
     - minor
     - From the first trial the channels of pairs 0, 1 and 3 (and 4, 5
       and 7 at the same x) carry three more M5 strap pairs for each one
       of the core grid. The channel of pairs 2 and 6 keeps the core
       grid for the bus.
     - sign-off ir on 2.0, with 0.45 to 0.54% in the strengthened
       channels and 0.76% in the channel under the bus
       (runs/lanes8_signoff.rst)
   * - F6
     - The plan cited -20.1 ps of setup at eight lanes, a figure from
       before the second repair step of 1.0, after which the eight-lane
       trial placed at +21.3 ps.
     - minor
     - Current figure cited. The worst paths of the placed trial are
       read before any change.
     - placed trial at +9.5 ps, whose worst paths are logic depth in the
       interpolation and fit adder chains with no long wire, and sign-off
       at +22.6 ps at SS (runs/lanes8_floorplan.rst, section 3)

3 Speed grade (release 3.0)
===========================

The plan of the 1.5 GHz grade (architecture, section 14) was reviewed
before any work on it, after a first plan at 1.6 GHz was dropped on the
same review. Its findings carry the letter G. Section 1's IDs and those
of section 2 are not these.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 25 20

   * - ID
     - Failing case
     - Severity
     - Change
     - Covered by
   * - G1
     - A crossbar split of four 64-bit words a lane adds 2,048 flops;
       with the other stages some 4,000, or 547 flops a chain against 500
       with the 32 scan ports, and more area than 1.0's slot leaves.
     - serious
     - The crossbar stays one cycle; ``clk_core`` flops at most 15,000,
       counted at every synthesis.
     - the grade's synthesis: no flop added, 12,961 registers (12,435 on
       ``clk_core``), chains of 414 to 416 flops (scan check of the grade;
       runs/grade1500_trial.rst); the crossbar's group reads +29.8 ps
       placed
   * - G2
     - The stage table left out the one-cycle handshakes (round pop,
       deal) and the divide, and a look-ahead count would cost a cycle.
     - serious
     - Replanned at 666 ps; every register group under the margin in
       the grade's placed trial is listed with its change.
     - trial record (runs/grade1500_trial.rst, sections 2 and 3): with
       synthesis aimed at 666 ps only the result FIFO's port group stayed
       under the margin and was changed; the handshakes keep one cycle
       with no scheme, and the latency check reads 21 cycles
   * - G3
     - The lane output FIFO was not resized for a longer grant-to-pop,
       and the site credits' mean hold (37.3 cycles) could make them
       limit the clip.
     - serious
     - Lane FIFO to 10 with an added interpolation stage; workload
       profile on the trial; credits raised if they limit.
     - replanned: no interpolation stage was needed, so grant-to-pop and
       the FIFO of nine stay; the grade's workload profile shows a mean
       hold of 36.9 cycles, 14.3 of 16 credits held and no deal waiting
       for a credit (specification, section 19.5)
   * - G4
     - 2.0's shared settings bind mode func to the 714 ps constraints and
       charge each SRAM for 1.4 GHz; an include cannot override them, and
       a copy of 2.0's design description keeps 0.714 ns.
     - serious
     - The grade has its own settings file (its functional constraints at
       666 ps, its SRAM charge) and its own design description at 0.666
       ns; 1.0's to 2.0's files stay.
     - sign-off of the grade (sdc, power and bench checks at 666 ps)
   * - G5
     - The south input budget was misstated for 1.6 GHz.
     - minor
     - At 666 ps the inside of ``pt_in`` to its flop is 325 ps.
     - specification, section 19.3; slack check of the grade
   * - G6
     - The grant loop's clock credit was misstated.
     - minor
     - Figure fixed: 13.7 ps at 1.0.
     - the grade's routed trial reads the loop at +36.0 ps with 10.5 ps
       credited (runs/grade1500_trial.rst, section 4)
   * - G7
     - A cell ceiling of twice the placed estimate allows far more cells
       than one level serves.
     - minor
     - Ceiling 110,000 synthesized cells.
     - size check of the grade (53,675 cells)
   * - G8
     - Running the releases' flows side by side does not keep CI near 30
       minutes, since each layout repeats only at its pinned thread count.
     - minor
     - Thread counts stay pinned; CI's step list is set from a measured
       dry run, and the README says which steps only ``make signoff``
       runs.
     - CI dry run with the grade's steps (README, section 3)
   * - G9
     - 2.0's worst drop scaled to 1.6 GHz reaches the 2.5% mark.
     - minor
     - At 1.5 GHz about 2.3% expected; judged by region on the grade's
       layout.
     - ir check of the grade, by region (specification, section 19.6)

4 Power recovery (release 3.1)
==============================

The plan of release 3.1 (architecture, section 15) was reviewed before
any work on it; its first target of 72.0 mW was lowered on the review to
73.0 mW. Its findings carry the letter P. The IDs of sections 1 to 3 are
not these.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 25 20

   * - ID
     - Failing case
     - Severity
     - Change
     - Covered by
   * - P1
     - With an enable, the crossbar's 512 read-data flops have another
       next state than 3.0's after an unread bank or a half swap, so a
       register-by-register proof against 3.0 fails on 512 points and the
       new enable flops find no partner.
     - serious
     - The proof cuts the read-data flops in both netlists and pairs the
       rest; an RTL assertion checks that each lane pixel load takes a
       word read for it.
     - ``make low-power-against-3.0`` (512 cut in both, 9 new cut from
       3.1; EQUIVALENT; exit 2 on a wrong shadow enable) and
       ``check-assertions`` (12 runs pass; all 12 fail on a crossbar that
       skips a load); the lever was kept: the enables of t2 saved 2.03 mW
       with it (runs/low_power_trials.rst)
   * - P2
     - A shadow gate opened on a transfer loads the tight table in
       mid-list or keeps the loose one on list 1, changing 188 next states.
     - serious
     - Gates opened by the 3.0 load conditions or the reset:
       ``tile_start`` for the shadow, ``take_update`` for the staging.
     - the bench's ``table_change`` run (passes) and the proof against
       3.0 (shadow and staging paired and equal)
   * - P3
     - The plan's figures reach about 2.1 mW from the enables; 72.0 mW
       needed a quarter to a third of the clock network more.
     - serious
     - Limit 73.0 mW; each lever measured on a routed trial.
     - the trial record (eleven routed trials, power by class each) and
       the sign-off's power: 72.62 mW
   * - P4
     - ``res_tready`` into the head had 0.6 ps over the margin; a head
       branch 1 ps early, a new gate or the repair could break it; removing
       hold buffers on 0 ps inputs eats the hold cushion.
     - serious
     - ``res_tdata`` slack read first, head flops clocked later if it has
       room; no repair on port paths; corners timed alone.
     - ``res_tdata`` read first (+72.5 ps in trial t2); behind its own
       gate the head reads +17.6 ps at SS in the sign-off, so no further
       delay was built; no hold buffer was removed (the recovery step,
       tried in t10 and t11, sized cells only and was not kept); hold
       +12.5 ps at FF by the sign-off, which times each corner alone
   * - P5
     - 3.1 named only 3.0's functional SDC; 3.0 closed only with its
       synthesis-only constraints.
     - serious
     - 3.0's synthesis-only SDC named in 3.1's make include.
     - low_power/low_power.mk (``SYNTH_EXTRA_SDC``); 3.1's synthesis log
       and trials
   * - P6
     - The frozen check has no bump or grid item.
     - minor
     - Bump map from 3.0's bumps file and grid script; supply pins by
       comparing the LEF abstracts' PIN sections.
     - the sign-off's frozen check (ports, pins, pin order, outline),
       the floorplan check's bump-map item and ``check-lef-pins`` (924
       pins, 2 supply, equal; fails on a moved pin and a removed strap)
   * - P7
     - A head gate loading "only when it changes" puts ``res_tready`` on
       the enable, with less time than the data input.
     - minor
     - Enable from a new record, a non-empty queue or the reset.
     - the RTL patch (``head_enable``); the proof against 3.0 pairs the
       head equal
   * - P8
     - CI took 1,932 s before 3.1 adds its steps.
     - minor
     - 3.1's steps timed on a dry run; steps moved to ``make signoff``
       where needed, listed in the README.
     - the CI timing record: 2,152 s for 3.0's list, 1,618 s for the new
       list with 3.1 in; ``make signoff`` runs the moved steps

5 Spare cells (release 3.2)
===========================

The plan of release 3.2 (architecture, section 16) was reviewed before any
work on it. Its findings carry the letter S. The IDs of sections 1 to 4 are
not these.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 25 20

   * - ID
     - Failing case
     - Severity
     - Change
     - Covered by
   * - S1
     - The project's proofs meet about 130 spare flops and 30 clock gates
       that nothing reads and that have no partner, and the proof tool
       refuses unread registers beside paired ones.
     - serious
     - Proofs on copies without ``spare_*``, after the spare check has
       shown them disconnected; the paired proof against 3.1's routed
       netlist.
     - ``make SPARES=1 equivalence``: the RTL proof and the paired proof
       against 3.1's routed netlist both EQUIVALENT (own check of the
       sign-off run, runs/spares_stage.rst); with one spare output joined
       to a logic net the spare check's connection part fails and the
       proofs stop before they run (``tests/cases/spares_bad_inputs.sh``,
       CI step ``spares-bad-inputs``)
   * - S2
     - Incremental routing moves neighbours and clock trunks whatever
       their wire type, a routed database cannot be routed again with a
       lower top layer, and ``[frozen] layers`` held only M8 and M9.
     - serious
     - Tie nets routed in a scratch session from the DEF with every 3.1
       net held as special wiring, on M2 and M3, and spliced in;
       ``layers`` M1 to M9 with ``spare_*`` excepted.
     - ``spares/ties.tcl`` and ``spares/splice.py`` (every one of 3.1's
       69,974 nets word for word in the spliced DEF); the sign-off's
       frozen check (every layer M1 to M9, placement, clock tree, logic)
   * - S3
     - Two flops and two buffers a cluster cannot carry this block's kind
       of change (a record bit: 16 flops in the site generator, 12 in the
       fit; a configuration bit: two flops on each clock).
     - serious
     - Four ``SDFHx1`` a cluster; flop-rich clusters (8 ``SDFHx1``, 4
       ``BUFx4``) in the site generator, the fit's tag stages, the result
       packer and the register bridge, after counting their free sites.
     - runs/spares_measure.rst (free sites by unit); seven flop-rich
       clusters (two in the site generator, two by the tag stages, one in
       the result packer, one in the register bridge, one by the register
       file on ``clk_cfg``); the spare check's counts by unit. 70 of the
       plan's 368 flops found no site in the lane corridor's centre
       (open, runs/spares_stage.rst)
   * - S4
     - An LVT spare and its two new nets cost 65 to 75 ps, against 3.1's
       tight groups at +17.6 to +36.2 ps; straight-line reach understates
       the route.
     - serious
     - SLVT logic spares at a closer pitch beside groups under 40 ps, LVT
       elsewhere; reach by Manhattan distance; the spare list gives the
       groups near each spare with their slack.
     - 26 tight clusters with SLVT logic spares, two clusters in each of
       the five densest squares; the spare check's reach and flavour
       counts; the spare list (``doc/epc_engine_spares_spare_list.csv``)
       with the groups under 40 ps within 10 um of each spare
   * - S5
     - A repair resizes or buffers 3.1 cells, legalization moves their
       neighbours, and the frozen ``placement`` item fails.
     - serious
     - The stage never repairs; a path that loses more than 1 ps gets its
       nearest clusters moved or removed.
     - the stage has no repair step; ``spares/couplings.py`` lists the
       groups that lost slack and the tie nets coupling onto them; the
       first run's 2.7 ps loss came from flops carried up to 90 um on long
       tie nets, and spares now stay within 14 um of their grid points;
       the released layout loses no group more than 0.5 ps (no cluster
       moved or removed, runs/spares_stage.rst)
   * - S6
     - One clock gate in every fourth cluster cannot meet a 15 um reach.
     - minor
     - One in every second cluster, with a reach of about 30 um.
     - 46 clusters with a clock gate (checkerboard and the clusters
       nearest the cells farthest from one); reach by the spare check
       (open where the corridor's centre lost its gates)
   * - S7
     - The frozen ``clock_tree`` item lists every spare flop and gate as
       a new sink on its tie net.
     - minor
     - ``except = ["spare_*"]`` covers every kept item.
     - signoff/epc_engine_spares.toml; the sign-off's frozen check
   * - S8
     - CI builds 3.1 only through its repair stage and already takes
       1,520 s, and 3.2 needs 3.1's final stage.
     - minor
     - CI's 3.2 steps timed on a dry run before deciding which move to
       ``make signoff``.
     - runs/ci_timing.rst (dry runs with 3.2's five steps)
