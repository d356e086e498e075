========================
Jizera-IRC design review
========================

The architecture was reviewed before design work, against the requirements
alone, by working concrete cases through it. Findings R1 to R9 come from that
review of the architecture. R10 and R11 come from a second review of the reset
and handshake design of the AHB slave. R12 to R17 come from a review, against
the requirements alone, of the move of the scan pins to the south edge under
the strips and of the scan enable's trunk along the spine. R18 to R28 come from
a review, against the requirements and the plan alone, of the release 1.2 change
that adds the two activity counters as a functional ECO on the routed release 1.1
top. R30 to R38 come from a review, against the requirements and the plan alone,
of release 1.3, which folds the counters into the sources and lays both levels
out again with spare cells. R39 to R42 come from a review, against the
requirements, the plan and the released release 1.3 design with its ECO scripts
and run records, of release 1.4, the erase alarm made as a metal-only ECO on
the spares of the routed release 1.3 top. R43 and R44 come from a review of
the release 1.4 design against the requirements and the specification, which
release 1.5 mends in the sources. Each fix is part of the Jizera-IRC
specification, and each row names the testbench run (``+test=NAME``) or the
run record that covers it.

.. list-table:: Findings
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A fabric reset just after a write raised its request cleared the held
       address and data while the core side sampled them, and a wrong register
       could be written. A core reset during a wait held ``ahb_hreadyout`` low
       through the reset, and a write acknowledged before a short core reset
       could be performed twice. A read just after a short fabric reset took
       the old acknowledge and returned stale data.
     - serious
     - Held address, data and direction are not reset and stay until the
       acknowledge is low. Each side waits to see the other's signal low after
       its own reset. A core ready level ends a waiting access with ERROR.
     - ``core_reset``, ``fabric_reset``, ``reset_first_access``
   * - R2
     - At full rate a carrier-symbol ending at bin 595 sent the next bin 0 to
       another slice, which made that slice busy for the bin meant for it, and so on.
       All candidates of the next five symbols were passed.
     - serious
     - Each bin goes to slice ``bin[2:0]``. Only a candidate closer than 32
       cycles to its slice's previous candidate is passed and counted. The
       queue is six deep, and a bin goes elsewhere only when its target queue is
       full.
     - ``short_symbol``
   * - R3
     - Window 5 moved from carrier 2, bin 100 to carrier 7, bin 640. Bin 640 of
       carrier 7 then used the covariance, floor and count of bin 104 of
       carrier 2 and was nulled with another frequency's covariance. A
       256-cycle clear sweep would have passed all candidates meanwhile.
     - serious
     - A valid bit per slot in flops. A table write or a clear command clears
       the bits and travels to the slices with the bins, so no bin sees a mix
       and no candidate is refused.
     - ``window_rewrite``
   * - R4
     - After a reset, bin 0 of a quiet window read a floor of 0, was flagged
       by any ratio and erased for lack of updates. All candidates of the
       enabled windows were zeroed through the warm-up.
     - minor (serious with R3)
     - A slot with no floor seeds it from the bin's power and passes the bin.
     - ``core_reset``, ``window_rewrite``
   * - R5
     - A σ² write between F1 and S gave σ_new²(R + σ_old²I)⁻¹y, which no
       single σ² produces and the model could not predict.
     - minor
     - The slice captures the configuration with each candidate at its input
       register and carries it.
     - ``config_writes``
   * - R6
     - Resets act two or three edges after the pin because the scan flops have
       no reset pin. ``ahb_hreadyout`` could stay low into reset, gated
       registers did not reset while their gate was closed, and ``stat_irq``
       lagged the reset by an unstated delay.
     - minor
     - ``ahb_hreadyout`` high and ``ahb_hresp`` OKAY from the ``hresetn`` pin,
       each clock-gate enable forced by reset, and all reset delays given in
       cycles.
     - ``core_reset``, ``fabric_reset``, ``reset_first_access``, the
       four-state simulation after reset
   * - R7
     - The stages need 44, 28 and 36 real multiplies, not 36 each. At 5
       multipliers only F2 fits on one multiplier. With three-stage
       multipliers F1 and F2 ended near cycle 30 of 32, and one more cycle
       would put two candidates on one multiplier unnoticed.
     - serious
     - Two-stage 18 by 18 multipliers, the split 2/1/2, 2/2/2 and 3/2/2 at 5,
       6 and 7, a written issue schedule for each, and an RTL assertion that
       no multiplier is issued twice in a cycle.
     - ``model/check_schedule.py`` for 5, 6 and 7, and the assertion in every
       testbench run
   * - R8
     - The memories' single timing view gives 50 ps of hold at every corner.
       An LVT scan flop at FF launches in 30 to 37 ps, which leaves each of a slice's
       318 memory inputs is 13 to 30 ps short, about 300 to 650 hold cells a
       slice.
     - minor
     - Each memory input is driven from a flop at the macro's pins, the hold
       cells are in the slice's cell budget, and memory timing is marked as an
       estimate.
     - the slice's hold figures at the fast corner after routing
   * - R9
     - Taps, the scan swap and repair add 2,000 to 3,000 cells a slice after
       synthesis, more than one multiplier step of about 1,000. A slice tuned
       to 28,000 cells at synthesis puts the block near 250,000.
     - minor
     - Estimates count placed cells at global placement without fill, decap
       and tap cells, and ``ENGINE_MULTIPLIERS`` is set on that count.
     - the first placement's run record
   * - R10
     - An AHB access in the first ``hclk`` cycle after ``hresetn`` rose was
       lost while the synchronized reset was still active, yet answered OKAY.
     - serious
     - Address phases are recorded in flops reset by the ``hresetn`` pin, and
       the access waits until the internal reset and the guard end.
     - ``reset_first_access``
   * - R11
     - After a short fabric reset an acknowledge left from the previous access
       completed the next access with stale data.
     - serious
     - The request is held low for 16 ``hclk`` cycles after each fabric reset,
       and then until the acknowledge is low.
     - ``short_fabric_reset``
   * - R12
     - The first trunk code marked every buffer above the leaves, the root
       among them, as not to be touched, and then rewired the root's input,
       which the database refuses, so the placement stage stopped.
     - serious
     - The tree's buffers are freed before any rewiring, and the root is
       taken out altogether. The trunk and the branches are marked once they
       are wired.
     - top run 20, placement stage
   * - R13
     - The root was taken as the first input on the pin's net. A tree that
       ended in two top buffers would leave the second driven from the pin
       across the die, and a net with no tree would fail without a clear
       message.
     - serious
     - The stage stops unless the pin's net holds exactly one input, a buffer
       of the tree.
     - top run 20, placement stage
   * - R14
     - The first repeater loop stopped once less than half a spacing was
       left, so the last hop could reach 225 um, beyond the reach of about
       200 um at SS, on buffers that the repair may not touch.
     - serious
     - The way from the pin is split into equal hops, as many as the spacing
       of 150 um needs.
     - top run 20, slew limits
   * - R15
     - The root stood at the mean place of its branches, which nothing tied to
       the spine, so the trunk could land over a slice, where the top has no
       rows.
     - moderate
     - The trunk runs on the spine's centre line, found from the slices'
       places, and the branches hang on its nearest buffer. Legalization
       still moves each buffer to the nearest free site without a bound on
       the distance.
     - top run 20, placement stage
   * - R16
     - Pins 0.4 um and 1.0 um from the south corners leave chip routes no
       room to turn, and fall inside the usual keep-out at a die corner.
     - moderate
     - The scan pins keep 3 um from each corner. The chip's own corner
       keep-out is not known to the block and is listed in the Jizera-IRC
       integration notes.
     - top run 20, floorplan stage
   * - R17
     - A new instance whose name was taken would be created empty and fail
       later with an unclear message, and the trunk's buffers are told from
       the leaves by their names' level.
     - minor
     - The stage stops when a trunk buffer's name is taken. The selection by
       level stays.
     - top run 20, placement stage
   * - R18
     - The ECO's sign-off judged against the release 1.1 design file would
       fail its RTL check and gate simulation, since 0x038 answers OKAY in the
       netlist and ERROR in the old RTL and cases, and its coverage and
       mutants would never see the new code.
     - serious
     - The patched copy has a design file of its own that names the patched
       RTL, bench, model and cases, and the ECO's sign-off configuration takes
       it.
     - ECO sign-off (bench, RTL check, gate simulation, mutants), and the ECO
       bench and mutants in CI
   * - R19
     - A change confined to the core-side registers leaves both counters
       answering ERROR, because the slave rejects unmapped words on the
       ``hclk`` side before the crossing.
     - serious
     - The mapped-address decode that the slave uses changes with the
       register map.
     - ``+test=activity_counters``: reads and writes of both counters end
       OKAY and 0x040 still ends ERROR
   * - R20
     - A stage added during layout would change the stated count delay and
       break equivalence with the patched RTL.
     - minor
     - The RTL registers the events exactly at tap B and tap A, and the ECO
       adds no register that the patched synthesis lacks.
     - ECO record, the event path after placement, after routing and at
       sign-off, and the ECO's equivalence
   * - R21
     - A counter flop stitched at its nearest link in the north of the west
       strip lands among chain 8's ``hclk`` flops, ahead of its lockup latch.
     - minor
     - New flops go only between two ``core_clk`` flops of the top, outside
       any synchronizer, and never into the longest chain.
     - scan shift check and shift-mode sign-off on the ECO's layout
   * - R22
     - Repeaters and gates of the event path land in the spine centre's reset
       region and the east strip's output region, and would push cells of no
       group out of them (top run 23 saw 55 um).
     - minor
     - Every new cell joins the region where it stands before legalization.
     - ECO record, added cells by region, and the leaf distance report
   * - R23
     - Counter flops hung on a leaf behind a register's clock gate get an edge
       only during a write to that register, so events in other cycles are
       lost.
     - serious
     - New flops hang only on leaves that reach ``core_clk`` through buffers
       alone, or on new leaf buffers on such a leaf's parent net.
     - gate simulation of the ECO's netlist in its sign-off, with events and
       no writes in most cycles
   * - R24
     - The routed top has fill in every free site, so each new cell takes the
       place of fill cells. If fill counted as start cells, no new cell could
       be placed without a removed or moved start cell.
     - serious
     - The start cells are held in place for every legalization, fill is
       taken out before and put back after the change, and the frozen check's
       figures are read for the cells of the logic.
     - ECO sign-off, frozen placement, and the ECO record's cell counts
   * - R25
     - If the release chains were balanced at 3,497 to 3,498 flops, 68 new
       flops could not fit under a longest chain of 3,499.
     - minor
     - The release chains are 3,494 to 3,495 flops long but for chain 8
       (3,498), which leaves 71 places under 3,499 without chain 8. The
       stitching keeps to that bound.
     - scan shift check on the ECO's layout
   * - R26
     - Event stages without a reset would count an event of a bin that left
       just before a short core reset, so the counter would read 1 after the
       reset.
     - minor
     - Both event stages are reset by the synchronized core reset.
     - ``+test=activity_counters``, core reset around a pending counter read
   * - R27
     - Equivalence against the patched copy's synthesized netlist alone never
       proves the patched RTL against the ECO's netlist.
     - minor
     - The ECO's sign-off runs its RTL check against the patched RTL as well
       as equivalence against the patched synthesis.
     - ECO sign-off, equivalence and RTL check
   * - R28
     - 700 new LVT cells among the top's own cells could take the RVT share
       below its floor of 30%.
     - minor
     - The ECO's cells come from the patched synthesis, which maps with RVT
       first, and the threshold check reads the ECO's layout.
     - threshold-voltage check on the ECO's layout
   * - R29
     - Read as read-to-clear, RC would let a read in the cycle of an event
       return the old count and clear the event with it, and a fabric reset
       during a pending read would lose the whole count.
     - minor
     - None needed. The interface defines RC as read normally and cleared by
       any write, as for the release 1.1 counters, so a read has no effect.
     - ``+test=activity_counters``, reads during a stream and around resets
   * - R30
     - With the counter and event flops folded in, the top's chain quotas,
       counted without the synchronizers' second stages and with only the 90
       ``hclk`` first stages taken off chain 8, would give chain 8 four more
       ``core_clk`` flops and 3,502 flops in all, over the scan check's bound.
     - serious
     - The quotas count every synchronizer stage, a first stage taking its
       second stage's place in its chain's quota, and chain 8's quota leaves
       out all of its ``hclk`` flops.
     - scan shift check and the shift-mode sign-off on the re-laid top
   * - R31
     - Spare flops outside the chains would break full scan, and the room left
       under the bound (four flops) could not take a fix that uses one slice
       spare flop, which stands in all eight slices. The floorplan check fails
       on a scan flop on no chain.
     - serious
     - Spare flops are full scan flops with ``scan_en`` on SE, stitched into
       the chains with only D tied. The scan check's bound is set from the new
       lengths.
     - scan shift check, which shifts through the spare flops, and the
       floorplan check in CI
   * - R32
     - Spare flops kept from optimization stop the clock tree builder at both
       levels, since the spares are created before the tree.
     - serious
     - Only the spare gates and ties are kept from optimization. The spare
       flops are fixed in place with their clock pins on the root net, and
       every stage checks by name that each spare is still there.
     - spare check on both routed levels, and the clock report
   * - R33
     - The event registers match neither tap region's pattern and, since the
       main flow joins no cell to a region, would stand outside the tap regions
       and lengthen the tap A segment to about 290 um.
     - minor
     - The tap regions name ``u_tap_a_event.*`` and ``u_tap_b_event.*``.
     - event path report after placement, routing and sign-off
   * - R34
     - The event decode reads ``bin_out_valid`` and ``bin_out_status``, belongs
       to no group and could not stand in the output region, so the output
       arcs would stay partly moved.
     - minor
     - The decode is the module ``irc_event_decode``, kept whole by synthesis,
       and the output region names its gates (``u_egress_event.*``).
     - model check, and the arcs compared with release 1.1 and 1.2
   * - R35
     - x1 and x2 spares cannot drive the top's nets, which carry 40 to 55 fF
       of slice pins before the wire from the cluster.
     - minor
     - Top clusters take a BUFx6f and x2 to x4 gates, and the kit's largest
       AOI22 and OAI22 (x1).
     - spare check, count by kind and drive
   * - R36
     - The planned cluster counted 16 kinds where it lists 14 cells and two
       ties, and named an x1 buffer and a 2:1 multiplexer, which the kit does
       not have.
     - minor
     - The cluster holds 14 cells and two ties, with two BUFx2 in the slice
       and an AO22 in place of the multiplexer.
     - spare check, count by kind
   * - R37
     - The clock root buffers stand in the north margin's opening, about 120
       um from the spine, out of reach of a grid over the strips and spine.
     - minor
     - A cluster stands in the opening.
     - spare check, distance from every standard cell
   * - R38
     - A spare flop hung on the nearest leaf would sit behind a clock gate in
       the engine, and get a clock only while that stage is enabled.
     - minor
     - Spare flops join the root net before the tree is built, so they hang
       ahead of every clock gate.
     - spare check and the clock report of the spare flops
   * - R39
     - Keeping a joined net's old wires and adding a branch gave partial
       parasitics (release 1.2, ECO run 4). Held as special wiring, a clock
       trunk lost its rule's spacing and a new wire beside it doubled its load
       (ECO run 14), and held wires on the lowest layers shut in new pins (ECO
       run 6). Spare outputs left open by the release 1.3 route can be shut in
       the same way.
     - serious
     - Each net whose pins change is routed again whole on M2 to M5. The clock
       rules' extra spacing binds the new wires as blockages that only their
       route sees, and no clock net changes. Spares whose pins have no access
       are not chosen, and a held net given back is counted and named. The
       untouched target is stated per report and per endpoint, with the count
       over 0.5 ps.
     - the ECO's sign-off with ``[frozen]``, the clock report against release
       1.3, ``make check-untouched`` (runs/19-release-1.4.rst)
   * - R40
     - The plan named in ``[frozen] layers`` the layers that the ECO may
       change, but the check holds unchanged what it names, so the first
       rewired tie net fails and nothing holds M1, M6 and M7.
     - serious
     - ``layers`` names M1 and V5 with every layer above it. ``keep`` names
       ``base_layers``, ``pins``, ``pin_order`` and ``outline``. A GDS XOR by
       layer gives the changed masks.
     - the ECO's sign-off (frozen) and the mask list from the GDS XOR
   * - R41
     - The release 1.2 netlist-difference script joins that ECO's counter
       registers by name and writes cells that no top cluster holds.
     - minor
     - The ECO is driven by a committed spare mapping alone, and the changed
       nets are counted after routing from the two DEFs.
     - the equivalence of the ECO netlist with the patched copy's synthesis
       and the changed-net count in the release record
   * - R42
     - A release build that signs off only the slice and the ECO top leaves
       ``make check-untouched`` and the event path check without the base
       top's sign-off parasitics.
     - minor
     - The release build signs off the slice, the release 1.3 top and the
       ECO top, and the event path check reads the ECO sign-off's
       parasitics.
     - ``make signoff`` from an empty build folder with both checks passing
   * - R43
     - The floor step rounded down, so a rise below 2^floor_shift never moved
       the floor. A slot seeded by a quiet bin stayed flagged for as long as a
       low background lasted, and with a floor of 0 its bins were erased
       (every bin of a steady tone of power 5,184 after a quiet round, at the
       reset ratios and shifts).
     - serious
     - A rise is rounded up, so the floor moves at least one toward any higher
       power, in the specification, the model and the power tracker.
     - ``+test=rising_floor``, which the old step fails
   * - R44
     - The AHB slave's data-phase flops took the ``hresetn`` pin while the
       bridge reset from the synchronizer, so one fall near an edge could
       reset the bridge alone. Its request then fell without done or abort,
       and after the guard the slave offered the cut write again with the bus's
       idle data.
     - serious
     - At the synchronized reset's first edge the slave abandons its data
       phase unless the address phase ended at the edge before, and it holds
       the write data from the first cycle of the data phase. No second flop
       takes the pin.
     - ``make check-fabric-split``, 56 writes cut by a reset or right after
       one, with the fall forced apart at the synchronizer and the pin's
       flops, of which the old slave fails 14
