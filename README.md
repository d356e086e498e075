# Jizera-IRC

Jizera-IRC is the GSM-interference excision front end of an LTE uplink
receiver. It takes the frequency-domain bins of 12 cell-carriers with four
receive antennas, one bin every four core cycles, and passes every bin that
lies outside the candidate windows of the GSM frequency plan unchanged. A
candidate bin whose power stands above its slot's tracked floor is filtered by
y' = σ²(R+σ²I)⁻¹y, with R the slot's exponentially weighted 4x4 covariance, or
erased. Every bin leaves exactly 128 core cycles after it entered. The block is
built on ASAP7 with RVT and LVT cells only, at 875 MHz, as eight hardened
`irc_slice` partitions under `irc_top`, with three SRAM macros in each slice.

<img src="runs/img/spares-top.png" alt="routed top of release 1.6 with its spare clusters marked" width="480">

The routed top of release 1.6 (496.4 x 252.5 um): the eight slices in two
rows, the spine between them, the west strip with the configuration
registers and the AHB slave, and the east strip, with the top's 24 spare
clusters marked (runs/img/spares-slice.png draws the slice).

## Release 1.6

Release 1.6 is the block's base-layer revision D, a full new mask set. It has
release 1.5's RTL, registers and ID (0x49524303) and release 1.5's slice
layout, and its top is laid out again with a new clock tree.
runs/21-release-1.6.rst records the release.

- The slices' clock pins take a trunk of their own on the spine, built ahead
  of the tree builder, so that the top's registers no longer wait for the
  latest slice column. The tree builder's limit leaves room for balancing,
  and its sink clusters are at most 40 um wide. The top's `core_clk`
  register skew is 40.6 ps at SS and 55.5 ps at FF and its mean insertion
  458.5 ps at SS, against release 1.5's 69.3, 74.7 and 492.7 ps.
- `make check-clocks` holds the top's `core_clk` registers to release 1.3's
  figures, 53.8 ps, 57.6 ps and 484.5 ps, and fails on release 1.5's top.
- The fabric clock's delay chain is measured on legalized buffers: its
  registers stand at 467.2 ps at SS against the core registers' 458.5 ps
  (release 1.5: 608.5 against 492.7 ps).
- The top's last stage holds the buffers that split slow nets in place while
  its repairs run, which had moved one to the end of its net and left a slew
  of 410 ps.
- The interface and the integration notes state what a fabric reset does to a
  transfer when the master and the block take its fall at different edges.

Release 1.6 is built from commit `6835ab9`; the commits after it add records
and documents only. Its figures come from one `make signoff
SIGNOFF_FLAGS=--record` of that commit in a fresh clone with an empty HOME
and an empty build folder: the slice and the top give SIGNOFF PASS (slice run
50, top sign-off run 37), and `make checks`, `make check-faults` and `make
handoff` pass on the same build. The release bars (`signoff run --release`)
pass on both levels (slice run 51, top sign-off run 38). The memories have a
typical-only timing view, so every memory timing figure is an estimate.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS 0.63 V 100 C, 5% OCV, 35 ps uncertainty | 1,143 ps | slice: setup +33.6 ps, hold +7.0 ps; top: setup +85.9 ps, hold +10.4 ps (release 1.5: top +33.1, +14.6 ps) | slice run 50, top sign-off run 37 |
| floor step | follows a lasting low background | `rising_floor`: 3,476 passed, 108 nulled, 320 erased of 3,904 (the old step: 657, 1,063, 2,184; the old RTL fails it) | bench, top sign-off run 37 |
| fabric reset at any time | a cut write once with its own data or not at all, for a fall that the master and the block take at one edge | 56 trials pass (release 1.4's slave fails 14) | make check-fabric-split, release build |
| bench, coverage | every scenario | 12 runs of 16 scenarios, all pass; lines 99.8%, branches 98.5% (the slave's abandon branch is reached only by the fabric split check) | top sign-off run 37 |
| mutants | 85% of 30, 70% of 20 in control | top 29 of 30 and 20 of 20; slice 27 of 30 and 18 of 20; all 161 stuck and inverted bits of the counter caught by its proof | top sign-off run 37, slice run 50 |
| flat timing of the routed levels, both modes, SS and FF | no miss | setup +28.2 ps at SS, hold +8.1 ps at FF (release 1.5: +12.9, +5.0 ps) | make check-flat-timing, release build |
| timing models against the layouts, every port, SS and FF | no arc over 1 ps optimistic or 2% pessimistic | worst optimism 0.59 ps (slice SS), 0.54 ps (slice FF), 0.49 ps (top SS), 0.54 ps (top FF) | make check-models, release build |
| scan chains | balanced, bound set from the new lengths | 16 chains of 3,519 to 3,524 flops shift exactly; bound 3,524, 35.2 us a load at 100 MHz | make check-scan, release build |
| spare cells | clusters of 16 cells, every cell within 30 um, every top region with a cluster | slice 17 clusters, 272 cells; top 24 clusters, 384 cells; block 2,560, all free | make check-spares, release build |
| event path, three segments | a plain buffered wire each | worst segment (tap A to the counters) +367.6 ps at SS on the sign-off's parasitics | make check-event-paths, release build |
| clock skew and insertion, core_clk | no worse than release 1.1 | top: skew 40.6 ps at SS and 55.5 ps at FF, mean insertion 458.5 ps at SS, within release 1.3's 53.8, 57.6 and 484.5 ps that the check holds (release 1.5: 69.3, 74.7, 492.7 ps), over release 1.1's 37.3, 39.5 and 425.4 ps and open in signoff/pending; slice 14.6, 286.0 ps | make check-clocks, release build |
| utilization of the slice | 54% at the floorplan | 55.04% at the scan placement, before the spare cells; 57.47% at the end of placement, spares 0.44% apart | slice scan stage, make check-utilization, release build |
| static IR drop per rail | slice 1.0%, top 1.5% | slice 0.13% (VDD), 0.15% (VSS); top 1.03%, 0.85% | slice run 50, top sign-off run 37 |
| sustained rate, latency | 4 cycles a bin, 128 cycles for every bin | 4.000 cycles a bin, 128 cycles | bench |
| slew, load and fanout limits | 0.32 ns at every pin | met at both levels, every mode and corner | slice run 50, top sign-off run 37 |
| no SLVT instance, RVT at least 30% of the placed cells | each level | no SLVT; RVT 71.4% (slice), 86.6% (top) of the placed cells | make check-vt, release build |
| sign-off | SIGNOFF PASS at every level | slice and top: SIGNOFF PASS, also under the release bars (slice run 51, top sign-off run 38) | slice run 50, top sign-off run 37 |

### Release 1.5

Release 1.5 is the block's base-layer revision C, a full new mask set. Its
sources hold release 1.4's erase alarm (STATUS and IRQ_ENABLE bit 3) and two
repairs, and it reads ID 0x49524303. Pins, outline, floorplan, clocks,
budgets and registers are release 1.4's. runs/20-release-1.5.rst records the
release.

- The floor step rounds a rise up, so that the floor of a slot seeded by a
  quiet bin follows a low background instead of holding the slot flagged,
  with its bins erased, for as long as the background lasts. The
  specification, the model and the power tracker give the same formula, and
  the scenario `rising_floor` covers it.
- The AHB slave follows the synchronized fabric reset. At the reset's first
  edge it abandons its data phase unless the address phase ended at the edge
  before, and it holds the write data from the data phase's first cycle. A
  write cut by a fabric reset of any length, asserted at any time, whose fall
  the master and the block take at the same edge, is performed once with its
  own data or not at all, and no access from before the reset is offered
  again. `make check-fabric-split` forces the one-edge
  split between the pin's flops and the synchronizer that a one-pin
  simulation cannot make, in 56 trials that release 1.4's slave fails 14 of.
- Both levels are laid out again. The slice's global routing repairs twice,
  and the top's last stage takes back hold buffers that cost setup where hold
  no longer needs them, and moves the buffers of the fabric reset pin back
  beside the pin.
- Release 1.4's metal-only ECO is no longer built. Its patches (eco/), spare
  mapping (eco/spares.tsv), ECO stage (flow/top/eco_spares.tcl), sign-off
  configuration (signoff/irc_top_eco.toml) and mask list
  (scripts/mask_diff.py) stay in the tree, and they run at commit `aa740dc`,
  where `make signoff` builds release 1.4.

Release 1.5 was built from commit `e2afb9f` (runs/20-release-1.5.rst), with
SIGNOFF PASS on both levels (slice run 48, top sign-off run 33), also under
the release bars. Its top had a `core_clk` register skew of 69.3 ps at SS and
74.7 ps at FF and a mean insertion of 492.7 ps at SS.

### Release 1.4

Release 1.4 was the first metal revision (B1) of the release 1.3 base
layers, with the erase alarm made on 26 spare cells of the routed top and
masks V1 to M5 made again. It was built from commit `ec9509e`
(runs/19-release-1.4.rst). Its ECO top ended SIGNOFF OPEN on the sign-off's
frozen check, which counts each VIA12 on a cell pin of a changed net as a
change of M1. That check was run again on a rebuild of `aa740dc` with sign-off
1.6d and reads the same 45 items, so the item stays a tool fault of release
1.4; release 1.5, a full mask set, has no frozen check.

### Release 1.3

Release 1.3 (tag `release-1.3`, commit `78784ae`, runs/18-release-1.3.rst)
folded release 1.2's activity counters into the sources and laid both levels
out again with 2,560 spare cells: 17 clusters of 16 in each slice and 24 at
the top, every standard cell within 30 um of one, the spare flops on their
domain's clock ahead of every clock gate and in the scan chains. The slice
and the top gave SIGNOFF PASS (slice sign-off run 41, top sign-off run 25),
also under the release bars. Release 1.2 stays buildable from its tag
`release-1.2`.

## Status

Mended in release 1.6: the top's clock skew and insertion, which release 1.5
had made worse than the figures listed for them, and the fabric clock's delay
chain, which overshot the core registers by 116 ps; the README's table gives
the slice's utilization again; the documents state the condition under which
a fabric reset cuts a transfer for both sides. Release 1.5 mended the floor
step that never followed a low background, the fabric reset fall taken at
different edges by the slave and the synchronizer, and the documents' gaps on
error wait states, write timing, the clock-ratio limits, late and early bins,
the count and clear edges, σ² in the multiplies, stopping a clock, accesses
during the fabric guard, short carrier-symbols and the read's sampling edge.
Open, each in signoff/pending:

- Clock skew and insertion at the top: 40.6 ps of register skew at SS and
  55.5 ps at FF, mean insertion 458.5 ps at SS, within release 1.3's 53.8,
  57.6 and 484.5 ps, which `make check-clocks` holds, but over release 1.1's
  37.3 ps, 39.5 ps and 425.4 ps. The sign-off's clock checks pass.

Noticed and left as it is: the main sources' mutants run in the sign-off of
`make signoff` and not in `make test`, which stays inside CI's 20 minutes
without them; the exact cycle of a clear and an erased count landing
together is reached by the model but not by the RTL bench; the tree
builder's results move by tens of ps with small changes of its options, and
the options taken are those of the one layout that met every bound (runs/21-release-1.6.rst);
the top's skew at FF, 55.5 ps, is 2.1 ps inside its bound. What a fabric
reset does to a transfer when the master and the block take its fall at
different edges is stated in the Jizera-IRC interface, section Reset, and the
integration notes, section Resets.

What earlier releases left short and release 1.6 still does:

- The block holds 2,560 spare cells against the plan's estimate of about
  2,430, since each slice needs 17 points of its 25 um grid to reach every
  cell within 30 um.
- One mutant of the slice's engine survives the top's draw
  (`irc_engine_sums.sv:41`), as in release 1.1 (below).

What release 1.1 left short stands as before:

- Region joining. The top's last stage, the ECO on the routed database, lets
  its new and moved cells join their region. Top runs 26 to 31 put the
  joining into placement, the clock tree and global routing: joining every
  ungrouped cell cost 41 ps of setup (top sign-off run 13), and joining only
  each stage's new cells, together with a branch of its own for the fabric
  reset's synchronizer, left detailed routing with shorts in three runs,
  whose cause was not found. The release keeps the joining in the last stage
  only. The spares join their region when they are created.
- The router and the flat timing read the feed-through 60 ps short at SS and
  about 30 ps short for hold at FF, so hold repair keeps a 35 ps buffer on the
  paths that the fabric reset shares with its synchronizer. The sign-off's
  setup slack on them is +73.0 ps.
- The models are checked at seven transitions up to 100 ps. Between them and
  beyond, the tables interpolate over measured points.
- Mutants. The sign-off's mutant runs leave five mutants of the slice alive
  (`irc_delay_queue.sv:102`, `irc_engine_f1.sv:309`, `irc_engine_pkg.sv:69`,
  `irc_slice.sv:179`, `irc_engine_s.sv:234`) and one of the top
  (`irc_engine_sums.sv:41`), while 90% of the slice's and 97% of the top's
  drawn mutants are caught, above the limits. None of the six changed an
  output of the block in the bench runs or in long random runs of the slice,
  which is tested, not proved. Assertions of the design's intent, which every
  bench run evaluates, catch the first, second and fourth in the bench's own
  runs (shown by hand on mutated copies), but the sign-off builds its mutants
  without assertions and still counts them. F2's upper clamp
  (`irc_engine_pkg.sv:69`) cannot be reached: the Jizera-IRC specification,
  section Reachable range of the reciprocal, derives the range, and an
  assertion checks every reciprocal against it. The S activity term and the
  partial-sum bit change no signal value in any bench run, and no check is
  written for them.
- Equivalence. The slice's equivalence check leaves free the reads past the
  ends of the schedule tables in F1, F2 and S, whose netlist may give any
  value there. Assertions show in every bench run that each index stays
  inside its table, so no reachable state reads past an end. The delay queue
  has no such read.

## Hand-off views

`make handoff` builds, into build/handoff, the GDS, LEF abstract, Liberty at
SS, TT and FF, netlists with and without physical-only cells, SPEF at each
corner, the SDC of each mode as the sign-off reads it, the routed database and
the spare map of the slice and of the top, with a manifest of each file's
target, script, checksum and commit. The manifest fails where a view was written from a work
tree with changes. A release is therefore written in this order: `make
signoff SIGNOFF_FLAGS=--record`, which writes every layout and view before
its first run; a commit of runs/signoff.csv; `signoff run --release` at each
level with its own `--out`; `make checks`, `make check-faults` and `make
handoff`. The Jizera-IRC integration notes describe the pins,
supplies, clocks, resets, scan and routing rules for the chip.

## Using the repository

The tools that the project needs are the machine's synthesis, place-and-route,
simulation and equivalence tools (tools/README.rst names them, their versions
and which one runs each step), the OpenROAD, Yosys, Verilator and KLayout
installations, the ASAP7 kit and the sign-off command `signoff`.

| command | what it does |
|---|---|
| `make test` | the landing checks: lock, design, bench (every scenario, `rising_floor` among them) and coverage of the top; the fabric split check; the counter proof with its mutants, the slice through placement, its equivalence with the RTL, the early sign-off of both levels (the top's synthesis lays out the slice for its timing views first), the floorplan check |
| `make kit` | builds the RVT and LVT library set under build/kit |
| `make synth-slice`, `make place-slice`, `make layout-slice`, `make views-slice` | the slice from RTL to GDS and its views for the top |
| `make synth-top`, `make place-top`, `make layout-top` | the top, from the slice's views to GDS |
| `make power-sources` | writes the top's feed points for the drop analysis into signoff/irc_top.power.toml from the routed top |
| `make spare-images`, `make spine-usage` | draw both routed levels with the spare clusters marked into runs/img, and give the routed track usage of the top's spine |
| `make signoff` | every level from a clean checkout to GDS and its views, then the sign-off of the slice and of the top, and the project's own checks; `SIGNOFF_FLAGS=--record` writes the figures to runs/signoff.csv |
| `make checks` | the project's own checks on both routed levels: scan shift with the chain bound, reset X check and fabric split check of the RTL, flat timing, clock and outline report at SS and FF with the top's skew and insertion bounds, Vt mix, utilization, the timing models against the layouts, the counter proof with its mutants, the event paths after placement, routing and sign-off, and the spare cells |
| `make check-untouched` | for a functional ECO on the routed top (the `CHECK_ECO_*` variables name its layout): the endpoint slack of the paths that it does not touch, against the layout it started from; not part of `make checks` |
| `make level-paths` | the flat timing's 20 worst setup and hold paths, each timed at its own level |
| `make check-faults` | each own check on its bad inputs in tests/faults, which it must fail |
| `make handoff` | the hand-off views of the slice and the top, the spare maps among them, and their manifest |
| `python3 model/gen_cases.py` | writes the scenario vectors in tests/cases from the reference model |

Layout stages run with `THREADS=8`, which is part of their input hashes, so
that a build repeats exactly. CI runs `.ci/run`, which installs the system
packages it uses and then runs `make test`.

| folder | contents |
|---|---|
| rtl/ | the RTL, one module per file |
| tb/ | the top-level testbench and the simulation models of the memories and the clock gate |
| model/ | the bit-exact reference model, the vector generator and the engine schedule check |
| tests/ | scenario vectors (cases/), benches of the own checks (checks/) and their bad inputs (faults/) |
| eco/ | release 1.4's patches and spare mapping, which run at commit `aa740dc` |
| constraints/ | SDC files of each level and mode |
| flow/ | floorplan, power grid, scan with the spare cells and their plan, placement, clock tree, routing, finishing, ECO and hand-off stages, and release 1.4's metal-only ECO stage (not built) |
| scripts/ | the kit set-up, the project's own checks, the general ECO steps (patched copy, netlist difference, untouched paths), the layout pictures, the model and spine comparisons, the slew and cell counts and the hand-off manifest |
| signoff/ | sign-off configurations, the locked limits and the list of open items |
| doc/ | specification, interface, floorplan and clocking, integration notes, design review |
| runs/ | the table of runs, a record of each run that decided something, and run data |
| tools/ | everything that names the four tools |
