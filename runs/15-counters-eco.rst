==========================================
ECO runs 1 to 5: the activity counters
==========================================

Release 1.2 adds NULLED_COUNT and ERASED_COUNT as a functional ECO on the
routed release 1.1 top. The release 1.1 RTL, bench, constraints and scripts
are unchanged. The change is three patches in ``eco/`` (RTL, model, bench),
which ``make eco-copy`` applies to a copy in ``build/eco/copy``, where the
patched model writes the test cases again. The copy is synthesized as the
ECO's reference (``make synth-eco``) and never laid out.

How the ECO is built
====================

``scripts/eco_netlist.py`` compares the synthesized netlists of release 1.1
and of the copy. The copy adds 68 registers (the two 32-bit counters and the
two event bits at tap B and at tap A) and removes none. The script copies each
added register's fan-in cone from the copy's netlist, back to the existing
registers and input ports, and writes the joins of the 33 registers whose next
state changes:

* Each bit of the read stage (``u_cfg_regs.read_stage``) loads the release
  1.1 selection ORed with the counter bit of word 14 or 15. The release 1.1
  selection is 0 at both words, so the old next state is kept as a term.
* The slave's ``pending_error`` takes a word access to 14 or 15 out of the
  invalid accesses, decoded from the AHB address phase on the ``hclk`` side.

Equivalence with the copy's synthesis and the RTL check against the copy's RTL
prove the result register by register (see Sign-off below).

The ECO's first stage (``flow/top/eco_counters.tcl``) opens
``build/irc_top/7_eco.odb``, holds every start cell in place, adds the cells,
places the counters in the free rows nearest the read stage and the event
stages in the tap regions at the points that split the run into three even
segments, places each gate among the pins that it joins, and joins each new
gate to the nearest buffered copy of an existing signal. It then stitches the
new flops into the chains, gives them the scan enable and the clock, lets each
new cell join the region where it stands, repairs the new nets and the changed
nets alone, and routes the changed nets on the gcell grid. The second stage
(``flow/top/eco_counters_route.tcl``) routes in detail, fills, extracts and
writes the database, DEF, netlist and SPEF. ``make layout-eco`` runs both and
merges the GDS.

Runs
====

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - ECO run
     - what changed
     - result
   * - 1
     - first complete run of the first stage
     - 860 cells added, 466 of them buffers from the limit repair. The
       counters legalized up to 53 um apart in the full rows of the west
       strip, and setup read -642.8 ps at SS on the global routes, through a
       32-bit ripple increment that waited for the late event bit.
   * - 2
     - the counter's RTL selects the increment by the event instead of adding
       the event; the counters stand in the nearest free window; start cells
       held FIRM, since LOCKED had let 124 of them move by up to 0.6 um
     - 776 cells added, setup +11.3 ps at SS on the global routes. The last
       leaf group took flops 177 um apart.
   * - 3
     - new leaf groups kept within 40 um; counters on the x2 scan flop
     - 760 cells added. The limit repair still added 283 buffers, after
       reading slews up to 500 ps on the routed nets around the change from
       the global routes' estimate.
   * - 4
     - limits repaired on the placement estimate
     - 553 cells added, 0 moved or removed. ECO sign-off run 1 failed: 173
       changed nets kept their old wires (partial parasitics), one new scan
       link missed hold by 2.0 ps at FF, and the power analysis stopped on
       the new registers' names, which lacked the database's escaped
       brackets.
   * - 5
     - every start net that the ECO joins loses its wires and is routed
       again whole (59 nets); new names escaped; hold of the new paths
       repaired up to the 15 ps margin
     - 553 cells added, 0 moved or removed, 0 router violations. ECO
       sign-off run 2 passes every check but the record, which needs a
       recorded run. The release build repeats this layout byte for byte
       (ECO sign-off runs 3 and 4).

Figures
=======

The figures are those of ECO run 5 and of ECO sign-off run 2 on its layout,
which the release build repeats (runs/16-release-1.2.rst).

.. image:: img/eco-counters.png
   :width: 100%

The routed top after the ECO, drawn by ``scripts/eco_image.py`` from the
ECO's DEF: the 553 added cells in red and the wires of the 553 added nets in
yellow, over the slices and the top's other cells in grey. The counters stand
in the west strip beside the read stage, the event stages in the spine at
tap A and tap B, and the decode of the two words at the north end of the west
strip.

Frozen figures (ECO sign-off run 2, [frozen] start ``build/irc_top/7_eco.def``):

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - figure
     - value
     - target
   * - cells added
     - 553
     - 350 to 700 (plan's estimate)
   * - start cells removed, moved, resized
     - 0, 0, 0
     - 0 removed, 0 moved
   * - nets rerouted
     - 2,996
     - none set
   * - ports, pins, pin order, outline, placement
     - kept
     - kept

The 553 cells are the 68 registers, the 249 gates copied from the patched
synthesis, 78 joining gates, 3 clock leaf buffers and 155 cells of the repair
(120 buffers, 7 hold buffers, the rest resized or rebuilt gates). By region:
527 in no region, 10 in tap B's, 6 in tap A's, 6 in the fabric region and 4
in the core reset region, each joined before legalization. The leaf distance
report reads as in release 1.1 (farthest register 94.7 um, mean of the
farthest 11.2 um, 34 leaves with a register over 20 um).

Worst setup slack at SS of each event segment, in ps:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - stage
     - egress to tap B
     - tap B to tap A
     - tap A to counter
     - parasitics
   * - placed, before repair
     - +433.2
     - +410.5
     - -591.3
     - placement estimate, wires unbuffered
   * - global route, after repair
     - +656.2
     - +680.3
     - +198.5
     - global routes
   * - routed
     - +669.6
     - +678.0
     - +302.5
     - router's extraction
   * - sign-off
     - +684.8
     - +694.4
     - +317.8
     - ECO sign-off run 2's slow extraction (``make check-event-paths``)

No stage was added: the patched RTL's two event registers are the only ones
on the path, and equivalence holds register by register.

Scan chains, from the scan shift check: release 1.1 had 16 chains of 3,494 to
3,498 flops (chain 8, with the ``hclk`` flops at its head, the longest). The
ECO puts 68 flops into 17 links between two ``core_clk`` flops of the top in
15 chains, none in chain 8: 16 chains of 3,496 to 3,499 flops, which shift
exactly. Shift mode is signed off in ECO sign-off run 2.

Clock insertion at the registers of ``core_clk``, without derates (make
check-clocks):

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - corner
     - release 1.1, 4,042 flops
     - release 1.2, 4,110 flops (the 68 new ones)
   * - SS
     - 408.0 to 445.4 ps, mean 425.4, skew 37.3
     - 384.5 to 458.0 ps, mean 426.9, skew 73.5 (384.5 to 454.2, mean 428.6)
   * - FF
     - 240.2 to 279.8 ps, mean 255.1, skew 39.5
     - 232.4 to 291.7 ps, mean 256.0, skew 59.3 (232.4 to 289.5, mean 258.5)

The new leaf buffers hang on the parent net of a leaf, one level up the tree,
so their flops are clocked up to 24 ps early, and the rerouted leaves with new
flops moved some of their old flops' arrivals too. The sign-off's clock checks
pass, but the skew at the top doubled.

Sign-off
========

ECO sign-off run 2 passes 30 checks. Equivalence proves the ECO's netlist
against the patched copy's synthesis and the RTL check against the patched
RTL, register by register, with ``scan_en`` at 0 and the scan outputs left
out (``note: outputs not compared: scan_out[0] ...``). Neither lists a point
left free. Setup is +41.6 ps at SS and hold +0.1 ps at FF in mode shift
(+2.7 ps in mode func).

::

    PASS  frozen       5 of 5 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        8 of 8 items passed
    ERROR record       runs/signoff.csv has no row for irc_top_eco

Missed: the paths that the change does not touch
================================================

The target asks that the paths outside the change keep release 1.1's slack.
They do not. The sign-off's worst setup path, ``u_egress.a_data[74]`` to
``u_egress.b_data[74]``, lost 9.0 ps (+50.6 to +41.6 ps) and its data arrives
9.5 ps later on the router's extraction, although none of its cells or nets
changed. The worst hold path in mode shift, from ``held_address[5]`` to
``command_address[5]``, is +0.1 ps against +6.6 ps for release 1.1's worst.
Over every endpoint outside the added and re-driven registers, the router's
extraction reads 4,866 setup endpoints at SS more than 0.5 ps worse and 668
hold endpoints at FF, with the worst setup slack of those endpoints unchanged
(+12.1 to +12.3 ps) and their worst hold slack down from +14.7 to +8.5 ps.

Two causes are seen. The incremental global route reported an overflow of 27
after routing the changed nets and rerouted them with the nets around the
congestion in the spine, which moves untouched nets of the tap and egress
registers. The clock leaves that took new flops, and every start net that the
ECO joined, were routed again whole. Only one attempt was made at this target
in the time of the release. The next is to route only the changed nets
(no congestion reroute of neighbours), to hang every new flop on new leaf
buffers at the leaf level, and to compare every endpoint against release 1.1
as an own check.

Not run or not checked
======================

* The bench cannot make a clearing write meet a count in the same core cycle
  in the RTL simulation, because bins leave at least four cycles apart and
  the write's landing is uncertain by three cycles. The generator places the
  only count in the write's window on its last cycle, where the model's
  latest timing lands the write, so the check is exact, but the same-cycle
  case is reached only by the counter proof (``make check-counter``).
* One mutant of the new code survives the sign-off's draws: bit 15 of the
  erased counter's increment stuck at 0 (``irc_event_counter.sv:14``), which
  needs 32,768 erased bins, far beyond the bench's 40 s. The counter proof
  proves every bit of the next state.
* The ECO's cells are not in the release 1.1 model check's sample, since the
  model check covers ports only.
