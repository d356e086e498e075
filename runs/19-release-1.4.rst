===========
Release 1.4
===========

Release 1.4 is the block's first metal revision (B1) of the release 1.3 base
layers. It adds the erase alarm, STATUS bit 3 with its enable in IRQ_ENABLE
bit 3, and reads ID 0x49524302. The function is a set of patches in eco/ to a
copy of the sources, and the layout is a metal-only ECO on the routed release
1.3 top that rewires 26 of its spare cells. No cell is added, removed, moved
or resized, and the masks that change are V1 to M5. The slice is release
1.3's.

Release 1.4 is built from commit ``ec9509e`` (section Sign-off). The ECO
runs below are counted as alarm ECO runs, and the sign-off runs of the ECO's
top as alarm ECO sign-off runs; each was made on release 1.3's routed top as
build r16 holds it, with eight threads.

The function
============

STATUS bit 3 is set by every bin that leaves with status 2, in the core cycle
in which ERASED_COUNT counts it, and is cleared by a STATUS write with bit 3
set, an event winning over the clear. IRQ_ENABLE bit 3 enables it, and the
core interrupt is the OR of ``STATUS[3:0] & IRQ_ENABLE[3:0]``. Both bits reset
with the core. The patches (``eco/01-rtl.patch`` to ``eco/04-docs.patch``)
change ``irc_cfg_regs`` and ``BLOCK_ID`` in the RTL, the model's registers,
the bench and the copy's interface and specification. ``make eco-copy``
applies them to a copy in build/eco/copy, whose test cases the patched model
writes again; the copy is synthesized as the equivalence reference.

The bench adds the scenario ``erase_alarm`` (ID, the bit set by an erased bin
and not by a nulled one, the W1C clear of bit 3 and of bits 2 to 0 alone,
enable and disable with ``stat_irq`` rising and falling, a clear placed on an
erased count, core and fabric reset) and ``window_readback``. On the copy
(signoff/irc_top_eco.toml) the bench passes 12 runs, coverage is 100% of
lines and 98.7% of branches, and the mutants drawn from ``irc_cfg_regs`` and
the top's own logic are caught 27 of 30 and 19 of 20 (one proved
equivalent). 51 mutants of the changed lines, made by hand (stuck and
inverted bits of the new status and enable bits, their reset, clear mask,
event, read words and ``BLOCK_ID``), are all caught by the bench. The exact
cycle of a clear and an erased count landing together is reached by the
model but not by the RTL simulation, whose write lands about 10 cycles
earlier than the model's latest landing; the rule rests on the RTL's
structure, in which the event is ORed in after the clear.

``make test`` runs the copy's bench, coverage and mutants and the main
bench's bench and coverage. With the main bench's mutants as well it took 21
to 22 minutes, over CI's 20, so the main sources' mutants now run only in the
sign-off of ``make signoff``.

The spare mapping
=================

``eco/spares.tsv`` names each pin of a used spare and its net after the ECO,
and each pin of a release 1.3 cell that moves to a new net. The ECO stage
(``flow/top/eco_spares.tcl``) reads nothing else. The release 1.3 netlist
has ``QN``-only flops, whose D takes the next state, so a register's ``QN``
net is its inverse.

.. list-table:: Spares used
   :header-rows: 1
   :widths: 12 40 48

   * - cluster
     - spares
     - function
   * - c04 (x 13.4, y 188 um)
     - flop1, AO22, OAI22, NAND2, two NOR2
     - STATUS bit 3, its hold and set, the STATUS write, the interrupt term
   * - c03 (y 147 um)
     - flop1, AO22, AOI22, two BUF, INV, two NAND2, two NOR2
     - IRQ_ENABLE bit 3, read select bits 0 and 3, the ID and page decodes
   * - c02 (y 105 um)
     - AO22, OAI22, XOR2, BUF, two INV, two NAND2, two NOR2
     - IRQ_ENABLE's load and hold, the erased event, the interrupt OR, read
       select bits 1 and 3

The two flops are ``core_clk`` spares whose ``QN`` nets had no wire above M5:
D is rewired from its tie, and CLK, SE and SI stay, so the chains keep their
order and lengths. Reset comes through D. The erased event is taken from the
erased counter's step gate, which is ``rst_n & event`` west of the spine (the
event register's own net crosses the spine on M6, and a new branch from tap A
left spacing faults in the spine's full lower layers, alarm ECO runs 1 to
4). The decodes of ID, STATUS and IRQ_ENABLE are taken as ANDs of strong nets
of the low page decode, found by an exhaustive comparison over the address
bits, since the single nets that carry them are NAND2xp33 and NOR2xp33
outputs on the read select paths, and a 20 um tap on them cost those paths up
to 170 ps (alarm ECO runs 5 to 9). Read select bit 1 takes the ID on the B
input of its AOI21, which has 286 ps of slack against 124 ps on its other
input (alarm ECO run 10).

Every net that the mapping taps had no wire on M1 or above M5 in release 1.3,
and the stage stops on one that has, since routing it again would change a
frozen mask.

The ECO stage
=============

The stage connects the mapped pins, takes the wires off every net whose pins
changed, and holds every other routed net as special wiring of its own shapes
while the changed nets are routed on M2 to M5. The clock trunks' extra
spacing binds the new wires as blockages, widened to 0.15 um, that only their
route sees, and the changed nets keep twice the layer spacing on M4 and M5.
A violation left on a changed net would block its spot for a further round
(three at most); none was needed in the released runs. No held net was given
back, and no spare's pin lacked access. The top has no metal fill, so none
was redone; the filler cells are base layers and stay.

.. list-table:: Alarm ECO runs
   :header-rows: 1
   :widths: 8 42 50

   * - run
     - what changed
     - result on the router's extraction
   * - 1 to 3
     - first mappings, logic split over c02 and c03, the event buffered at
       tap A
     - setup -181 ps, then -25 ps: taps of 20 to 60 um on NAND2xp33 and
       OAI21xp33 decode gates; 3 to 7 spacing faults of the event's branch in
       the spine at x 81 um
   * - 4
     - mend rounds around the faults
     - the event's net left open; stopped
   * - 5
     - event from the counters' step gate west of the spine
     - routed clean; setup -23.6 ps at read_stage[0] (the STATUS decode's
       NAND2xp33 tapped)
   * - 6 to 10
     - decodes from strong nets, weak nets tapped once, bit 1 on its slack
       input
     - setup +9.5 ps, release 1.3's figure; new paths +57 ps and more
   * - 11
     - STATUS write from strong nets (alarm ECO sign-off run 1 read 0.37 ns
       of slew on the weak one)
     - electrical, slack and clocks pass in sign-off (run 2); untouched
       endpoints: 962 lose over 0.5 ps at SS, up to 14.4 ps
   * - 12
     - changed nets at twice the spacing on every layer
     - 300 to 500 violations round their pins; stopped
   * - 13
     - the same on M4 and M5, but the rule was written wrongly and gave no
       spacing
     - as run 11 (922 over 0.5 ps, up to 10.1 ps)
   * - 14
     - twice the spacing on M4 and M5
     - 1,173 over 0.5 ps, up to 8.7 ps; 29 clock nets up to 0.8 fF more
   * - 15, 17
     - and a 0.15 um keep-out from the clock trunks
     - 870 over 0.5 ps, up to 5.8 ps; 22 clock nets up to 0.56 fF more
   * - 16
     - keep-out round the gated clock leaves too
     - 65, then 1,832 violations round the spares' pins; stopped
   * - 18
     - release build
     - the DEF of runs 15 and 17, by sha256

Layout of the release
=====================

The released ECO (alarm ECO run 18, equal to runs 15 and 17) changes the pins
of 47 nets: 24 are new and 23 of release 1.3 take other pins (``make
eco-nets``, from the two DEFs). Every other net's wires, every component, the
pins, the special nets and the blockages are byte for byte release 1.3's in
the DEF. No net was routed again without a change of its pins, and no held net
was given back. The router's extraction reads +9.5 ps of setup at SS and
+15.2 ps of hold at FF, release 1.3's figures, and the new paths' worst setup
+57.0 ps (read_stage[3]) and hold +35.1 ps (the two new flops' scan inputs).
The core clock's mean arrival is 476.3 ps at SS, as before the ECO.

.. image:: img/eco-erase-alarm-west.png
   :width: 480
   :alt: west strip of the routed top with the ECO's spares and wires marked

The picture (``make eco-image``) draws the west strip from x 0 to 100 um and y
90 to 200 um: the used spares of clusters c02 (bottom), c03 and c04 (top) in
red, and the 47 changed nets in yellow, most of them within 25 um of the
configuration registers. The worst new paths, from the ECO stage's report::

  u_bridge_core.command_address[2] -> u_cfg_regs.read_stage[3]   setup +57.0 ps (SS)
  u_bridge_core.command_address[2] -> u_cfg_regs.read_stage[0]   setup +66.2 ps (SS)
  u_bridge_core.command_address[5] -> u_cfg_regs.read_stage[1]   setup +176.3 ps (SS)
  u_cfg_regs.read_stage[21] -> spare_c04_flop1 (scan link)       hold  +35.1 ps (FF)

The mask list (``make check-masks``) compares the two tops' GDS layer by
layer. Eight of 43 layers change, all within V1 to M5::

  V1  174 polygons  0.056 um2     M2  618 polygons   4.509 um2
  V2 1093 polygons  0.354 um2     M3  671 polygons  16.274 um2
  V3  336 polygons  0.145 um2     M4  191 polygons   3.051 um2
  V4   63 polygons  0.036 um2     M5   30 polygons   4.724 um2

Wells, implants, diffusion, gate, local interconnect, contacts, M1 and every
layer from V5 up are identical, so the order is for eight masks, V1 to M5.

Sign-off
========

Release 1.4 was built from commit ``ec9509e`` by one ``make signoff
THREADS=8 SIGNOFF_THREADS=7 SIGNOFF_FLAGS=--record`` in a fresh clone beside
the specification's folder, with an empty ``HOME`` and an empty build folder.
The make call built the slice (slice run 43) and the release 1.3 top (top run
50), whose routed DEFs have release 1.3's sha256, the patched copy and its
synthesis, and the ECO (alarm ECO run 18). It signed off the slice (slice
sign-off run 43) and then the release 1.3 top (top sign-off run 27) and the
ECO's top (alarm ECO sign-off run 7) side by side::

  SIGNOFF PASS irc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS irc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF OPEN irc_top_eco (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, faults, record
  figures: ... synth_cells=12508 cell_area_um2=3060.9 wire_length_um=5.3026e+05 power_mw=137.88
    period_ns=1.143 setup_slack_ns=0.078142 hold_slack_ns=0.009334 timed_endpoints=21350 ...

On the ECO's top, equivalence with the patched copy's synthesis and the
comparison with its RTL pass, as do the bench, gate-level simulation, DRC
(0 violations beyond the stock markers, on 260 of 1,300 windows), LVS,
electrical limits, clocks and the goals (0 cells added, removed, moved or
resized; 47 nets routed again). ``[frozen]`` keeps base layers, pins, pin
order, outline, V5 and every layer above: 14 of its 15 items pass. The item
M1 reads 45 changes, every one a VIA12 placed on a cell's M1 pin
(``_06035_ (VIA12 new at 10.449 123.273)`` and so on): the check counts a via
by its bottom layer. No M1 wire changed, and the mask list finds the M1 mask
identical, so signoff/pending lists the item as a tool fault with the mask
list standing in. The verdict is therefore SIGNOFF OPEN. The release bars
(``--release``) allow nothing open, so they were not run on the ECO's top,
and not on the slice either, for lack of time at the end of the session.

The make call stopped in ``make checks``: the spare check could not find
``u_cfg_regs.read_stage[0]$_DFFE_PP_``, since the DEF escapes its brackets.
The check was mended (commit ``800d63c``) and ``make
checks`` was run again on the same build from the mended commit; every check
passes::

  scan_shift: PASS in 28 s: 16 chains of 3517 to 3522 flops shift exactly
  flat_timing: func SS extracted setup_wns_ps 9.7 ... hold_wns_ps 23.6
  flat_timing: func FF extracted setup_wns_ps 115.0 ... hold_wns_ps 8.2
  clock_report: irc_top SS core_clk flops 4156 insertion_ps min 460.3 mean 484.5 max 514.1 skew_ps 53.8
  clock_report: irc_top FF core_clk flops 4156 insertion_ps min 266.9 mean 287.6 max 324.5 skew_ps 57.6
  model_check: irc_top SS PASS arcs 5761 optimistic 0 pessimistic 0 worst_optimism_ps 0.45
  model_check: irc_top FF PASS arcs 5761 optimistic 0 pessimistic 0 worst_optimism_ps 0.53
  event_paths: signoff, segment to u_cfg_regs.u_*_counter.*, slack +367.9 ps
  spare_check: top PASS, 24 clusters, 384 spares, 48 flops, 0 LVT clusters, 26 used
  untouched paths: PASS, no report loses worst slack on untouched paths
  mask_diff: PASS, 8 of 43 layers changed, all in the allowed set

Compared with release 1.3
=========================

Release 1.3's figures are those of the same build (top sign-off run 27 and
the checks of runs/18-release-1.3.rst on the same layout, whose DEF has the
same sha256).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.3
     - release 1.4
   * - top setup at SS, hold at FF, func and shift (sign-off)
     - +78.1 ps, +9.3 ps
     - +78.1 ps, +9.3 ps
   * - flat timing, setup at SS, hold at FF
     - +9.7 ps, +8.2 ps
     - +9.7 ps, +8.2 ps
   * - core_clk skew and mean insertion at SS
     - 53.8 ps, 484.5 ps
     - 53.8 ps, 484.5 ps
   * - core_clk skew and mean insertion at FF
     - 57.6 ps, 287.6 ps
     - 57.6 ps, 287.6 ps
   * - model check, worst optimism at SS and FF
     - 0.45 ps, 0.52 ps
     - 0.45 ps, 0.53 ps
   * - event path to the counters (sign-off)
     - +388.8 ps
     - +367.9 ps (the counters' step gate drives the new tap)
   * - wire length, power
     - 529,110 um, 137.88 mW
     - 530,260 um, 137.88 mW
   * - spares free at the top
     - 384
     - 358 (26 used)
   * - scan chains
     - 16 of 3,517 to 3,522 flops
     - the same, in the same order

The untouched endpoints (``make check-untouched``, on the two tops' sign-off
parasitics) keep each report's worst slack::

  func_SS_max: 9915 untouched endpoints of 10673, worst slack +10.1 -> +10.1 ps (ahb_hreadyout),
    870 worse by over 0.5 ps, largest loss -5.8 ps at u_ingress.match_slot[6]$_DFF_P_/D: met
  func_FF_min: 9909 untouched endpoints of 10667, worst slack +9.4 -> +9.4 ps,
    12 worse by over 0.5 ps, largest loss -1.1 ps at u_tap_a.out_data[109]$_DFF_P_/D: met

The target that every untouched endpoint stays within 0.5 ps is missed by 870
endpoints at SS and 12 at FF. The new wires couple into about 220 held nets
beside them, by up to 0.8 fF a net, among them 22 gated clock leaves of the
configuration registers, whose wires are unchanged but whose loads grow by up
to 0.56 fF; the registers' clock arrivals are unchanged to 0.1 ps. The three
attempts of the ECO runs table (11, 12, 14 to 17) leave the figure in
signoff/pending.

What was not run
================

The release bars were not run. The ECO's own sign-off cannot pass them while
the frozen item is open. ``make check-faults`` was run on the same build
after the checks and passed (every bad input failed its check, the moved-cell
GDS among them: ``16 layers outside the allowed set changed``, and the used
spare left out of the mapping: ``listed as free but``). ``make handoff`` then wrote 37 views, the ECO top's views, its spare map with each spare's use and the mask list among them, with a clean manifest at ``182cefe``. The CI rehearsal, ``.ci/run`` in a fresh clone of ``671f066`` with an empty environment while the release build ran beside it, gave 8 passed, 0 failed in 12 min 35 s (the patched copy's bench, coverage and mutants 218 s). The exact cycle of a clear and an
erased count landing together is not reached by the RTL bench.

