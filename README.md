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

<img src="runs/img/eco-counters.png" alt="routed top with the release 1.2 ECO marked" width="480">

The routed top of release 1.2 (496.4 x 252.5 um): the eight slices in two
rows, the spine between them, the west strip with the configuration
registers and the AHB slave, and the east strip. The cells and wires that the
release 1.2 ECO added are marked in red and yellow, from the counters in the
west strip along the spine to the egress register in the east strip.

## Release 1.2

Release 1.2 adds two counters, NULLED_COUNT (0x038) and
ERASED_COUNT (0x03C), of the bins that leave nulled and erased, so that
software can tune the flag and erase ratios (Jizera-IRC interface, section
Registers). The change is made as a functional ECO on the routed release 1.1
top, and the slices do not change. The release 1.1 RTL, bench, constraints,
scripts and sign-off configurations are unchanged, so `make` still builds and
signs off release 1.1 (`signoff/irc_slice.toml`, `signoff/irc_top.toml`), and
release 1.1 stays buildable from its tag as well. The change itself is three
patches in eco/ (RTL, model, bench), which make applies to a copy of the
sources in the build folder with its own design file (eco/design.json). The
copy's synthesis is the ECO's reference, and the ECO's two stages
(flow/top/eco_counters.tcl, flow/top/eco_counters_route.tcl) add only the
difference to the routed release 1.1 database. The ECO has its own sign-off
configuration, signoff/irc_top_eco.toml, with the same locked limits, a
[frozen] table whose start is the routed release 1.1 top, and its own goals.
runs/15-counters-eco.rst records the ECO and runs/16-release-1.2.rst the
release.

Release 1.2 is built from commit `2c79b0e` (tag `release-1.2`); the
commits after it add records, documents and the picture's generator. Its
figures come from one `make signoff` of that commit in a fresh clone with an
empty HOME, whose build folder held release 1.1's slice and top layouts
(runs/16-release-1.2.rst). The slice, the release 1.1 top and the ECO's top give SIGNOFF PASS, recorded with `--record` (slice sign-off run 31, top sign-off run 16, ECO sign-off run 3), and the project's checks pass on the same layouts. The release bars were run on the slice (slice sign-off run 32) and on the ECO's top (ECO sign-off run 4).

The layouts were built again from an empty build folder on a new machine by one `make signoff` of commit `cf2d3d8`, which adds the check of the paths that the ECO does not touch (`make check-untouched`) and the counter proof's mutants to release 1.2's sources. The slice, the release 1.1 top and the ECO's top give SIGNOFF PASS with release 1.2's figures (slice sign-off run 34, top sign-off run 18, ECO sign-off run 5), and `make checks` and `make check-faults` pass; the figures below are from those runs. Two further attempts at the untouched-path target were made on the ECO and not taken into the release (runs/17-untouched-paths.rst), so signoff/pending lists that target, read path by path, as the one open item. The memories have a typical-only timing view, so every memory timing figure is an estimate.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS 0.63 V 100 C, 5% OCV, 35 ps uncertainty | 1,143 ps | slice: setup +27.2 ps, hold +7.2 ps; top after the ECO: setup +41.6 ps, hold +0.1 ps (release 1.1: +50.6 ps, +6.6 ps) | slice sign-off run 31, ECO sign-off run 3 |
| ECO: start cells moved or removed | none | 0 moved, 0 removed, 0 resized; ports, pins, pin order, outline and placement kept | ECO sign-off run 3, frozen |
| ECO: cells added | 350 to 700, the plan's estimate | 553 (68 registers, 327 gates, 3 clock leaf buffers, 155 of repair); 2,996 nets rerouted | ECO sign-off run 3, frozen |
| ECO: paths that the change does not touch | no worse than release 1.1 | worst slack kept: setup +22.9 to +23.2 ps, hold +8.6 to +8.9 ps over 7,583 untouched endpoints; path by path not met: 2,314 lose over 0.5 ps, up to 30.1 ps, `u_egress.b_data[74]` 9.0 ps (open in signoff/pending) | make check-untouched on the parasitics of ECO sign-off run 5 and top sign-off run 18 |
| ECO: event path, three segments | a plain buffered wire each, no stage added | worst segment (tap A to counter) +317.8 ps at SS on the sign-off's parasitics; +302.5 ps routed, +198.5 ps at global route | make check-event-paths, ECO run 5 |
| ECO: scan chains | longest at most 3,499 flops, new flops only between two core_clk flops | 16 chains of 3,496 to 3,499 flops shift exactly; shift mode signed off | make check-scan, ECO sign-off run 3 |
| bench, counters against the model | every run reads both counters | 12 runs, 13 scenarios, all pass; lines 100%, branches 98.7% | ECO sign-off run 3 |
| mutants of the new and changed code | caught | 28 of 30 and 18 of 20 (control) in the sign-off's draw; its 1 survivor in the new code, and all 161 stuck and inverted bits of the counter's increment and register and its lost reset, are caught by the counter proof | ECO sign-off run 5, make check-counter |
| equivalence and RTL check of the ECO | proved | both proved register by register against the patched copy's synthesis and RTL | ECO sign-off run 3 |
| flat timing of the routed levels, both modes, SS and FF | no miss | setup +12.4 ps at SS, hold +8.1 ps at FF | make check-flat-timing, release build |
| timing models against the layouts, every port, SS and FF | no arc over 1 ps optimistic or 2% pessimistic | worst optimism 0.68 ps (slice SS), 0.65 ps (slice FF), 0.48 ps (top SS), 0.54 ps (top FF) | make check-models, release build |
| sustained rate | at most 4 cycles a bin | 4.000 cycles a bin | bench, workload |
| latency, input register to output register | 128 cycles, the same for every bin | 128 cycles for every bin | bench, all runs |
| slew, load and fanout limits | 0.32 ns at every pin | met at both levels, every mode and corner | slice sign-off run 31, ECO sign-off run 3 |
| clock slew at TT | at most 60 ps | slice 27.0 ps, top 42.2 ps | slice sign-off run 31, ECO sign-off run 3 |
| no SLVT instance, RVT at least 30% of the placed cells | each level | no SLVT; RVT 75.3% (slice), 82.0% (top) | make check-vt, release build |
| clock skew and insertion, core_clk | | SS: slice 14.7 ps; top 73.5 ps, 426.9 ps mean (release 1.1: 37.3 ps, 425.4 ps). FF: top 59.3 ps, 256.0 ps mean (39.5 ps, 255.1 ps) | make check-clocks, release build |
| static IR drop per rail | slice 1.0%, top 1.5% | slice 0.17%, top 1.01% on the worse rail | slice sign-off run 31, ECO sign-off run 3 |
| sign-off | SIGNOFF PASS at every level | slice, release 1.1 top and ECO top: SIGNOFF PASS | slice sign-off runs 31 and 32, top sign-off run 16, ECO sign-off runs 3 and 4 |

## Status

Both levels and the release 1.2 ECO are closed and signed off. The RTL of
release 1.1 is frozen (runs/09-rtl-freeze.rst), and release 1.2 changes it only
through the patches in eco/. Release 1.1 (commit `fa23399`, tag
`release-1.1`, runs/14-release-1.1.rst) mended the top's timing model, which
bounds the layout at every port, and release 1.2 keeps that: `make
check-models` passes on the ECO's top.

What the ECO leaves short of its targets, each with its reason:

- The paths that the change does not touch keep release 1.1's worst slack
  in each mode and corner (`make check-untouched`), but not each path's:
  2,314 untouched setup endpoints lose over 0.5 ps, up to 30.1 ps, and the
  sign-off's worst setup path (`u_egress.a_data[74]` to
  `u_egress.b_data[74]`) lost 9.0 ps (+50.6 to +41.6 ps). The ECO's routes
  moved 2,346 nets whose pins it kept. Holding every untouched wire (ECO runs
  6 to 13) and then routing the changed clock nets first with the held trunks'
  spacing kept (ECO runs 14 and 15) both left the layout far worse (setup
  -37.3 and -45.3 ps on the router's extraction), because the clock leaves
  routed among held wires came late and the port budgets follow the latest
  flop's clock. After three attempts the target stands in signoff/pending
  (runs/17-untouched-paths.rst).
- The worst hold slack of the ECO's top is +0.1 ps in mode shift at FF
  (`held_address[5]` to `command_address[5]`, release 1.1: +6.6 ps), and
  the router's timer reads -0.03 ps there on the same parasitics. The
  sign-off passes, but the margin is below the difference between the two
  timers.
- The clock skew at the top's registers doubled, from 37.3 to 73.5 ps at SS
  and from 39.5 to 59.3 ps at FF, since the new leaf buffers hang one level
  up the tree. The sign-off's clock checks pass.
- The top's timing model moved where the change loads the ports' nets:
  `ahb_hsize[1]` needs up to 85.6 ps more hold and `ahb_haddr[3]` 79.1 ps
  more setup at SS, through the new decode of the two words, and
  `bin_out_status[0]` leaves up to 45.6 ps later, since its register also
  drives an event gate. Every other arc moved by under 1 ps at the median.
  The LEF is unchanged. The sign-off's port budgets pass.
- The bench cannot make a clearing write meet a count in the same cycle in
  the RTL simulation. Its check at the write's last possible cycle is exact,
  and the counter proof (`make check-counter`) covers the same-cycle case.
- One mutant of the new code survives the sign-off's draws (bit 15 of the
  erased counter's increment stuck at 0), which needs 32,768 erased bins in
  the bench. The counter proof's mutant run catches it with the other 160
  stuck and inverted bits of the counter (`make check-counter`).

What release 1.1 left short stands as before:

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
of the slice and of the top after the release 1.2 ECO, with a manifest of each file's target, script,
checksum and commit. The manifest fails where a view was written from a work
tree with changes. A release is therefore written in this order: `make
signoff SIGNOFF_FLAGS=--record`, which writes every layout and view before
its first run; a commit of runs/signoff.csv; `signoff run --release` at each
level with its own `--out` (for release 1.2, the slice and the ECO's top);
`make checks`, `make check-faults` and `make handoff`. The Jizera-IRC integration notes describe the pins,
supplies, clocks, resets, scan and routing rules for the chip.

## Using the repository

The tools that the project needs are the machine's synthesis, place-and-route,
simulation and equivalence tools (tools/README.rst names them, their versions
and which one runs each step), the OpenROAD, Yosys, Verilator and KLayout
installations, the ASAP7 kit and the sign-off command `signoff`.

| command | what it does |
|---|---|
| `make test` | the landing checks: lock, design, bench, coverage and mutants of the top, the bench and the new code's mutants of the patched copy, the counter proof, the slice through placement, its equivalence with the RTL, the early sign-off of both levels (the top's synthesis lays out the slice for its timing views first), the floorplan check |
| `make kit` | builds the RVT and LVT library set under build/kit |
| `make synth-slice`, `make place-slice`, `make layout-slice`, `make views-slice` | the slice from RTL to GDS and its views for the top |
| `make synth-top`, `make place-top`, `make layout-top` | the top, from the slice's views to GDS |
| `make power-sources` | writes the top's feed points for the drop analysis into signoff/irc_top.power.toml from the routed top |
| `make eco-copy`, `make synth-eco`, `make layout-eco` | the patched copy of the sources with its test cases, its synthesis, and the ECO on the routed release 1.1 top, to GDS |
| `make eco-image`, `make rerouted-image` | draw the top with the ECO's cells and wires marked, or with the nets that it routed again although it kept their pins, into runs/img |
| `make signoff` | every level from a clean checkout to GDS, the ECO included, then the sign-off of the slice, the release 1.1 top and the ECO's top, and the project's own checks; `SIGNOFF_FLAGS=--record` writes the figures to runs/signoff.csv |
| `make checks` | the project's own checks on the slice and the ECO's top: scan shift with the chain bound, reset X check of the patched RTL, flat timing, clock and outline report at SS and FF, Vt mix, utilization, the timing models against the layouts, the counter proof with its mutants, the untouched paths against release 1.1's top, and the event paths, the last two on the sign-offs' parasitics |
| `make level-paths` | the flat timing's 20 worst setup and hold paths, each timed at its own level |
| `make check-faults` | each own check on its bad inputs in tests/faults, which it must fail |
| `make handoff` | the hand-off views of the slice and the ECO's top and their manifest |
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
| eco/ | the release 1.2 patches of the RTL, model and bench, and the patched copy's design file |
| constraints/ | SDC files of each level and mode |
| flow/ | floorplan, power grid, scan, placement, clock tree, routing, finishing, ECO and hand-off stages |
| scripts/ | the kit set-up, the project's own checks, the ECO's netlist, cell list and picture, the slew and cell counts and the hand-off manifest |
| signoff/ | sign-off configurations, the locked limits and the list of open items |
| doc/ | specification, interface, floorplan and clocking, integration notes, design review |
| runs/ | the table of runs, a record of each run that decided something, and run data |
| tools/ | everything that names the four tools |
