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

<img src="runs/img/eco-erase-alarm.png" alt="routed top with the spares and wires of the erase alarm ECO marked" width="480">

The routed top of release 1.4 (496.4 x 252.5 um): the eight slices in two
rows, the spine between them, the west strip with the configuration
registers and the AHB slave, and the east strip. The 26 spares that the
erase alarm uses, in three clusters of the west strip, and the 47 nets that
it routed again are marked (runs/img/eco-erase-alarm-west.png draws the
strip; runs/img/spares-top.png marks every spare cluster of release 1.3).

## Release 1.4

Release 1.4 is the first metal revision (B1) of the release 1.3 base layers.
It adds the erase alarm: STATUS bit 3, set by every bin that leaves with
status 2 in the cycle in which ERASED_COUNT counts it, with its enable in
IRQ_ENABLE bit 3, and the ID 0x49524302. Pins, clocks, budgets and every
other register are release 1.3's. runs/19-release-1.4.rst records the
release.

- Function. The change is a set of patches in eco/ to a copy of the sources
  (`make eco-copy`, into build/eco/copy), whose test cases the patched model
  writes and whose design file names the patched RTL. The main sources stay
  release 1.3's, since they build the base layers, and release 1.3 builds
  from them and from its tag `release-1.3`. The interface, the
  specification and the integration notes say which release has which
  function.
- Layout. A metal-only ECO on the routed release 1.3 top
  (`flow/top/eco_spares.tcl`, `make layout-eco`), driven by the committed
  spare mapping eco/spares.tsv alone: 26 spares (2 flops and 24 gates) in
  clusters c02 to c04 are rewired, 47 nets whose pins change (24 new) are
  routed again whole on M2 to M5, and every other net keeps its wires. No
  cell is added, removed, moved or resized, and the mask list
  (`make check-masks`) changes V1 to M5 alone.
- Sign-off. signoff/irc_top_eco.toml signs off the ECO's top against the
  patched copy's synthesis and RTL, with `[frozen]` holding release 1.3's
  base layers, pins, pin order, outline, M1 and every layer from V5 up.

Release 1.4 is built from commit `ec9509e` (runs/19-release-1.4.rst); the
commits after it mend the spare check's lookup of escaped names (`800d63c`,
with which `make checks` was run again on the same build) and add records and
documents. Its figures come from one `make signoff SIGNOFF_FLAGS=--record` of
that commit in a fresh clone with an empty HOME and build folder: the slice
and the release 1.3 top give SIGNOFF PASS (slice sign-off run 43, top
sign-off run 27, their routed DEFs equal to release 1.3's by sha256), and the
ECO's top SIGNOFF OPEN (alarm ECO sign-off run 7), with the frozen check's
M1 item open as a tool fault (section Status). `make checks`, `make
check-faults` and `make handoff` (37 views, clean manifest at `182cefe`)
pass on the same build. The release bars were not run. There is no tag
release-1.4, since the ECO's top is not signed off.

| target | release 1.3 | release 1.4 | run |
|---|---|---|---|
| cells added, removed, moved, resized | | 0, 0, 0, 0 | alarm ECO sign-off run 7 (goals, frozen base_layers) |
| nets with changed pins | | 47 (24 new, 23 with other pins), each named in the record; every other net's wires unchanged | make eco-nets, alarm ECO run 18 |
| masks changed | | V1 to M5 (8 of 43 GDS layers); M1 and V5 up identical | make check-masks |
| top setup at SS, hold at FF, both modes | +78.1 ps, +9.3 ps | +78.1 ps, +9.3 ps; new paths +57.0 ps setup, +35.1 ps hold on the router's extraction | top sign-off run 27, alarm ECO sign-off run 7 |
| untouched endpoints | | each report's worst slack kept; 870 over 0.5 ps at SS (up to 5.8 ps), 12 at FF (up to 1.1 ps); open | make check-untouched |
| clock skew and mean insertion, core_clk | 53.8 ps, 484.5 ps (SS); 57.6 ps, 287.6 ps (FF) | the same | make check-clocks |
| flat timing, model check, scan shift | +9.7 ps setup, +8.2 ps hold; 0.45 / 0.52 ps; 16 chains | +9.7 ps, +8.2 ps; 0.45 / 0.53 ps; 16 chains in the same order | make checks |
| spares | 384 free at the top | 26 used, 358 free, all still tied and open | make check-spares |
| bench, coverage, mutants of the copy | | 12 runs pass; lines 100%, branches 98.7%; 27 of 30 and 19 of 20 | alarm ECO sign-off run 7 |
| equivalence with the patched copy, RTL | | pass | alarm ECO sign-off run 7 |

### Release 1.3

Release 1.3 is the block's revision B base layers. Release 1.2's activity
counters, NULLED_COUNT (0x038) and ERASED_COUNT (0x03C), are folded into the
RTL, model, testbench and test cases, and both levels are laid out again from
these sources with spare cells, so that the next fix can be made in metal and
via layers alone. The function, pins, outline, floorplan and locked limits do
not change. runs/18-release-1.3.rst records the release.

- Spares. Each slice holds 17 clusters of 16 cells (inverters, buffers, NAND2,
  NOR2, AOI22, OAI22, XOR2, AO22, two scan flops and a tie-high and a tie-low
  cell), the top 24 with stronger cells, 2,560 spare cells in the block. Every
  standard cell stands within 30 um of a cluster, the farthest 20.8 um away in
  the slice and 23.7 um at the top. The spare flops are on their domain's
  clock ahead of every clock gate and stitched into the scan chains, so the
  16 top chains hold 3,517 to 3,522 flops. `make check-spares` checks both
  levels, and the integration notes (section Spare cells) say how a
  metal-only fix uses them.
- The event registers stand in their taps' regions and the event decode in
  the output region, which release 1.2's ECO could not do. The general ECO
  steps stay as scripts: `make eco-copy` for the patched copy and its design
  file, scripts/eco_netlist.py for the netlist difference, and
  `make check-untouched` for the paths that a change does not touch.
- Release 1.2 stays buildable from its tag: `git checkout release-1.2` and
  `make signoff`, which builds release 1.1's slice and top, the ECO on that
  top, and signs off all three, as runs/16-release-1.2.rst records. It was
  not built again for release 1.3.

Release 1.3 is built from commit `78784ae` (tag `release-1.3`); the commits
after it add records and documents only. Its figures come from one `make
signoff SIGNOFF_FLAGS=--record` of that commit in a fresh clone with an empty
HOME and an empty build folder (runs/18-release-1.3.rst). The slice and the
top give SIGNOFF PASS (slice sign-off run 41, top sign-off run 25), and the
project's checks pass on the same layouts. The release bars were run on both
levels (slice sign-off run 42, top sign-off run 26). A first build, from
`f86a59c` (tag `release-1.3-first-build`), also passed, but its top ECO stage
put hold cells on the fabric reset's feed-throughs that the sign-off does not
need; the stage was mended and the block built again. The memories have a
typical-only timing view, so every memory timing figure is an estimate.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS 0.63 V 100 C, 5% OCV, 35 ps uncertainty | 1,143 ps | slice: setup +46.5 ps, hold +7.6 ps; top: setup +78.1 ps, hold +9.3 ps (release 1.1: slice +27.2, +7.2 ps; top +50.6, +6.6 ps; release 1.2's top +41.6, +0.1 ps) | slice sign-off run 41, top sign-off run 25 |
| spare cells | clusters of 16 cells, about 25 um apart, every cell within 30 um, every top region with a cluster | slice 17 clusters, 272 cells (8 clusters LVT); top 24 clusters, 384 cells; block 2,560; farthest cell 20.8 um (slice), 23.7 um (top); every region holds a cluster; every spare present after every stage | make check-spares, release build |
| spare flops | on their domain's tree ahead of every clock gate, in a chain | 34 a slice and 48 at the top, all on the root's tree and in the chains | make check-spares, make check-clocks |
| scan chains | balanced, bound set from the new lengths | 16 chains of 3,517 to 3,522 flops shift exactly; bound 3,522, 35.2 us a load at 100 MHz | make check-scan, release build |
| event path, three segments | a plain buffered wire each, no stage added | worst segment (tap A to the counters) +388.8 ps at SS on the sign-off's parasitics, +378.5 ps routed, +525.3 ps after placement (release 1.2: +317.8, +302.5, +198.5 ps at global route) | make check-event-paths, release build |
| bench, counters against the model | every run reads both counters | 12 runs of 13 scenarios, all pass; lines 100%, branches 98.7% | top sign-off run 25 |
| mutants | 85% of 30, 70% of 20 in control | top 29 of 30 and 20 of 20, every module drawn including the three new ones; slice 27 of 30 and 18 of 20; all 161 stuck and inverted bits of the counter caught by its proof | top sign-off run 25, slice sign-off run 41, make check-counter |
| flat timing of the routed levels, both modes, SS and FF | no miss | setup +9.7 ps at SS (release 1.1: +12.1 ps; open in signoff/pending), hold +8.2 ps at FF | make check-flat-timing, release build |
| timing models against the layouts, every port, SS and FF | no arc over 1 ps optimistic or 2% pessimistic | worst optimism 0.49 ps (slice SS), 0.44 ps (slice FF), 0.45 ps (top SS), 0.52 ps (top FF) | make check-models, release build |
| sustained rate | at most 4 cycles a bin | 4.000 cycles a bin | bench, workload |
| latency, input register to output register | 128 cycles, the same for every bin | 128 cycles for every bin | bench, all runs |
| slew, load and fanout limits | 0.32 ns at every pin | met at both levels, every mode and corner | slice sign-off run 41, top sign-off run 25 |
| clock slew at TT | at most 60 ps | slice 31.5 ps, top 35.8 ps | slice sign-off run 41, top sign-off run 25 |
| no SLVT instance, RVT at least 30% of the placed cells | each level | no SLVT; RVT 74.5% (slice), 85.6% (top) | make check-vt, release build |
| clock skew and insertion, core_clk | no worse than release 1.1 | SS: slice 15.3 ps, 266.6 ps mean; top 53.8 ps, 484.5 ps mean (release 1.1: 37.3 ps, 425.4 ps). FF: top 57.6 ps, 287.6 ps mean (39.5 ps, 255.1 ps); open in signoff/pending | make check-clocks, release build |
| static IR drop per rail | slice 1.0%, top 1.5% | slice 0.16%, top 0.98% on the worse rail | slice sign-off run 41, top sign-off run 25 |
| utilization of the slice | 54% at the floorplan | 54.64% functional at the scan placement, 57.03% at the end of placement, spares 0.44% apart | make check-utilization, release build |
| sign-off | SIGNOFF PASS at every level | slice and top: SIGNOFF PASS, also under the release bars | slice sign-off runs 41 and 42, top sign-off runs 25 and 26 |

## Status

Release 1.4's function, ECO and sign-off configuration are done, and its
figures come from commit `ec9509e` (runs/19-release-1.4.rst). The ECO's top is SIGNOFF OPEN, not PASS. Open, each
in signoff/pending:

- The sign-off's frozen check, item M1 (a `tool:` row). The check counts
  each VIA12 of a changed net as a change of M1, by the via's bottom layer,
  and reads 45 of them on the ECO's top, every one on a cell's M1 pin. No M1
  wire changed, and the mask list from the GDS XOR (`make check-masks`),
  which stands in for the item, finds M1 identical. Every new connection to
  a cell pin of the kit needs a VIA12 on that pin, so the item can't be kept
  by any wiring ECO. The ECO's top therefore ends SIGNOFF OPEN, not PASS,
  and its release bars, which allow nothing open, were not run.
- The untouched endpoints. Each report's worst slack is release 1.3's, but
  870 of 9,915 untouched endpoints lose over 0.5 ps at SS (up to 5.8 ps) and
  12 of 9,909 at FF (up to 1.1 ps), by the new wires' coupling into about 220
  held nets, 22 of them gated clock leaves of the configuration registers.
  Three attempts are recorded (alarm ECO runs 11 to 17).

Noticed and left as it is: the main sources' mutants run in the sign-off of
`make signoff` and no longer in `make test`, which runs the patched copy's,
since both took over CI's 20 minutes; the exact cycle of a clear and an erased
count landing together is reached by the model but not by the RTL bench.

What release 1.3 leaves short of its targets, each with its reason:

- Clock skew and insertion at the top. The top's register skew is 53.8 ps
  at SS and 57.6 ps at FF and its mean insertion 484.5 ps at SS, against
  release 1.1's 37.3 ps, 39.5 ps and 425.4 ps (make check-clocks). The tree
  builder, which weighs the data paths, puts the whole tree about 42 ps
  later than a tree built without them; the 48 spare flops on the tree cost
  about 29 ps more; and the routed branches to the spine arrive late. Five
  attempts were made (top runs 34 to 45): sizing the mended leaves' parents,
  a tighter skew bound, the strongest buffer on late branches, a tree built
  without the data paths (near release 1.1's insertion, but 2.4 times the
  hold cells and a setup miss, so not taken), and the router's tree evener on
  the routed tree (no change). The sign-off's clock checks pass, and
  signoff/pending lists the figure.
- The timing model moved with the insertion delay: against release 1.1, the
  top's clock-to-output arcs are a median 55 ps later and its setup and hold
  arcs 29 ps smaller and 40 ps larger at SS (40 ps transition, 5 fF), and
  against release 1.2 the AHB decode's setup arcs (`ahb_haddr[3]`) are up to
  81 ps smaller and the event tap's output arcs (`bin_out_status[0]`) up to
  33 ps earlier (scripts/model_compare.py). Use release 1.3's models.
- Flat timing reads the feed-throughs from `hresetn` to the three forced
  outputs at +9.7 ps (release 1.1: +12.1 ps; the first build +3.4 ps). The
  flow's part of the cause, hold cells that the top's ECO stage put on these
  paths because the router reads their hold about 35 ps short of the
  sign-off, is mended. The 2.4 ps left is the larger insertion's share of the
  flat timing's reading, which takes a tenth of the fabric clock's insertion
  as pessimism; signoff/pending lists it. The sign-off reads these paths at
  +78.1 ps.
- The block holds 2,560 spare cells against the plan's estimate of about
  2,430, since each slice needs 17 points of its 25 um grid to reach every
  cell within 30 um.
- One mutant of the slice's engine survives the top's draw
  (`irc_engine_sums.sv:41`), as in release 1.1 (below).
- Release 1.2's open row on the paths that its ECO did not touch left main
  with the ECO; its record stands in runs/17-untouched-paths.rst.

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
the spare map of the slice and of the top, the top's views being those of
release 1.4's ECO top and its spare map marking each spare's use, and the mask
list of that top against release 1.3's, with a manifest of each file's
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
| `make test` | the landing checks: lock, design, bench (with the activity counters) and coverage of the top; the same and the mutants on release 1.4's patched copy (signoff/irc_top_eco.toml, mutants drawn from irc_cfg_regs and the top's own logic); the counter proof with its mutants, the slice through placement, its equivalence with the RTL, the early sign-off of both levels (the top's synthesis lays out the slice for its timing views first), the floorplan check |
| `make kit` | builds the RVT and LVT library set under build/kit |
| `make synth-slice`, `make place-slice`, `make layout-slice`, `make views-slice` | the slice from RTL to GDS and its views for the top |
| `make synth-top`, `make place-top`, `make layout-top` | the top, from the slice's views to GDS |
| `make synth-eco`, `make layout-eco` | the patched copy's synthesis, the equivalence reference, and the metal-only ECO on the routed release 1.3 top with its GDS, into build/irc_top_eco |
| `make eco-nets`, `make eco-image` | the nets whose pins the ECO changed, counted from the two DEFs, and the pictures of the ECO's spares and wires in runs/img |
| `make power-sources` | writes the top's feed points for the drop analysis into signoff/irc_top.power.toml from the routed top |
| `make eco-copy` | a copy of the sources in build/eco/copy with the patches of a functional change applied (by default those in eco/, release 1.4's erase alarm; `ECO_PATCHES=...` names others), its test cases written by the patched model, and its design file; made again when a patch or a copied source changes |
| `make spare-images`, `make spine-usage` | draw both routed levels with the spare clusters marked into runs/img, and give the routed track usage of the top's spine |
| `make signoff` | every level from a clean checkout to GDS, the ECO's top, then the sign-off of the slice, of the release 1.3 top and of the ECO's top (the two tops side by side), and the project's own checks on the ECO's top; `SIGNOFF_FLAGS=--record` writes the figures to runs/signoff.csv |
| `make checks` | the project's own checks on both routed levels: scan shift with the chain bound, reset X check of the RTL, flat timing, clock and outline report at SS and FF, Vt mix, utilization, the timing models against the layouts, the counter proof with its mutants, the event paths after placement, routing and sign-off, and the spare cells |
| `make check-untouched` | for a functional ECO on the routed top (the `CHECK_ECO_*` variables name its layout): the endpoint slack of the paths that it does not touch, against the layout it started from |
| `make check-masks` | for a metal-only ECO of the routed top (`MASK_NEW_GDS` names its GDS): the mask list of a layer-by-layer XOR against the release's GDS, in build/checks/masks/mask_list.tsv; it fails where a layer outside V1 to M5 differs |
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
| constraints/ | SDC files of each level and mode |
| flow/ | floorplan, power grid, scan with the spare cells and their plan, placement, clock tree, routing, finishing, ECO and hand-off stages |
| scripts/ | the kit set-up, the project's own checks, the general ECO steps (patched copy, netlist difference, untouched paths), the layout pictures, the model and spine comparisons, the slew and cell counts and the hand-off manifest |
| signoff/ | sign-off configurations, the locked limits and the list of open items |
| doc/ | specification, interface, floorplan and clocking, integration notes, design review |
| runs/ | the table of runs, a record of each run that decided something, and run data |
| tools/ | everything that names the four tools |
