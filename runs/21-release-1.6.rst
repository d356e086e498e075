===========
Release 1.6
===========

Release 1.6 has release 1.5's RTL, registers and ID (0x49524303) and a new
layout of the top, made with a new clock tree. The slice is laid out from the
same sources and flow as in release 1.5. Release 1.5's top had a register skew
of 69.3 ps at SS and 74.7 ps at FF and a mean insertion of 492.7 ps at SS on
``core_clk``, worse than the figures that release 1.3 had listed as missed
(53.8 ps, 57.6 ps and 484.5 ps). ``make check-clocks`` now holds the top to
those figures, and release 1.6 meets them.

Release 1.6 is built from commit ``6835ab9`` (section Sign-off). The trials
of the top's clock tree stage ran that stage alone on the placement of top
run 61 (release 1.5's release build), with four threads. Top runs 62 to 65
ran the top's stages from the clock tree on, 62 to 64 with four threads and
65 with eight, and top runs 66 to 69 the ECO stage alone on the routed
database of top run 65, with eight.
Top run 70 is ``make layout-top`` of ``6835ab9`` in the development build
folder, which the release build repeats.

The check
=========

``scripts/clock_report.tcl`` holds the top's ``core_clk`` registers to a
skew of 53.8 ps at SS and 57.6 ps at FF and a mean insertion of 484.5 ps at
SS; ``CLOCK_BOUNDS`` gives other bounds. On release 1.5's routed top (top run
61, its router's extraction) it fails at both corners::

  clock_report: irc_top SS core_clk skew_ps 69.3 bound 53.8
  clock_report: irc_top SS core_clk mean_insertion_ps 492.7 bound 484.5
  clock_report: FAIL: the core_clk register skew at SS is 69.3 ps, over the bound of 53.8 ps
  clock_report: FAIL: the core_clk registers' mean insertion at SS is 492.7 ps, over the bound of 484.5 ps
  clock_report: irc_top FF core_clk skew_ps 74.7 bound 57.6
  clock_report: FAIL: the core_clk register skew at FF is 74.7 ps, over the bound of 57.6 ps

A bound that is not a name and a figure fails too (``CLOCK_BOUNDS='skew x'``:
``holds 'skew x', not skew or mean with a figure in ps``), and ``make
check-faults`` runs the report with bounds of 1 ps, which it must fail with
``over the bound``.

Causes
======

The clock tree stage of release 1.5 (top run 61) gave a mean arrival of
498.3 ps and a spread of 79.4 ps at SS over the top's 4,158 registers, on the
stage's estimates; routing and the ECO stage brought these to the 492.7 ps and
69.3 ps that the check reads. Three causes were found there.

* The tree builder's limit. Its log reads that 58 ps are kept back for what
  cells, legalizing and routing may add to a tree with skew on purpose, which
  takes up the limit of 25 ps, and that a limit of about 69 ps leaves room.
  The tree came out at 77.2 ps of skew, which the builder still counts as
  passing. tools/README.rst, section Clock tree settings, quotes the
  messages.
* The slices' pins. The builder balances the top's registers against the
  slice registers, each the pin's arrival plus the slice's insertion delay of
  282.6 ps at SS. Its own tree reached the four slice columns' pins at 208.2,
  224.6, 224.9 and 243.0 ps, the outer columns over wires of about 120 um from
  the inner columns' buffers, so the slice registers lay between 490.9 and
  525.6 ps, and the top's registers, balanced against them, came out with a
  mean of 498.3 ps. With a limit of 69 ps and the evener (trials below) the
  pins came at 183.6 to 216.4 ps, and the top's mean lay at the latest slice
  register (499.2 against 499.0 ps).
* The fabric clock's delay chain. The 22 buffers ahead of the ``hclk`` tree
  were measured stacked on the tree's first cell, in a row that was full, and
  the legalizer put them 110 um apart, half near the pin and half at y = 141
  um. The fabric registers came out at 644.5 ps at the stage against the
  chain's aim of 499.0 ps (608.5 ps against 492.7 ps after routing). This is
  release 1.5's ``hclk`` insertion that the run record of release 1.5 gave.

The latest registers of release 1.5's tree were the tap B and egress B
registers in the spine east of the middle and the spare cluster c11 beside
the clock root, each behind a branch that runs along the spine and back.

Clock tree stage trials
=======================

Each trial ran the clock tree stage on top run 61's placement and changed one
thing; the figures are the stage's report of the ``core_clk`` registers at
SS (mean arrival, spread), with the spread at FF, on its estimates. The tree
builder's options of each trial are in tools/README.rst, section Clock tree
settings, under the trial's letter.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - trial: tree builder's settings and changes
     - mean at SS (ps)
     - spread at SS (ps)
     - spread at FF (ps)
   * - A: a skew limit of 25 ps (release 1.5)
     - 498.3
     - 79.4
     - 82.9
   * - B: a skew limit of 69 ps, also with no skew on purpose or with a limit of
       100 ps
     - 493.8
     - 71.7
     - 62.4
   * - C: a limit of 25 ps with a bound of 5 ps on skew on purpose between
       registers, or with no skew on purpose
     - 498.3
     - 79.4
     - 82.9
   * - D: a limit of 69 ps, no skew on purpose, the router's tree evener after
       the builder
     - 499.2
     - 60.3
     - 57.8
   * - E: as D, with sharper edges aimed for at the leaves
     - 479.8
     - 70.8
     - 60.1
   * - F: as D, with at most 70 um between two buffers of the tree
     - 479.5
     - 65.8
     - 66.3
   * - G: as D, with both
     - 493.7
     - 59.6
     - 45.3
   * - H: as D, with at most 24 registers a leaf
     - 532.9
     - 96.6
     - 81.8
   * - I: as D, the outer slice leaves sized to BUFx16f and kept from the
       evener
     - 499.1
     - 64.7
     - 57.8
   * - J: as D, a trunk to the slice pins built after the builder's tree
     - 492.6
     - 55.3
     - 57.7
   * - K: as B with no skew on purpose, the slices' trunk built ahead of the
       builder
     - 464.5
     - 70.5
     - 55.5
   * - L: as K, with a skew limit of 35, 50 or 90 ps
     - 449.2, 438.8, 440.9
     - 52.0, 62.5, 79.4
     - 58.9, 51.1, 61.2

The router's tree evener rebalanced the builder's tree once,
but undid the faster slice leaves by slowing them to the top's registers, and
did not shorten the top's branch. With the trunk it read 155.6 ps of skew
where the registers spread over 70.5 ps, and undid its own round; the
builder's log counts the clock gates, which the tree reaches up to 140 ps
before the last register, as skew. A trunk built after the builder's tree
lost its balance when the legalizer took its middle buffers 50 um aside.
Built ahead of the builder, the trunk reached the slice pins at 183.9 to
199.2 ps, and the builder then delayed the top's registers to them: the mean
fell by 35 ps. One trial with the trunk and a limit of 35 ps put the fabric
registers at 1,003 ps, its delay chain legalized 114 um apart, and needed
eight hold cells on one fabric path; from then on each chain buffer is
legalized before the chain is measured.

With the trunk and the measured chain, three more trials changed the
builder's settings once more (trials M to O): at most 70 um between two
buffers gave 509.8 ps and 65.5 ps, sharper edges at the leaves 455.4 ps and
107.5 ps, and sink clusters of at most 40 um across 469.8 ps and 40.0 ps
(47.2 ps at FF).
On the routed tops of top runs 65 and 62 (below), with and without that
diameter, 6 of 353 leaves against 16 of 339 drive registers that span over
40 um in width and height together, and none against 2 over 60 um.

Layouts
=======

.. list-table::
   :header-rows: 1
   :widths: 10 42 12 12 12 12

   * - top run
     - change
     - skew SS (ps)
     - mean SS (ps)
     - skew FF (ps)
     - setup, hold (ps)
   * - 62
     - the slices' trunk and the measured chain, as trial K
     - 65.1
     - 422.9
     - 69.7
     - +21.1, -4.6
   * - 63
     - as 62 with a skew limit of 35 ps
     - 66.2
     - 477.3
     - 75.3
     - +9.7, +20.0
   * - 64
     - as 62 with skew on purpose allowed; the same layout
     - 65.1
     - 422.9
     - 69.7
     - +21.1, -4.6
   * - 65
     - as 62 with sink clusters of at most 40 um (trial O), made again by
       ``make layout-top`` in the development build folder
     - 44.3
     - 458.7
     - 53.8
     - +15.6, +13.6
   * - 69
     - 65's routed top, the ECO stage with its split buffers held in place
     - 40.6
     - 458.5
     - 55.5
     - +28.3, +13.6
   * - 70
     - ``make layout-top`` of ``6835ab9``; the layout of 69
     - 40.6
     - 458.5
     - 55.5
     - +28.3, +13.6

The skew and mean are those of ``make check-clocks`` on the router's
extraction; setup at SS and hold at FF are the router's, at the end of the ECO
stage.

The partial sign-off of top run 65 (top sign-off run 35, ``--only
slack,electrical,clocks,parasitics``) passed slack (+38.4 ps, +12.3 ps) and
clocks, and failed one slew::

  fail slew/func/SS: 1 pins over; worst eco_split_buffer_012825/A 0.4101 ns (at most 0.32)

The ECO stage's third slew round had left that pin at 370.7 ps on the
router's extraction. A fourth round (top run 66) sized the net's driver to
BUFx24 and read 415.9 ps before it. Printing the split buffers' places
through the stage (top run 67) showed the cause: each split buffer was put in
the middle of its 125 um net (x = 139.2 um) and the hold repair after it moved
the buffer to one end (x = 75.7 um, and the second one to 203.1 um), which
left the long wire as it was. Marking the split buffers as not to be touched (top run
68) did not keep them. The stage now legalizes the split buffers and holds
them FIRM while its repairs run (top run 69): no net needed a split after the
first round, the third round's worst slew was 301.6 ps before its sizing, and
the partial sign-off of top run 70 (top sign-off run 36) passed::

  PASS  electrical   13 of 13 items passed, 88 s
  PASS  parasitics   3 of 3 items passed, 88 s
  PASS  slack        36 of 36 items passed, 88 s
  PASS  clocks       16 of 16 items passed, 169 s
  figures: period_ns=1.143 setup_slack_ns=0.085919 hold_slack_ns=0.010365

The flat timing of top run 70 read +28.2 ps of setup at SS and +8.1 ps of
hold at FF (release 1.5: +12.9 and +5.0 ps).

Sign-off
========

``make signoff THREADS=8 SIGNOFF_THREADS=7 SIGNOFF_FLAGS=--record`` of
``6835ab9`` ran in a fresh clone with an empty HOME and an empty build folder
and ended with exit 0. Its slice layout (slice run 50) has a DEF equal to
release 1.5's (slice run 48), and its top (top run 71) a DEF equal to top run
70's::

  SIGNOFF PASS irc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  figures: ... setup_slack_ns=0.033582 hold_slack_ns=0.006963 ...
  SIGNOFF PASS irc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  figures: ... cell_area_um2=3069.3 ... power_mw=138.8 period_ns=1.143 setup_slack_ns=0.085919 hold_slack_ns=0.010365 ...

The top's sign-off (top sign-off run 37) read the mutants at 29 of 30 and 20
of 20, with ``irc_engine_sums.sv:41`` the survivor as before, lines at 99.75%
and branches at 98.46%, and the static drop at 1.03% on VDD and 0.85% on VSS.
The feed-throughs from ``hresetn`` read +91.9 ps of setup at SS.

``make checks`` passed::

  scan_shift: PASS in 7 s: 16 chains of 3519 to 3524 flops shift exactly
  xcheck: PASS in 0 s: 601 checks to core_clk edge 416, no control output unknown after reset
  fabric_split: PASS in 0 s: 56 writes cut by a reset or right after one, ...
  flat_timing: func SS extracted setup_wns_ps 28.2 setup_tns_ps 0.0 hold_wns_ps 26.7 hold_tns_ps 0.0
  flat_timing: func FF extracted setup_wns_ps 123.6 setup_tns_ps 0.0 hold_wns_ps 8.1 hold_tns_ps 0.0
  clock_report: irc_top SS core_clk flops 4158 insertion_ps min 437.1 mean 458.5 max 477.8 skew_ps 40.6
  clock_report: irc_top SS core_clk skew_ps 40.6 bound 53.8
  clock_report: irc_top SS core_clk mean_insertion_ps 458.5 bound 484.5
  clock_report: irc_top SS hclk flops 119 insertion_ps min 465.2 mean 467.2 max 468.1 skew_ps 2.9
  clock_report: irc_top FF core_clk flops 4158 insertion_ps min 251.3 mean 275.4 max 306.9 skew_ps 55.5
  clock_report: irc_top FF core_clk skew_ps 55.5 bound 57.6
  vt_mix: build/irc_top/7_eco.def, placed cells: 21330, RVT 18464 (86.6%), LVT 2866 (13.4%)
  utilization: cell area 4731.4 um2, free core area 8233.2 um2, utilization 57.47%, spares apart: 272 cells, 36.2 um2, 0.44%
  model_check: irc_top SS PASS arcs 5761 optimistic 0 pessimistic 0 worst_optimism_ps 0.49
  model_check: irc_top FF PASS arcs 5761 optimistic 0 pessimistic 0 worst_optimism_ps 0.54
  event_paths: signoff, segment to u_cfg_regs.u_*_counter.*, slack +367.6 ps
  spare_check: top PASS, 24 clusters, 384 spares, 48 flops, 0 LVT clusters

The slice's scan placement reads 55.04% (``scan placement: 30466 placed
cells, utilization 55.04%``), before its spare cells.

The release bars (``signoff run --release``, each level with its own
``--out``) were run on the same build after runs/signoff.csv was committed
(``13e1b96``)::

  SIGNOFF PASS irc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS irc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make check-faults`` then passed, every one of its 16 bad inputs failing its
check (``clock_over_bound``: ``the core_clk register skew at SS is 40.6 ps,
over the bound of 1.0 ps``), and ``make handoff`` wrote 36 views with a clean
manifest at ``13e1b96``. A local tag ``release-1.6`` marks ``6835ab9``.

Layout
======

.. image:: img/spares-top.png
   :width: 640
   :alt: routed top of release 1.6 with its spare clusters marked

The routed top of top run 71 with its 24 spare clusters marked (``make
spare-images`` on the release build); img/spares-slice.png, the slice's, is
unchanged.

Compared with release 1.5
=========================

Release 1.5's figures are those of its release build (runs/20-release-1.5.rst).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.5
     - release 1.6
   * - top setup at SS, hold at FF (sign-off)
     - +33.1 ps, +14.6 ps
     - +85.9 ps, +10.4 ps
   * - flat timing, setup at SS, hold at FF
     - +12.9 ps, +5.0 ps
     - +28.2 ps, +8.1 ps
   * - core_clk skew and mean insertion at SS
     - 69.3 ps, 492.7 ps
     - 40.6 ps, 458.5 ps
   * - core_clk skew and mean insertion at FF
     - 74.7 ps, 295.1 ps
     - 55.5 ps, 275.4 ps
   * - hclk mean insertion at SS
     - 608.5 ps
     - 467.2 ps
   * - slices' registers against the top's mean at SS (router's extraction)
     - -13.3 to +28.7 ps
     - -0.3 to +19.9 ps
   * - model check, worst optimism (top SS, top FF)
     - 0.45, 0.54 ps
     - 0.49, 0.54 ps
   * - event path to the counters (sign-off)
     - +347.2 ps
     - +367.6 ps
   * - top cell area (sign-off), placed cells of the top
     - 3,057.0 um², 20,789
     - 3,069.3 um², 20,946
   * - static drop of the top, VDD and VSS
     - 0.96%, 0.81%
     - 1.03%, 0.85%
   * - block power at TT on the workload
     - 138.9 mW
     - 138.8 mW

The slice's figures are release 1.5's, its layout being the same.

What was not run or not reached
===============================

- Release 1.1's figures (37.3 ps, 39.5 ps and 425.4 ps) are not reached.
  The spread that remains lies in the top's own tree below the trunk, from
  the tap B registers in the spine and the input registers to the egress A
  registers and those behind the configuration's clock gates, with the 48
  spare flops on the tree. signoff/pending keeps the row with the release
  build's figures.
- The tree builder's results move far with small changes of its options
  (table above); the options taken are those of the one layout that met
  every bound, and no other draw of them was laid out.
- The tree evener was not run on the routed top.
- The slice was not changed, and its figures are those of its layout from
  the same sources and flow as release 1.5's.
