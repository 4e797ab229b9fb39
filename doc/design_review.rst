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
