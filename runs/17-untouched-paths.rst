===============================================
ECO runs 6 to 15: the paths the ECO does not touch
===============================================

The release 1.2 ECO (ECO run 5, runs/15-counters-eco.rst) has a target that
the paths it does not touch keep release 1.1's setup and hold slack. This
record gives the check that now measures it, the two further attempts made at
it, and why neither was taken into the release. The released layout is still
that of ECO run 5. Every run below was made from an empty build folder on one
machine, with eight threads.

The check
=========

``make check-untouched`` times release 1.1's routed top and the ECO's top one
corner a session, SS for setup and FF for hold, in both modes, on the
parasitics of their own sign-off runs (``scripts/endpoint_slack.tcl``). A net
counts as changed when it is new or its pins differ from release 1.1's, which
is the netlist's change and not what the router moved. An endpoint is touched
when a changed net drives its fan-in, or when its register, or a register
that launches into it, is clocked through a changed clock net. For every other
endpoint that both layouts time, ``scripts/untouched_paths.py`` compares the
worst slack with release 1.1's, at the 0.1 ps to which the records give slack,
and counts the endpoints that lost more than 0.5 ps. The check fails when the
worst slack of the untouched endpoints of any mode and corner is lower than
release 1.1's. ``make check-faults`` takes 5 ps off every endpoint of the
ECO's reports and sees it fail.

On the released layout, 652 nets are changed (553 new, 99 with other pins),
and a further 2,346 nets with their release 1.1 pins were routed again by the
ECO. 310 registers hang on changed clock nets. On the router's extraction:

::

  func_SS_max: 7583 untouched endpoints of 10489, worst slack +21.7 -> +22.0 ps (stat_irq),
    2424 worse by over 0.5 ps, largest loss -29.8 ps at u_slice_1/in_clear_window[0]: met
  func_FF_min: 7580 untouched endpoints of 10483, worst slack +14.7 -> +14.8 ps,
    414 worse by over 0.5 ps, largest loss -6.1 ps at u_egress.a_status[1]$_SDFF_PP0_/D: met

The worst slack of the untouched paths is kept on this extraction. Single
paths are not: about a third of the untouched setup endpoints lost more than
0.5 ps, up to 29.8 ps. The figures on the sign-off's parasitics are given
under Sign-off below.

The cause
=========

In ECO run 5 the incremental global route rerouted 2,346 nets that the
netlist change did not touch, around the congestion that the new wires made
in the spine, and the detailed route moved their wires. The clock leaves with
new flops were routed again whole. Both move the slack of paths outside the
change, by coupling and by the length of their wires.

.. image:: img/eco-rerouted.png
   :width: 640
   :alt: routed top with the nets that the ECO routed again marked

The picture (``make rerouted-image``) marks in yellow the 2,346 nets of the
released layout that kept their release 1.1 pins but were routed again. They
lie along the spine, in the west strip, and in two clusters that reach about
60 um from the spine over the first and the third column of slices, where
the new wires crossed the spine's congestion.

Attempt 2: hold every untouched wire (ECO runs 6 to 13)
========================================================

Each routed net whose pins the ECO kept is held as special wiring of its own
shapes while the changed nets are routed, so that neither router can move
it, and gets its own wire back afterwards. A test on the slice, with 23 nets
taken off, routed them clean and left the other 35,393 nets byte-identical in
the DEF.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - ECO run
     - what changed
     - result
   * - 6
     - all 21,513 routed nets held
     - stopped at the start of detailed routing: 33 pins of new cells had no
       access point, shut in by held wires on the lowest layers
   * - 7
     - nets with M1 to M3 metal within 0.2 um of a new cell routed again
       (1,556 nets)
     - 1,708 violations at the first iteration, between 100 and 300 after
       ten, and no progress; stopped after 12 minutes
   * - 8
     - M1 and M2 within 0.1 um (648 nets); ten iterations around the held
       wires, then every wire given back for the last violations
     - 152 violations after ten iterations; with every wire free, one
       spacing fault between two start nets on M6 stayed open for ten
       minutes; stopped
   * - 9
     - only the held nets within 3 um of the violations given back; the new
       clock leaf buffers sized to the arrival of their model leaf's flops
     - stopped by a script error after the held route (196 violations)
   * - 10
     - the same, repeated
     - routed clean, but setup -31.7 ps at SS and hold -16.1 ps at FF on the
       router's extraction; the core clock's latest flop came 61 ps later.
       Clock trunks whose lower metal lay near new cells had been routed
       again without their non-default rule.
   * - 11
     - clock nets never routed again for a new cell's pins, and never given
       back near a violation; reach 1 um
     - one short left between a scan enable branch and a held clock leaf;
       the stage stopped at extraction
   * - 12
     - clock nets given back near violations
     - routed clean; setup -71.7 ps, hold -22.8 ps (shift); trunks moved
       aside by up to 19 um, mean insertion +30.7 ps at SS
   * - 13
     - clock nets given back only where a violation names them; the changed
       clock nets routed first
     - routed clean; setup -37.3 ps, hold -6.4 ps; latest flop 490.9 ps
       against 438.3 ps

The sizing of the new leaf buffers worked in every run from 9 on (BUFx8,
BUFx4 and BUFx12 in place of BUFx12, BUFx12 and BUFx16f, their flops within
1.2 to 6.1 ps of their model leaf's on the placement estimate).

Two causes ended the attempt. The changed clock leaves, routed among held
wires, took up to 19 um more wire. The port budgets follow the latest flop's
clock (the input delay of ``core_rst_n`` is 451.4 ps in release 1.1 and 490.5
ps in ECO run 13), so every port path lost with it, which is why run 13 lost
slack on paths whose nets were all held.

Attempt 3: clock nets first, and the held trunks' spacing kept (ECO runs 14 and 15)
====================================================================================

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - ECO run
     - what changed
     - result
   * - 14
     - the changed clock nets routed alone first, with every start net free
       to make way and the changed signal nets set aside, then the rest as in
       run 13
     - routed clean; setup -53.7 ps, hold -11.8 ps (shift); mean insertion
       454.1 ps against 418.1 ps. The trunk ``clknet_2_0__f_core_clk``, with
       its wires unchanged, read 32.0 fF against 17.4 fF, 11.7 fF of it to one
       new net beside it.
   * - 15
     - held wires of a net with a non-default rule widened by the rule's
       extra spacing, since a special wire keeps only the layer's spacing
     - 11,227 violations after the held route, 18,021 nets given back for
       the mend, routed clean. Setup -45.3 ps at SS on ``u_egress.a_data[74]``
       to ``b_data[74]`` (capture clock 389.9 ps, launch 446.5 ps), hold
       +9.2 ps; mean insertion 418.1 ps, but 375.7 to 443.5 ps. 4,213 nets
       changed or routed again.

Run 15 kept the tree's mean, but the widened shapes left so little room that
the mend gave back almost every net, so the layout moved more than in ECO run
5 and its setup is 57.6 ps worse on the same extraction (+12.3 ps in run 5).

Result
======

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 26

   * - layout
     - setup SS
     - hold FF
     - nets routed again
     - core_clk SS mean
     - untouched worst setup / hold
   * - release 1.1
     - +12.1
     - +15.1
     - n/a
     - 418.1
     - +21.7 / +14.7
   * - ECO run 5 (released)
     - +12.3
     - +8.5
     - 2,346
     - 419.5
     - +22.0 / +14.8
   * - ECO run 13
     - -37.3
     - -6.4
     - n/a
     - 447.6
     - n/a
   * - ECO run 15
     - -45.3
     - +9.2
     - 3,561
     - 418.1
     - -45.3 / +14.1

The figures are on the router's extraction, and the last column is from the
check above. Nets routed again are those with their release 1.1 pins whose
wires changed. Run 13's layout was not kept, so the check was not run on it.
Neither attempt came close to ECO run 5, so the release keeps
run 5's layout, and the target stands in signoff/pending. The held-wire route
of run 15 is kept as ``runs/patches/eco-held-wires.patch`` (flow scripts) and
``tools/patches/eco-held-wires-hook.patch`` (the route stage's end checks),
which repeat run 15 when applied to the release 1.2 sources with ``patch
-p1``. Neither attempt was signed off, and no picture was drawn of their
layouts.

Sign-off
========

The release 1.2 layouts were built again from an empty build folder on a new
machine, from commit ``cf2d3d8`` (the release 1.2 sources and flow with the
new checks), by one ``make signoff THREADS=8 SIGNOFF_THREADS=10
SIGNOFF_FLAGS=--record`` in 90 minutes. The slice, the release 1.1 top and
the ECO's top give SIGNOFF PASS (slice run 34, top sign-off run 18, ECO
sign-off run 5) with the same figures as release 1.2, so runs/signoff.csv did
not change. Before it, the slice and the top were signed off once each with
their own ``--out`` (slice run 33, top sign-off run 17), with the same result.

::

  SIGNOFF PASS irc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS irc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  figures: ... cell_area_um2=3031.1 wire_length_um=5.9157e+05 power_mw=138.27 period_ns=1.143
    setup_slack_ns=0.041588 hold_slack_ns=9.9e-05 timed_endpoints=21250 ...
  PASS  frozen       5 of 5 items passed
  PASS  mutants      10 of 10 items passed
  SIGNOFF PASS irc_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

``make checks`` then passed on the same layouts, with the check of the
untouched paths on the sign-off's parasitics:

::

  untouched paths: 22178 nets, 652 changed (553 new, 99 with other pins), 2346 more with the start's pins routed again
  func_SS_max: 7583 untouched endpoints of 10489, worst slack +22.9 -> +23.2 ps (stat_irq),
    2314 worse by over 0.5 ps, largest loss -30.1 ps at u_slice_1/in_clear_window[0]: met
  func_FF_min: 7580 untouched endpoints of 10483, worst slack +8.6 -> +8.9 ps (u_tap_b.out_config[18]$_DFF_P_/SI),
    431 worse by over 0.5 ps, largest loss -6.7 ps at u_egress.a_status[1]$_SDFF_PP0_/D: met
  untouched paths: PASS, no report loses worst slack on untouched paths

The check times with the router's timer and the slice's timing views, so its
slacks are not the sign-off's: it reads +22.9 ps at the ``stat_irq`` port,
where the sign-off's worst setup path is +50.6 ps in release 1.1. On its
reading, ``u_egress.b_data[74]``, which is untouched, goes from +50.3 to +41.3
ps, as at sign-off. ``make check-faults`` passes, the new slack and mutant
faults included. CI was rehearsed on ``cf2d3d8`` in a fresh clone with an
empty ``HOME`` beside the sign-off run (8 passed, 0 failed, in 23 minutes),
and again on ``269bffe`` on an idle machine (8 passed, 0 failed, in 19
minutes 41 seconds).

The sign-off's mutant draw still leaves bit 15 of the erased counter's
increment alive, since the bench would need 32,768 erased bins. The counter
proof now shows that its next-state check fails on every stuck and inverted
bit of the increment and of the register, and on a lost reset (161 of 161,
``make check-counter``), and ``make check-faults`` shows the mutants surviving
a proof of the output alone.

Not run or not checked
======================

* The per-path reading of the target, every untouched path no worse than in
  release 1.1, is not met and no attempt met it. The check judges the worst
  slack of each mode and corner, and prints the count and the largest loss.
* Attempts 2 and 3 were judged on the router's extraction only.
* ECO runs 6 to 14 were judged by the stage reports alone, and only run 15
  and the released layout by the check.
* The router's timer reads the ECO's hold at ``u_bridge_core.command_address[5]``
  in mode shift at FF as -0.03 ps on the sign-off's parasitics, where the
  sign-off reads +0.1 ps and passes. The endpoint counts as touched, and
  its margin is below the difference between the two timers.
* The release bars were not run again. The layouts give the same sign-off
  figures as those of slice run 32 and ECO sign-off run 4, which passed
  them.
