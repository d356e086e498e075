=====================================================
Top runs 15 to 18 and top sign-off runs 5 to 7
=====================================================

These runs took the top from top sign-off run 4, which failed on its static IR
drop, its gate-level runs, both equivalence checks and the slew limits, to a
layout on which only the slew limits stay open, with 672 pins over them
against 1,453.

IR drop
=======

The drop of 3.98% in top sign-off run 4 was read on the sign-off's own
analysis script, run again by hand on that layout with single layers made
ideal. With the feed moved from whole M9 straps to points on them, the drop
stayed at 4.00%. An ideal M5 took it to 0.96%, and an ideal M7 to 1.91%, while
ideal vias changed it by less than 0.2%. The currents showed why: the
analysis takes a hardened block's current at the middle of each of its supply
pin shapes, and the slice gave each of its 25 M5 straps a rail as one pin, so
the whole 25 mA of a slice entered the top's grid along one line across its
middle.

Top run 15 tried to meet that line from the top alone, with its own M6 and M7
straps over each slice (0.576 um at 5.4 um, a pair across the slice's middle)
and an extra M8 pair there. The analysis on its floorplan read 0.94%, but
setup at global routing fell from -78 ps to -346.8 ps on the egress registers
whose wires cross the spine, because the straps took the tracks over the
slices, and the run was stopped in detailed routing. Those widths were also
outside M6's width table.

The fix went to the slice's pin shapes instead. The slice now gives each
strap's pin in ten pieces about 11 um long (slice run 16, the metal and the
layout unchanged, the timing views identical), so that its current enters
along the whole strap, as the rows draw it. On the run-4 layout that alone
read 1.18%. The top's M8 straps, which carry no signals, were then set 20 um
apart instead of 40 um, so that no current runs more than 10 um along M7: on
the floorplan, 0.48% against 1.05%. The feed points are now points on the M9
straps at a 40 um pitch in both directions, where the M8 straps of the mesh's
40 um rows cross them, written into signoff/irc_top.power.toml by
scripts/power_sources.py.

.. code-block:: text

   top sign-off run 5 (top run 16)
   PASS  ir           2 of 2 items passed
   ir pass drop/VDD 1.065 % (at most 1.5), 7.45 mV at clkbuf_leaf_49_core_clk (80.46, 127.98)
   ir pass drop/VSS 0.85214 % (at most 1.5), 5.96 mV at load_slew5615 (313.659, 124.47)

Gate-level runs and equivalence
===============================

The engine's latency assertion and the other RTL assertions now arm at the
first reset. The gate-level runs start the slices' RTL from ones or a random
state, in which the checks have nothing to judge. Both netlists stayed the
same byte for byte. The equivalence checks now hold the slices' ``scan_in``
pins at 0 in functional mode, as the synthesized netlist ties them, beside
``scan_en``, since the slices read them only while ``scan_en`` is high. With
that, the match-slot bits that timing repair rebuilt were proved as well, and
both checks pass.

Timing
======

Top sign-off run 5 (top run 16) missed setup by 3.4 ps on the pin-to-pin path
from ``hresetn`` to ``stat_irq``, whose NOR gate the placer had put 110 um south
of the pins, and 8 clock pins of egress registers reached 61.6 ps of slew at
TT against the target of 60 ps, behind a leaf buffer that stood 73 um from its
registers in the crowded spine. Top run 17 puts the gates between ``hresetn``
and the three outputs that it forces into the fabric region, and its ECO moves
every clock leaf buffer whose registers read over 50 ps at SS to the middle of
its registers and sizes it up once (four buffers).

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup WNS at SS (ps)
     - hold WNS (ps)
     - reached
   * - 15
     - own M6 and M7 straps over the slices, M8 pair over their middles
     - -346.8 (global route)
     - -11.1
     - stopped in detailed routing
   * - 16
     - slice pins in pieces, M8 at 20 um, feed points
     - -78.4 (global route), -56.8 after the ECO
     - +15.1
     - ECO, GDS (top sign-off run 5)
   * - 17
     - forced outputs' gates in the fabric region, clock leaf ECO
     - +32.7 (clock tree), -371.3 (global route), +6.8 after the ECO
     - +15.0
     - ECO, GDS (top sign-off run 6)
   * - 18
     - drivers of nets over their slew limit sized up in the ECO
     - +6.6 after the ECO
     - +12.7
     - ECO, GDS (top sign-off run 7)

The router's timing after the ECO is that of its own extraction. At global
routing run 17 missed by 371 ps on one egress input gate that drove a long
wire, which the ECO's repair resized.

Top sign-off run 6
==================

Top sign-off run 6 judged top run 17 with the slice of slice sign-off run 17
(SIGNOFF PASS on the same GDS), and its figures were recorded in
runs/signoff.csv.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 215 s
   PASS  clocks       16 of 16 items passed, 376 s
   PASS  equiv        6 of 6 items passed, 231 s
   PASS  rtl          6 of 6 items passed, 379 s
   PASS  gatesim      24 of 24 items passed, 382 s
   PASS  lvs          7 of 7 items passed, 652 s
   PASS  ir           2 of 2 items passed, 664 s
   PASS  drc          3 of 3 items passed, 2491 s
   PASS  levels       1 of 1 items passed, 0 s
   OPEN  electrical   7 of 13 items passed, 214 s
           fail slew/func/SS: 1823 pins over; worst scan_enable_buffer_1_7/A 0.7523 ns (at most 0.32)
   ir pass drop/VDD 1.1176 % (at most 1.5), 7.82 mV at clkbuf_leaf_46_core_clk (80.514, 123.66)
   ir pass drop/VSS 0.95643 % (at most 1.5), 6.7 mV at clkbuf_leaf_43_core_clk (80.568, 126.63)
   slack pass setup/func/SS 0.012342 ns (at least 0), u_tap_a.out_slot[1]$_DFF_P_/QN to u_tap_b.out_slot[1]$_DFF_P_/D
   slack pass hold/func/FF 0.010226 ns (at least 0), scan_in[5] to u_ingress.input_tag[10]$_DFF_P_/SI
   SIGNOFF OPEN irc_top (not signed off): 28 passed; open: electrical

.. list-table::
   :header-rows: 1

   * - figure
     - top sign-off run 4
     - top sign-off run 6
   * - setup slack at SS, hold slack at FF (ps)
     - +8.4, +5.9
     - +12.3, +10.2
   * - static IR drop, VDD and VSS
     - 3.98%, 3.76%
     - 1.12%, 0.96%
   * - pins over the slew limit at SS, worst
     - 1,453, 0.718 ns
     - 1,823, 0.752 ns
   * - worst clock pin slew at TT (ps)
     - 58.7
     - 58.0
   * - placed cells after the ECO, of the top and of both levels
     - 19,225, 275,617
     - 21,040, 277,432

On the routed levels of top run 17 the project's own checks pass: the flat
timing meets setup (+6.8 ps at SS) and hold (+8.1 ps at FF) in both modes, the
scan shift flushes all 16 chains (3,494 to 3,498 flops each), the four-state
run finds no unknown control output, the Vt mix is 89.0% RVT at the top and
78.6% in the slice with no SLVT cell, and the clock report gives 36.1 ps of
skew over the top's core-clock registers at SS.

Slew limits
===========

In top sign-off run 6 the 1,823 pins over the slew limit lay on 718 nets. Of
those whose driver was traced, 311 were driven by scan flops (tap registers
into the slices, and scan hops between them), 61 by inverters, 58 by NOR
gates, 23 by buffers and the rest by slice outputs. Two buffering repairs were
tried on copies of routed layouts and not taken into the flow. The router's
limit repair in the ECO, on top run 13, inserted 7,593 buffers in 7,259 nets,
many of them against crosstalk over the slices, and incremental global
routing then stopped on congestion. The router's own loop of repair, routing
and extraction on top run 16 undid its first round as taking too many nets'
wires, and ended with 1,439 pins still over.

Since the long nets cross the slices, where no buffer can stand, top run 18
sizes up the drivers instead: in its ECO, each cell that drives a net over its
slew limit at SS takes the strongest cell of its kind and threshold (458
cells). On the routed wires of top run 17 that took the router's count from
1,735 pins to 627, and a second pass gained 3 more. Top sign-off run 7 reads
672 pins on 288 nets. Most of those nets, 261, are driven by the slices'
outputs, which the top cannot size; they need stronger output drivers inside
the slice or buffers beside its pins. The worst pins are a register's input
behind a long net (0.641 ns) and the scan enable tree's upper nets (0.637 ns).

Top sign-off run 7
==================

Top sign-off run 7 judged top run 18 with the same slice, and its figures were
recorded in runs/signoff.csv.

.. image:: img/top-route.png
   :width: 640

The routed top of run 18, drawn by flow/common/image.tcl with M1, M2, M8 and
M9 hidden: the slices' M5 straps and the top's M6 and M7 straps over them, the
spine between the two rows and the strips at the west and east edges.

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 179 s
           fail slew/func/SS: 672 pins over; worst remap9504/D 0.6406 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 181 s
   PASS  equiv        6 of 6 items passed, 196 s
   PASS  gatesim      24 of 24 items passed, 228 s
   PASS  rtl          6 of 6 items passed, 261 s
   PASS  clocks       16 of 16 items passed, 396 s
   PASS  ir           2 of 2 items passed, 619 s
   PASS  lvs          7 of 7 items passed, 710 s
   PASS  drc          3 of 3 items passed, 1798 s
   PASS  levels       1 of 1 items passed, 0 s
   slack pass setup/func/SS 0.024028 ns (at least 0), u_ingress.queue_count[9]$_SDFF_PP0_/QN to u_ingress.queue_count[11]$_SDFF_PP0_/D
   ir pass drop/VDD 1.1167 % (at most 1.5), 7.82 mV at clkbuf_leaf_69_core_clk (313.47, 124.74)
   SIGNOFF OPEN irc_top (not signed off): 28 passed; open: electrical

.. list-table::
   :header-rows: 1

   * - figure
     - top sign-off run 6
     - top sign-off run 7
   * - setup slack at SS, hold slack at FF (ps)
     - +12.3, +10.2
     - +24.0, +10.0
   * - static IR drop, VDD and VSS
     - 1.12%, 0.96%
     - 1.12%, 0.98%
   * - pins over the slew limit at SS, nets, worst
     - 1,823, 718, 0.752 ns
     - 672, 288, 0.641 ns
   * - mutants surviving, of 30 over all modules and of 20 in control logic
     - 1, 1
     - 1, 0
   * - placed cells of the top after the ECO
     - 21,040
     - 21,065

The fabric guard mutant that survived run 6 is now caught by the run
short_fabric_reset, since the bench checks the 24 wait states of the first
access after a fabric reset. On the routed levels of top run 18 the project's
own checks pass as they did on run 17: flat timing +6.6 ps setup at SS and
+8.1 ps hold at FF, the scan shift through all 16 chains, the four-state run,
a Vt mix of 89.0% RVT at the top, and 36.3 ps of clock skew at SS.

Top run 18 has 19,339 placed cells at the end of placement and 21,065 after
the ECO, against 12,291 cells in its synthesized netlist. Counted by instance
name and master with scripts/cell_count.py, against the floorplan of the same
run, its layout added 9,365 cells and took out 591 synthesized gates that
timing repair rebuilt, 8,774 cells in all. The routing stages added none. No
tie cell was added (the top's one tie cell comes from synthesis), and the
4,629 tap cells are not placed cells.

.. list-table:: Cells that the layout of top run 18 added
   :header-rows: 1
   :widths: 44 10 12 12 10 12

   * - kind
     - scan
     - placement
     - clock tree
     - ECO
     - in all
   * - timing repair buffers
     - 0
     - 3,917
     - 0
     - 0
     - 3,917
   * - slew and load repair buffers
     - 0
     - 2,205
     - 488
     - 0
     - 2,693
   * - gates rebuilt by timing repair, less the 591 that they replace
     - 0
     - 384
     - 0
     - 0
     - 384
   * - hold buffers
     - 0
     - 0
     - 261
     - 282
     - 543
   * - clock tree buffers
     - 0
     - 0
     - 513
     - 0
     - 513
   * - scan enable buffers
     - 255
     - 0
     - 0
     - 0
     - 255
   * - wire length repair buffers
     - 0
     - 206
     - 0
     - 0
     - 206
   * - port buffers
     - 0
     - 0
     - 163
     - 0
     - 163
   * - scan buffers at the slices' ``scan_in`` pins
     - 64
     - 0
     - 0
     - 0
     - 64
   * - fabric clock delay buffers
     - 0
     - 0
     - 19
     - 0
     - 19
   * - scan output buffers
     - 16
     - 0
     - 0
     - 0
     - 16
   * - scan lockup latch
     - 1
     - 0
     - 0
     - 0
     - 1
   * - in all
     - 336
     - 6,712
     - 1,444
     - 282
     - 8,774
