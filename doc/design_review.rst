========================
Jizera-IRC design review
========================

The architecture was reviewed before design work, against the requirements
alone, by working concrete cases through it. Findings R1 to R9 come from that
review of the architecture. R10 and R11 come from a second review of the reset
and handshake design of the AHB slave. R12 to R17 come from a review, against
the requirements alone, of the move of the scan pins to the south edge under
the strips and of the scan enable's trunk along the spine. Each fix is part of the Jizera-IRC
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
