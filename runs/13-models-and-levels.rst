================================================================
Top runs 26 to 31: timing models, the levels, and region joining
================================================================

Release 1.0 shipped a top timing model whose late clock-to-output times were
up to 37.7 ps short of top sign-off run 11 and whose input hold times were up
to 11.0 ps short, on a sample of 13 ports. These runs found why, mended the
model writers of both levels, added a check over every port, compared the
flat timing's worst paths with each level's own timing, and tried to move the
ECO's region joining into the stages that make the cells.

Why the models looked optimistic
================================

The sample compared the model, timed without derates, with sign-off paths
timed with the 5% OCV of the constraints. The model writer states its delay
arcs (clock to output, and the fabric reset's arcs to the three outputs that
it forces) at the corner without derates, as a standard cell's Liberty does,
and it builds the block's own OCV into the setup and hold arcs. A timer that
applies the chip's 5% derates to the model's delay arcs, as it does to every
cell, and leaves check arcs underated, reads the layout back. The sign-off
command times the slices at the top exactly so, which is why the top closed
on the slice's model. This convention is now stated in the integration notes,
section Hand-off views.

Under that convention the model check (``make check-models``, below) found
three real faults, on the release 1.0 layouts:

.. list-table:: Faults of the release 1.0 models, SS
   :header-rows: 1
   :widths: 34 18 16 32

   * - arc
     - layout (ps)
     - model (ps)
     - cause
   * - setup of ``core_rst_n``
     - 99.9
     - -275.0
     - the constraints bound it by a max delay without clock latency, the
       model states it against the clock pin
   * - setup of ``bin_in_data[96]``, 0/40 ps clock/data transition
     - -201.7
     - -203.5
     - the writer takes the input net's wire delay at one transition
   * - setup of ``bin_in_data[96]``, 100/150 ps
     - -182.2
     - -183.3
     - linear interpolation between the writer's index points

The port net of ``bin_in_data[96]`` (8.7 fF, with its hold buffers at the far
end) shows the second cause: the wire delay to the first buffer is 3.97 ps at
an input transition of 0 and 5.70 ps at 40 ps, and the model keeps the first.
55 bin inputs were 1.0 to 1.7 ps optimistic at a data transition of 40 ps.
Every clock-to-output arc and every hold arc was within 0.6 ps.

The view writers of both levels (flow/common/views.tcl) now replace every
input's setup and hold tables by figures measured on the timed layout, all
inputs at once, at each point of their index with the midpoint of every step
over 5 ps added (13 by 13 points), and give ``core_rst_n`` the data path and
setup time alone, at every clock transition.

The model check
===============

scripts/model_check.tcl times every port of a level twice from the same
constraints, once on the routed layout with its extraction and the slices by
their views, once by the model in a wrapper, with driving cells left out,
budgets read as plain delays on the clock, clock uncertainty at zero,
propagated clocks and the constraints' 5% derates. It runs at SS and FF at
the clock/data transitions 0, 40, 25/25, 35/70, 70/35, 50/50 and 100/100 ps,
off the tables' index but for 0 and 40. scripts/model_check.py fails on an
arc more than 1 ps optimistic, or more than 2% of the arc (at least 1 ps)
pessimistic, and on a port timed by one and not the other. The bad input
``model_arc_shortened.awk`` (5 ps off the slice's first output) fails it.

.. list-table:: Model check on the layouts of top run 28 and slice run 27
   :header-rows: 1
   :widths: 30 14 14 14 14

   * - kind, worst optimism (ps)
     - slice SS
     - slice FF
     - top SS
     - top FF
   * - setup
     - 0.14
     - 0.11
     - 0.48
     - 0.52
   * - hold, late, early, through
     - 0.05 or less
     - 0.07 or less
     - 0.35 or less
     - 0.10 or less
   * - result
     - PASS
     - PASS
     - PASS
     - PASS

The release figures are in the release 1.1 record.

The fabric reset's feed-through, read three ways
================================================

The flat timing and the router read the path from ``hresetn`` to
``ahb_hreadyout`` at +12.1 ps on the release 1.0 layout, and top sign-off
run 11 at +73.0 ps. Both count the budgets from one register near the mean
``hclk`` arrival, but they derate its clock path differently. Sessions of the
project's own timer on the release layouts, and of the open timer on the
sign-off's database, extraction and libraries (which reproduce its +72.95 ps),
split the 60.8 ps as follows.

.. list-table:: hresetn to ahb_hreadyout, setup at SS, release 1.0
   :header-rows: 1
   :widths: 58 14 28

   * - cause
     - ps
     - lines
   * - 5% late derate on the reference's clock path at launch
     - 22.8
     - 456.63 to 479.46
   * - 5% early derate on the same path at capture, never credited back
     - 22.1
     - 441.14 to 419.09
   * - early and late pin capacitance of the delay chain's buffers
     - 15.5
     - 441.14 against 456.63 underated
   * - data path, router's extraction against the sign-off's
     - 0.4
     - 152.48 against 152.05
   * - choice of reference register
     - 0.0
     - ``hrdata[4]`` against ``held_data[7]``

The sign-off takes the late arrival on both sides, so the derate cancels.
With both budgets counted from the mean arrival M, as the Jizera-IRC
specification, section Port timing, defines them, the clock drops out:
(2500 + M - 75 - 1100) - (M + 1100 + D) = 225 - D, which is 73.0 ps with
the sign-off's data path. The sign-off's reading is the one that the chip
should use, and the model's arc (129.1 ps late, 99.8 ps early at SS, matched
within 0.05 ps by the layout) gives it with the chip's own clocks. The flat
and router readings are 60.4 ps pessimistic on these three arcs only.

At FF the router reads hold on these paths as lopsidedly, about 30 ps short,
and hold repair had put a 63 ps buffer behind the port buffer, which the
synchronizer shares (top run 27). Top runs 29 to 31 gave the synchronizer a
branch of its own and kept hold repair off the nets to the three outputs,
together with the region joining below. Those runs failed in routing, so the
change is not in the release. It stays a candidate, listed in the README.

The flat timing's worst paths at their own level
================================================

scripts/level_paths.tcl (``make level-paths``) takes the 20 worst setup paths
at SS and hold paths at FF of the flat timing, sorts them by where they start
and end, and times each at its own level: inside a slice on the slice with
its constraints, every other path on the top with the slices by their views.
On the release 1.0 layouts every one of the 40 paths read the same, to
0.01 ps (runs/data/release-1.0-level-paths.tsv).

.. list-table:: Worst flat paths by class, release 1.0
   :header-rows: 1
   :widths: 16 22 14 14 34

   * - check
     - class
     - paths
     - flat (ps)
     - level minus flat (ps)
   * - setup, SS
     - port to port
     - 3
     - +12.15 to +27.12
     - 0.00 (the top's router); sign-off reads +73.0 on the first
   * - setup, SS
     - inside a slice
     - 17
     - +38.04 to +38.66
     - 0.00
   * - hold, FF
     - inside a slice
     - 20
     - +8.11 to +8.12
     - 0.00

Inside a slice the clock arrivals differ by over 200 ps between the flat and
the slice's own timing, and the reconvergence credit makes up the difference
exactly. No path from a top register to a slice, or the other way, is among
the 40. A trial limited to paths through slice pins (30 setup, 30 hold) read
them within 0.79 ps and 0.32 ps. Paths through the memories, derated 10% at
the slice and 5% flat, were not among the 40 and were not compared.

Region joining where the cells are made
=======================================

The ECO lets its new and moved cells join the region where they stand. Top
runs 26 to 31 called the same procedure in placement, the clock tree and
global routing.

.. list-table:: Region joining in the earlier stages
   :header-rows: 1
   :widths: 10 40 20 30

   * - top run
     - change
     - setup WNS at global route (ps)
     - end
   * - 25
     - release 1.0, joining in the ECO only
     - -166.0, TNS -221.5
     - sign-off +50.6 ps
   * - 26
     - every ungrouped cell in a region joins, in every stage
     - -244.4, TNS -5,383
     - ECO +4.7 ps (router)
   * - 27
     - as 26, new slice views
     - -535.7, TNS -10,760
     - sign-off 13: setup +9.4 ps, record fails on setup and wire length
   * - 28
     - as 27, measured slice views at 13 points
     - -229.2, TNS -430
     - ECO +10.8 ps, model check trial
   * - 29 and 31
     - only the stage's own new cells join, and the reset branch above
       (run 31 repeated run 29 at 7 threads and ended the same way)
     - -289.4, TNS -1,200
     - ECO's detailed routing left 31 violations, 22 shorts
   * - 30
     - as 29 without joining in placement
     - -151.9, TNS -191.1
     - detailed routing left 10 violations, shorts among them

Runs 28 to 31 also placed the top on slice views with measured check tables,
which moved the top's placement. The release keeps the slice's views as the
writer gives them, since they pass the model check on their own, and the top
then builds as in release 1.0.

Joining at placement took 1,100 to 1,550 cells into the regions, most of them
synthesized logic and repair buffers that the legalizer had set just outside,
and the regions then packed their own cells harder: top sign-off run 13 lost
41 ps of setup between the tap registers and 11% of wire length. With only
new cells joining, the clock tree stage joined 128 cells, and the leaf
buffers of top run 27 stood no nearer their registers than release 1.0's
(farthest register 77.1 um against 94.7 um, mean of the farthest 11.3 um
against 11.2 um, 32 leaves with a register over 20 um against 34). Routing
did not close in runs 29 to 31, and the cause was not found in the time
available. The release keeps joining in the ECO only, and the leaf distance
report (``4_cts_leaf_distance.rpt``, ``7_eco_leaf_distance.rpt``) gives the
distances of every run.

How the two checks work
=======================

The model check (``scripts/model_check.tcl``, joined by
``scripts/model_check.py``) times one level at one corner in each session,
either on its routed layout (database and extraction, with the slices by their
views at the top) or by its timing model alone, the Liberty cell in a wrapper
with one net per port. Both sessions read the level's own mode constraints in
the same way, so their figures differ only by what the model leaves out or
adds. The set_driving_cell lines are left out, as when the models are written,
and every input, clocks included, gets the same transitions, one pass for each
entry of MODEL_SLEWS (a number for every input, or a clock and data pair). The
port budgets are read as plain delays on the clock, so that every figure counts
from the clock edge at the level's clock pin, and clock uncertainty is set to
zero, since the model leaves it to the chip. Clocks are propagated, and the 5%
derates of the constraints apply to the layout's cells and wires and to the
model's delay arcs, as a chip applies its own to every cell. Each session
writes one row for each port and kind of arc, in ps: an input's setup and hold
time at its clock pin, an output's latest and earliest clock-to-output time,
and the late and early delay from an input to an output with no register
between. A port that reaches no timed path gets the kind "untimed".

The level comparison (``scripts/level_paths.tcl``, run by
``scripts/level_paths.py``) has three kinds of session. The flat session reads
the top with its slices' netlists and parasitics, as the flat timing does, and
writes the LEVEL_COUNT (20) worst paths of one check (setup or hold), each with
its class and the query that times it at its own level. The slice session
times the rows whose level is the slice, alone with its own constraints and
with the slice instance's prefix taken off every pin. The top session times
the other rows with the slices as hard macros by their Liberty views, each
slice's part of a path replaced by the macro pin where the path leaves or
enters the slice. A path's class follows from where it starts and ends: inside
a slice, top register to slice, slice to top register, port to slice, slice to
port, slice to slice, port to port, or top only.

Not run: sign-off of top runs 26 and 28 to 31, an analysis of their routing
failures, the model check at TT, and layout pictures of these runs, whose
layouts were not kept. The release layout is drawn in the README.
