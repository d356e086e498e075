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

<img src="runs/img/top-route.png" alt="routed top" width="480">

The routed top of release 1.1, the same layout as release 1.0 (496.4 x
252.5 um), drawn with its M6 and M7 straps: the eight slices in two rows with
the north row mirrored, the spine between them with the regions of the two
taps and the core reset, the west strip with the AHB slave's region at its
north end, and the east strip.

## Release 1.1

Release 1.1 was built from commit `fa23399`, and the commits after it add
only its records and documents (tag `release-1.1`). Its figures come from one
`make signoff` of that commit in a fresh clone with an empty build folder
(runs/14-release-1.1.rst): both levels give SIGNOFF PASS, recorded with `--record` (slice sign-off run 29, top sign-off run 14), and the sign-off's release bars pass at both levels (slice sign-off run 30, top sign-off run 15). The project's own checks pass on the same layouts, the model check among them, and each fails on its bad input. Nothing is open in signoff/pending. Both levels' layouts are
byte-identical to release 1.0's. What changed is the top's timing model,
which now bounds the layout at every port, the project's checks, and the
order in which a release is written (below). The memories have a
typical-only timing view, so every memory timing figure is an estimate.
Release 1.0 stays buildable from its tag.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS 0.63 V 100 C, 5% OCV, 35 ps uncertainty | 1,143 ps | slice: setup +27.2 ps, hold +7.2 ps; top: setup +50.6 ps, hold +6.6 ps | slice sign-off run 29, top sign-off run 14 |
| flat timing of the routed levels, both modes, SS and FF | no miss | setup +12.1 ps at SS, hold +8.1 ps at FF | make check-flat-timing, release build |
| timing models against the layouts, every port, SS and FF | no arc over 1 ps optimistic or 2% pessimistic | worst optimism 0.68 ps (slice SS), 0.65 ps (slice FF), 0.47 ps (top SS), 0.50 ps (top FF), none pessimistic beyond the bound | make check-models, release build |
| fabric clock | 2,500 ps | met in every mode and corner at the top | top sign-off run 14 |
| sustained rate | at most 4 cycles a bin | 4.000 cycles a bin | bench, workload |
| latency, input register to output register | 128 cycles, the same for every bin | 128 cycles for every bin | bench, all twelve runs |
| slew, load and fanout limits | 0.32 ns at every pin | met at both levels, every mode and corner | slice sign-off run 29, top sign-off run 14 |
| clock slew at TT | at most 60 ps | slice 27.0 ps, top 42.2 ps | slice sign-off run 29, top sign-off run 14 |
| placed cells at five multipliers | slice planned at 31,894 at the end of placement | slice 31,894, top 18,136, block 273,288 at the end of placement; 33,453, 20,139 and 287,763 after routing and the ECO | slice run 28, top run 32 |
| slice utilization | starts at 54% by the floorplan's count | 54.64% by the floorplan's count, 57.27% at the end of placement | slice run 28 |
| no SLVT instance, RVT at least 30% of the placed cells | each level | no SLVT; RVT 75.3% (slice), 82.2% (top) | make check-vt, release build |
| outline, frozen with the RTL | slice 107.568 x 114.480 um, top 496.368 x 252.450 um | both as frozen; channels 9.936 um | slice sign-off run 29, top sign-off run 14 |
| clock skew and insertion | | SS: slice 14.7 ps, 270 ps mean; top 37.3 ps, 425 ps mean (core_clk). FF: slice 11.6 ps, 157 ps mean; top 39.5 ps, 255 ps mean | make check-clocks, release build |
| static IR drop per rail | slice 1.0%, top 1.5% | slice 0.17%, top 1.00% on the worse rail, fed at points 40 um apart | slice sign-off run 29, top sign-off run 14 |
| scan | 8 chains a slice, 16 at the top | 16 chains of 3,494 to 3,498 flops shift exactly, through the slices | make check-scan, release build |
| sign-off | SIGNOFF PASS at both levels | slice: SIGNOFF PASS, 27 checks (28 with the release bars); top: SIGNOFF PASS, 28 checks (29 with the release bars) | slice sign-off runs 29 and 30, top sign-off runs 14 and 15 |

## Status

Both levels are closed and signed off. The RTL is frozen
(runs/09-rtl-freeze.rst); its changes since the freeze add assertions only.

Release 1.1 mends what release 1.0 left in its timing model
(runs/13-models-and-levels.rst). The models follow a standard cell's
convention: delay arcs without on-chip variation, to which the chip's derates
apply, and setup and hold arcs with the block's own variation in them. On
that convention the top's model was short on three counts, each now mended in
the view writer: the core reset's arc, which the constraints bound by a max
delay without clock latency, the input nets' wire delay, which the writer
took at one transition, and the interpolation between its index points. The
setup and hold tables of the top's model are measured on the layout. The
slice's model as the writer gives it already passes the check and is kept,
so the top builds as before. `make check-models` times every port of both
levels on the layout and by the model at SS and FF and passes at both levels.

The flat timing's 20 worst setup and 20 worst hold paths read the same at
their own level, to 0.01 ps (runs/data/release-1.0-level-paths.tsv on the
release 1.0 layouts, which release 1.1 repeats). The one reading that differs
is the fabric reset's feed-through to `ahb_hreadyout`, `ahb_hresp` and
`stat_irq`: the sign-off reads it +73.0 ps, the flat timing and the
router +12.1 ps, because they derate the budgets' reference register
late at launch and early at capture. The sign-off's reading is the one that
the budgets define, and the model's arc gives it to the chip (Jizera-IRC
integration notes, section Port timing).

What stays short of a full mark, each with its reason:

- Region joining. The ECO lets its new and moved cells join their region. Top
  runs 26 to 31 put the joining into placement, the clock tree and global
  routing: joining every ungrouped cell cost 41 ps of setup (top sign-off
  run 13), and joining only each stage's new cells, together with a branch of
  its own for the fabric reset's synchronizer, left detailed routing with
  shorts in three runs, whose cause was not found. The release keeps the
  joining in the ECO only. The leaf distance report gives each run's
  distances from the clock leaf buffers to their registers (release: farthest register 94.7 um, mean of the farthest 11.2 um, 34 leaves with a register over 20 um after the ECO).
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
corner, the SDC of each mode as the sign-off reads it, and the routed database
of the slice and the top, with a manifest of each file's target, script,
checksum and commit. The manifest fails where a view was written from a work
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
| `make test` | the landing checks: lock, design, bench, coverage and mutants of the top, the slice through placement, its equivalence with the RTL, the early sign-off of both levels (the top's synthesis lays out the slice for its timing views first), the floorplan check |
| `make kit` | builds the RVT and LVT library set under build/kit |
| `make synth-slice`, `make place-slice`, `make layout-slice`, `make views-slice` | the slice from RTL to GDS and its views for the top |
| `make synth-top`, `make place-top`, `make layout-top` | the top, from the slice's views to GDS |
| `make power-sources` | writes the top's feed points for the drop analysis into signoff/irc_top.power.toml from the routed top |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command and the project's own checks; `SIGNOFF_FLAGS=--record` writes the figures to runs/signoff.csv |
| `make checks` | the project's own checks on the routed levels: scan shift, reset X check, flat timing, clock and outline report at SS and FF, Vt mix, utilization and the timing models against the layouts |
| `make level-paths` | the flat timing's 20 worst setup and hold paths, each timed at its own level |
| `make check-faults` | each own check on its bad inputs in tests/faults, which it must fail |
| `make handoff` | the hand-off views of both levels and their manifest |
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
| flow/ | floorplan, power grid, scan, placement, clock tree, routing, finishing, ECO and hand-off stages |
| scripts/ | the kit set-up, the project's own checks, the slew and cell counts and the hand-off manifest |
| signoff/ | sign-off configurations, the locked limits and the list of open items |
| doc/ | specification, interface, floorplan and clocking, integration notes, design review |
| runs/ | the table of runs, a record of each run that decided something, and run data |
| tools/ | everything that names the four tools |
