===========
Release 1.3
===========

Release 1.3 is the block's revision B base layers. Release 1.2's activity
counters are folded into the sources, and both levels are laid out again from
them with spare cells, so that the next fix can be made in metal and via layers
alone. The function, pins, outline, floorplan and locked limits are those of
release 1.2.

Release 1.3 is built from commit ``78784ae`` (section Sign-off). A first
build, from ``f86a59c``, also gave SIGNOFF PASS at both levels but left the
flat timing of the fabric reset's feed-throughs 8.7 ps under release 1.1's;
the top's ECO stage was mended (section Top after the first build) and the
block built again (section First build).

What changed since 1.2
======================

- The RTL, model, bench and test cases hold the counters (RTL freeze record,
  section Changes after the freeze). The test cases that the model writes are
  those of release 1.2's patched copy. The event decode is the module
  ``irc_event_decode``, which synthesis keeps whole so that its gates are
  named ``u_egress_event.*``, and the output region names them (design
  review R34). The tap regions name the event registers (R33).
- The counter ECO's patches, stages, design file, sign-off configuration,
  run-table rows and open row are off main. ``scripts/eco_copy.py`` applies
  the patches of a next change to a copy of the sources with its own design
  file (``make eco-copy ECO_PATCHES=...``), and ``scripts/eco_netlist.py``
  and ``make check-untouched`` serve that change as they served release 1.2.
- Spare clusters at both levels (below), with ``make check-spares``, its two
  faults, the spare maps among the hand-off views and the pictures
  ``runs/img/spares-slice.png`` and ``runs/img/spares-top.png`` (``make
  spare-images``).
- The top's chain quotas count every synchronizer stage and leave all 96
  ``hclk`` flops out of chain 8's quota (R30). The scan check's bound is the
  3,522 flops of the longest chains.
- Flow fixes found on the way, each in the next section, among them the top
  ECO stage's handling of the fabric reset's paths from pin to pin.

Spare cells
===========

The flow creates the spares in the scan stage, after its global placement and
before the chains are stitched, on the free sites nearest the points of a grid
(``flow/common/spares.tcl``, the cells from ``flow/common/spare_plan.txt``).
They are fixed in place and join the region where they stand. The gates and
ties are kept from optimization, the flops are not, and every later stage lists
the spares and stops if one is missing or changed.

.. list-table:: Spares, release build (make check-spares)
   :header-rows: 1
   :widths: 22 26 26 26

   * - figure
     - slice
     - top
     - block
   * - grid
     - 25 um over the standard cells, 17 points outside the memories and
       their halos
     - the middle of the west and east strips and the spine's centre line at
       42 um, the clock root's opening, and every region
     -
   * - clusters
     - 17, 8 of them LVT among the engine's registers
     - 24, in every region (fabric 1, core_reset 1, tap_a 3, tap_b 3, output 6)
     - 160
   * - spare cells
     - 272 (34 flops)
     - 384 (48 flops, 2 of them on ``hclk``)
     - 2,560
   * - share of the placed cells
     - 0.81% (272 of 33,424)
     - 1.78% (384 of 21,567)
     -
   * - farthest standard cell from a cluster
     - 20.77 um
     - 23.67 um
     -
   * - utilization
     - functional 54.64% at the scan placement, 57.03% at the end of
       placement; spares 0.44% apart
     -
     -

.. image:: img/spares-top.png
   :width: 640
   :alt: routed top of the release build with its 24 spare clusters marked

.. image:: img/spares-slice.png
   :width: 400
   :alt: routed slice of the release build with its 17 spare clusters marked

The routed top and slice of the release build, drawn by ``make
spare-images``, with the spare cells in red.

The block holds more spare cells than the plan's estimate of about 2,430,
since each slice needs 17 points of a 25 um grid to reach every cell within
30 um. Every spare flop's clock runs from its domain's pin through tree buffers
alone, ahead of every clock gate (R38), and every spare flop is on a chain.
Chains hold 3,517 to 3,522 flops, and the scan check shifts through all of
them exactly.

Flow fixes found on the way
===========================

Slice (runs 35 to 38)
---------------------

The first slice with spares (slice run 35) read +19.8 ps of setup on the
router's extraction against release 1.1's +27.6 ps, and its partial sign-off
(slice run 36) +22.2 ps against +27.2 ps. The worst path, as in release 1.1,
runs from ``in_valid`` to the enable of the configuration clock gate. The
repair had sized that gate up to ICGx8DC, whose setup time at SS is 88.7 ps
against ICGx3's 50.0 ps. The finishing stages now keep repair from the DC
gates. Sign-off also failed the port check on two inputs,
``cfg_pivot_min[6]`` and ``cfg_warmup[1]``, which met a register with no
buffer: the clock tree stage lets a register take an input straight from its
pin, and in release 1.1 the repairs had happened to buffer every such input.
The ECO stage now buffers each input that is still bare (17 in slice run 37).
Slice run 37 read +39.9 ps on the router's extraction, and its partial
sign-off (slice run 38) +46.5 ps of setup and +7.6 ps of hold with the port
check passing.

Top (runs 33 to 38)
-------------------

The top's register skew after the ECO stage rose to 80.9 ps at SS on the
router's extraction (top run 34), from 51.3 ps after detailed routing. The ECO
stage mends clock leaves whose registers see a slow edge, and split six of
them, each split hanging one more buffer on its parent's net. Three splits
hung on one BUFx4 parent and slowed the tap A branch by about 30 ps. The stage
now sizes each parent up one step for every mended leaf of its net (62.3 ps),
and gives the strongest clock buffer to a branch whose registers arrive over
15 ps after the mean through a wire over 60 um (40.9 ps, top run 36). A
tighter skew bound for the tree builder (top run 35) left its tree as it was.

The partial sign-off of top run 36 (top sign-off run 19) failed one slew: the
scan enable trunk's hop of 196 um read 323.6 ps at the next buffer, over the
0.32 ns limit, since the spare flops' branches hang on it too. Its worst hold,
+4.0 ps in mode shift at FF from ``u_bridge_fabric.held_data[10]`` to
``u_bridge_core.command_data[10]``, was 2.6 ps under release 1.1's, and the
router had read +15.0 ps there. The trunk's hops are now at most 120 um, and
the ECO stage repairs hold to a 20 ps margin. Lowering the ECO stage's slew
limit from 300 to 280 ps instead sized 357 drivers and could not split the
trunk, whose buffers are kept from optimization, so it was not taken.

Top run 37 stopped in its ECO stage: a parent sized up stood over a tap cell,
and the late-branch rule took a parent already mended to BUFx16f down to
BUFx12. Both are mended, and the ECO stage of top run 37 run again (top run
38) read the register skew at 52.6 ps at SS and 52.5 ps at FF. Its partial
sign-off (top sign-off run 20) read +72.3 ps of setup and +9.4 ps of hold, with
every slew within its limit.

Top after the first build (runs 40 to 48)
-----------------------------------------

The first build of release 1.3, from ``f86a59c`` (section First build),
left two figures worse than release 1.1's: the top's clock skew and
insertion, and the flat timing's setup slack on the feed-throughs from
``hresetn`` to ``stat_irq``, ``ahb_hreadyout`` and ``ahb_hresp`` (+3.4 ps
against +12.1 ps). Runs 40 to 48 looked for their causes on top run 38's
placement and routed layout, which the first build repeats.

Feed-throughs. The data paths are those of release 1.1 within 1.5 ps (152.2
and 153.7 ps from the input's external delay to the output at SS), and
release 1.1 also had a hold cell on each (35.4 and 40.8 ps at SS). The flat
timing, like the router, reads these paths from the reference pin's clock
arrival taken late at the input and early at the output for setup, and the
other way round for hold, with no reconvergence credit: 68 ps at SS in the
first build against 60 ps in release 1.1, a tenth of the fabric clock's
insertion, which the delay chain ahead of its tree sets to the core
registers' mean. The sign-off reads one arrival for both ends. At FF the
router read the hold of these paths about 35 ps short of the sign-off, so the
ECO stage's hold repair, at its 20 ps margin, gave each a hold cell of 28.8 to
36.8 ps at SS. Kept from hold repair altogether (top run 46), the paths read
+30.6 ps of setup but +2.4 ps of hold on the router's extraction and in the
flat timing, while the sign-off read +37.3 ps of hold on them and +99.5 ps of
setup (top sign-off run 23). Padded afterwards to a 10 ps margin (top run
47), they took a cell of about 15 ps at FF and 28 to 40 ps at SS again
(+2.0 ps of setup). A last setup repair that only sizes cells (top run 48)
gave back part of that: +9.5 ps of setup and +15.2 ps of hold on the router's
extraction, +9.7 ps and +8.2 ps in the flat timing, and +78.1 ps and +9.3 ps
at sign-off (top sign-off run 24). The ECO stage now does these three steps
(``flow/top/eco.tcl``, the fabric reset's paths from pin to pin). The flat
setup slack then stays 2.4 ps under release 1.1's, the share of the larger
insertion in that reading.

Insertion. The tree builder made the top's registers a mean 492.3 ps late at
SS in the clock tree stage, against release 1.1's 447.5 ps, with the slice
pins' arrivals much as they were, so the registers came out 6.6 to 28.9 ps
after the slices' registers, where release 1.1's came 6.8 to 43.1 ps before them. The latest registers
were ``u_egress.b_*`` and the spare clusters c15 to c17 in the spine east of
the middle (528 to 529 ps; release 1.1's egress registers 450 ps). Each of
these runs changed one thing on the clock tree stage:

- The spare flops' clocks taken off (top run 40): mean 463.2 ps, but a
  spread of 69.5 ps against 50.9 ps. The 48 spare flops, on the tree as R38
  asks, cost about 29 ps of mean insertion.
- The tree built without looking at the data paths (top run 41): mean 450.3
  ps at the tree and 428.2 ps after the ECO stage (release 1.1: 418.1 ps), so
  the builder's use of the data paths puts the whole tree about 42 ps later.
  But neighbours then hang on branches that part at the first level (77 ps
  apart on two bits of one counter in the ingress), the ECO stage took 1,897
  hold cells against 781, and the router read -11.4 ps of setup. Not taken.
- No skew on purpose at all (top run 42): mean 415.6 ps, but a spread of
  84.5 ps and a clock slew of 191.6 ps at one register. Not taken.
- No skew on purpose between registers (top run 43) and no tree waiting for
  another (top run 44) built the tree of top run 38 again.
- The router's tree evener on the routed layout (top run 45), with and
  without the data paths, changed no cell.

The skew and insertion therefore stay listed in signoff/pending, with these
attempts and causes.

Compared with releases 1.1 and 1.2
==================================

Each figure is the sign-off's (slice sign-off runs 34 and 41, top sign-off
runs 18 and 25, ECO sign-off run 5, and for the first build of release 1.3
slice sign-off run 39 and top sign-off run 21), or that of the project's
checks on the same layouts, the releases 1.1 and 1.2 as built on this machine
from ``cf2d3d8`` and release 1.3 from ``78784ae`` (its first build from
``f86a59c``). Release 1.1's flat timing is that of its own release record
(runs/14-release-1.1.rst).

.. list-table:: Worst slack in ps, setup at SS and hold at FF
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - level and mode
     - release 1.1
     - release 1.2
     - release 1.3, first build
     - release 1.3
   * - slice, func
     - +27.2, +7.2
     - +27.2, +7.2
     - +46.5, +7.6
     - +46.5, +7.6
   * - slice, shift
     - +6,534.2, +7.2
     - +6,534.2, +7.2
     - +6,553.5, +7.6
     - +6,553.5, +7.6
   * - top, func
     - +50.6, +8.6
     - +41.6, +2.7
     - +72.3, +9.4
     - +78.1, +9.3
   * - top, shift
     - +3,773.0, +6.6
     - +3,773.2, +0.1
     - +3,772.3, +9.4
     - +3,778.1, +9.3
   * - flat, func and shift (make check-flat-timing)
     - +12.1, +8.1
     - +12.4, +8.1
     - +3.4, +8.2
     - +9.7, +8.2

.. list-table:: core_clk at the top's registers, ps (make check-clocks)
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - figure
     - release 1.1
     - release 1.2
     - release 1.3, first build
     - release 1.3
   * - skew at SS
     - 37.3
     - 73.5
     - 53.7
     - 53.8
   * - mean insertion at SS
     - 425.4
     - 426.9
     - 483.8
     - 484.5
   * - skew at FF
     - 39.5
     - 59.3
     - 54.3
     - 57.6
   * - mean insertion at FF
     - 255.1
     - 256.0
     - 287.3
     - 287.6

The tree is that of the first build up to the ECO stage. The cells that the
mended ECO stage changed moved the latest register at FF from 321.2 to
324.5 ps; the earliest stayed at 266.9 ps. The cause was not traced further.

The slice's skew is 15.3 ps at SS (release 1.1: 14.7 ps) and its mean
insertion 266.6 ps (270.3 ps).

.. list-table:: Worst event segment, slack in ps at SS (make check-event-paths)
   :header-rows: 1
   :widths: 28 24 24 24

   * - stage
     - release 1.2
     - release 1.3
     - segment
   * - after placement
     - n/a (the ECO placed no event path)
     - +525.3
     - tap A to the counters
   * - after routing
     - +302.5
     - +378.5
     - tap A to the counters
   * - sign-off parasitics
     - +317.8
     - +388.8
     - tap A to the counters

The other segments read +644.0 ps (egress to tap B) and +531.1 ps (tap B to
tap A) on the sign-off's parasitics. The first build read +385.0 and +394.2
ps on the worst segment after routing and at sign-off.

Timing models. ``scripts/model_compare.py`` compares the top's models at SS
and FF, every table at a transition of 40 ps and a load of 5 fF, since the
two layouts write them on different grids. Against release 1.1 at SS, counted
by arc with its tables averaged, the 414 delay arcs are a median 54.7 ps later
(-43.8 to +100.8 ps), the 207 setup arcs 29.0 ps smaller and the 206 hold arcs
40.1 ps larger, which follows the 59 ps later mean insertion; output
transitions moved by a median of 0.2 ps. The first build, counted the same
way, read 57.3, 28.2 and 39.2 ps. The AHB decode's arcs stand where release
1.1 had them: ``ahb_haddr[3]`` needs 7.5 and 9.9 ps more setup than in release
1.1 and 65.5 to 81.3 ps less than in release 1.2. ``bin_out_status[0]``
leaves 20.9 ps later than in release 1.1, and 20.8 to 32.8 ps earlier than in
release 1.2, whose event gate loaded it. At FF the shifts are about half as
large (delay arcs a median 26.3 ps later). Against the first build, 86 of the
828 delay tables moved by more than 1 ps, from 46.5 ps earlier (on
``bin_out_data``, whose drivers the mended ECO stage sized) to 33.2 ps later.

Worst paths. The top's worst setup path at sign-off runs from ``hresetn`` to
``ahb_hreadyout`` (+78.1 ps), a feed-through that the router and the flat
timing read about 68 ps short (section Top after the first build). Its worst
hold path runs from ``u_egress.out_data[3]`` to ``u_egress.out_data[83]``
(+9.3 ps at FF, both modes). The slice's worst setup path is still
``in_valid`` to the configuration clock gate (+46.5 ps), and its worst hold
path runs in the delay queue (+7.6 ps).

Spine congestion. Global routing ran without overflow at both levels.
``make spine-usage`` gives the routed track usage of the spine, between the
slice rows from the west strip to the east strip:

.. list-table:: Routed track usage of the spine
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - layer
     - release 1.1
     - release 1.2
     - release 1.3, first build
     - release 1.3
   * - M2
     - 39.3%
     - 39.5%
     - 38.6%
     - 38.5%
   * - M3
     - 10.2%
     - 10.3%
     - 9.4%
     - 9.4%
   * - M4
     - 59.0%
     - 59.5%
     - 54.9%
     - 54.8%
   * - M5
     - 16.4%
     - 16.4%
     - 15.5%
     - 15.6%
   * - M6
     - 61.2%
     - 62.0%
     - 59.8%
     - 60.1%
   * - M7
     - 10.7%
     - 10.9%
     - 10.4%
     - 10.4%

Figures worse than release 1.1's by more than 2 ps, each with its cause:

- The top's register skew and insertion (table above). The causes and the
  five attempts are in section Flow fixes found on the way: the tree
  builder's use of the data paths puts the whole tree about 42 ps later, the
  spare flops on the tree cost about 29 ps, and the routed branches to the
  spine arrive late. signoff/pending lists it.
- The flat timing's setup slack on the feed-through from ``hresetn`` to
  ``ahb_hreadyout``, +9.7 against +12.1 ps (first build +3.4 ps). The flow's
  part, the hold cells that the ECO stage gave these paths, is mended. The
  2.4 ps left is the share of the larger insertion in the flat timing's
  reading, which takes a tenth of the fabric clock's insertion as pessimism
  (67.9 ps at SS against 60.4 ps); the fabric clock follows the core
  registers' mean, so this goes with the item above. signoff/pending lists
  it.
- The timing model's arcs, which follow the insertion delay.

Sign-off
========

Release 1.3 was built from commit ``78784ae`` by one ``make signoff
THREADS=8 SIGNOFF_THREADS=10 SIGNOFF_FLAGS=--record`` in a fresh clone with
an empty ``HOME`` and an empty build folder. The make call synthesized and
laid out the slice (slice run 41) and the top (top run 49), wrote every
timing view, ran the sign-off of both levels (slice run 41, top sign-off run
25) and then the project's checks. The slice's layout and the top's up to
its ECO stage have the same sha256 as in the first build, and the top's ECO
stage gave the router's figures of top run 48 (+9.5 ps of setup at SS,
+15.2 ps of hold at FF).

::

  SIGNOFF PASS irc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  figures: ... synth_cells=29889 cell_area_um2=4820.1 wire_length_um=2.221e+05 power_mw=16.279
    period_ns=1.143 setup_slack_ns=0.046478 hold_slack_ns=0.007561 timed_endpoints=26944 ...
  SIGNOFF PASS irc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  figures: ... synth_cells=12512 cell_area_um2=3060.9 wire_length_um=5.2911e+05 power_mw=137.88
    period_ns=1.143 setup_slack_ns=0.078142 hold_slack_ns=0.009334 timed_endpoints=21346 ...

The lock check passed at both levels, since the clone stands beside the
specification's shared folder. Coverage on the top: lines 100%, branches
98.7%. Mutants: top 29 of 30 and 20 of 20 in control logic, the draw
reaching every module, the three new ones among them; slice 27 of 30 and 18 of
20. Clock slew at TT is 31.5 ps (slice) and 35.8 ps (top), and the IR drop
0.16% and 0.98% on the worse rail. The top has 21,567 placed cells. The
figures were written to runs/signoff.csv, which was committed before the
release bars were run.

The project's checks in the same make call pass::

  scan_shift: PASS in 21 s: 16 chains of 3517 to 3522 flops shift exactly
  xcheck: PASS in 0 s: 601 checks to core_clk edge 416, no control output unknown after reset
  flat_timing: func SS extracted setup_wns_ps 9.7 setup_tns_ps 0.0 hold_wns_ps 23.6 hold_tns_ps 0.0
  flat_timing: func FF extracted setup_wns_ps 115.0 setup_tns_ps 0.0 hold_wns_ps 8.2 hold_tns_ps 0.0
  clock_report: irc_top SS core_clk flops 4156 insertion_ps min 460.3 mean 484.5 max 514.1 skew_ps 53.8
  clock_report: irc_top SS core_clk group flops 46 insertion_ps min 462.9 mean 483.1 max 511.0 spread_ps 48.1 offset_ps -1.4
  clock_report: irc_top FF core_clk flops 4156 insertion_ps min 266.9 mean 287.6 max 324.5 skew_ps 57.6
  vt_mix: PASS
  utilization: cell area 4695.7 um2, free core area 8233.2 um2, utilization 57.03%, spares apart: 272 cells, 36.2 um2, 0.44%
  model_check: 0 of 4 comparisons failed
  counter proof: PASS, 161 of 161 mutants caught
  event_paths: signoff, segment to u_cfg_regs.u_*_counter.*, slack +388.8 ps
  spare_check: slice PASS, 17 clusters, 272 spares, 34 flops, 8 LVT clusters (3.1 s)
  spare_check: top PASS, 24 clusters, 384 spares, 48 flops, 0 LVT clusters (8.2 s)

The clock report's group is the spare flops: at the top their arrivals lie
1.4 ps under the mean of all registers, in the slice 2.2 ps under it. The
model check's worst optimism is 0.49 and 0.44 ps for the slice and 0.45 and
0.52 ps for the top, at SS and FF. RVT holds 74.5% of the slice's placed
cells and 85.6% of the top's.

The release bars were run on the same build, each with its own ``--out``
(slice sign-off run 42, top sign-off run 26), the record check comparing the
figures with the committed runs/signoff.csv::

  SIGNOFF PASS irc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS irc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make check-faults`` in the same clone: all 14 bad inputs failed their
checks, among them ``spare_removed`` (``spare_c00_nand0 is missing from the
DEF``) and ``region_without_spares`` (``region core_reset holds no spare
cluster``).

``make handoff`` in the same clone after the release bars wrote 36 views,
the two spare maps among them, with a manifest of 5 sources and 41 records at
``8e8e56d`` with the work tree clean. A CI rehearsal of ``make test`` on ``78784ae`` in a
fresh clone with an empty ``HOME`` gave 7 passed, 0 failed in 16 min 37 s,
beside the top's sign-off on the same machine.

First build
===========

The first build of release 1.3 was made the same way from commit
``f86a59c`` (slice run 39, top run 39, top sign-off run 21): SIGNOFF PASS on
both levels, with the top at +72.3 ps of setup and +9.4 ps of hold and the
slice's figures of the release build. The release bars passed on it too
(slice sign-off run 40, top sign-off run 22), ``make check-faults`` failed
all 14 bad inputs, ``make handoff`` wrote 36 views with a clean manifest at
``73352aa``, and a CI rehearsal on ``c5cb4b0`` gave 7 passed, 0 failed in 19
min 41 s. Its flat timing read +3.4 ps of setup on the fabric reset's
feed-throughs, which section Top after the first build traces, and its
register skew and insertion were 53.7 and 483.8 ps at SS and 54.3 and 287.3
ps at FF. Tag ``release-1.3-first-build`` marks it.

Not done
========

* The top's clock skew and insertion stay worse than release 1.1's after
  five attempts, and with them the flat timing of the feed-throughs by 2.4 ps
  (signoff/pending). A tree built without the data paths (top run 41) came
  near release 1.1's insertion but was not taken, for its hold cells and
  setup miss; no further attempt on the tree was made.
* The move of the latest register at FF by the mended ECO stage (321.2 to
  324.5 ps) was not traced to its cells.
* The timing models of release 1.3 differ from release 1.2's by the later
  insertion, as section Compared with releases 1.1 and 1.2 gives.
* The surviving mutant ``irc_engine_sums.sv:41`` of the top's draw stands as
  in release 1.1, with no new test.
* Release 1.2 was not built again from its tag for this release.
* Release 1.3's figures were not compared with a second build on another
  machine.
