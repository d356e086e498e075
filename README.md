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

<img src="runs/img/slice-route.png" alt="routed slice" width="320">

The picture shows one routed slice (107.6 x 114.5 um): the covariance
memories on the west and east edges, the floor memory at the south edge and
the pins on the north edge.

## Targets and results

Figures come from commit `40630ef` (flow as at `db7ff12`, RTL as at `93bf9fb`) and the runs
named in the last column (runs/README.rst). The memories have a typical-only timing view, so
every memory timing figure is an estimate.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS 0.63 V 100 C, 5% OCV, 35 ps uncertainty | 1,143 ps | slice: setup +62.6 ps, hold +6.9 ps; top: setup +24.0 ps, hold +10.0 ps | slice sign-off run 17, top sign-off run 7 |
| flat timing of the routed levels, both modes, SS and FF | no miss | setup +6.6 ps at SS, hold +8.1 ps at FF | make check-flat-timing, top run 18 |
| fabric clock | 2,500 ps | met in every mode and corner at the top | top sign-off run 7 |
| sustained rate | at most 4 cycles a bin | 4.000 cycles a bin | bench, workload |
| latency, input register to output register | 128 cycles, the same for every bin | 128 cycles for every bin | bench, all twelve runs |
| slice size | about 28,000 placed cells | 30,861 at placement, 32,049 routed, at five multipliers | slice runs 1 and 16 |
| slice utilization at global placement | 54% | 54.07% by the floorplan's count, 56.40% measured | slice run 1 |
| no SLVT instance, RVT at least 30% of the placed cells | each level | no SLVT; RVT 78.6% (slice), 89.0% (top) | make check-vt, top run 18 |
| outline about 2:1, plain channels at most 12 um | | 496.368 x 252.450 um (1.97), channels 9.936 um | make check-clocks |
| clock skew and insertion at SS | | slice 12.2 ps, 268 ps mean; top 36.3 ps, 433 ps mean | make check-clocks, top run 18 |
| static IR drop per rail | slice 1.0%, top 1.5% | slice 0.16%; top 1.12% (VDD), 0.98% (VSS), fed at points 40 um apart | slice sign-off run 17, top sign-off run 7 |
| scan | 8 chains a slice, 16 at the top | 16 chains of 3,494 to 3,498 flops shift exactly, through the slices | make check-scan, top run 18 |
| sign-off | SIGNOFF PASS at both levels | slice: SIGNOFF PASS; top: SIGNOFF OPEN, 28 checks pass and the slew limits are open | slice sign-off run 17, top sign-off run 7 |

<img src="runs/img/top-route.png" alt="routed top" width="640">

The routed top (496.4 x 252.5 um), drawn with its M6 and M7 straps: the eight
slices in two rows with the north row mirrored, the spine between them with
the regions of the two taps and the core reset, the west strip with the AHB
slave's region at its north end, and the east strip.

## Status

Both levels have been taken from RTL to GDS and through the sign-off
command. The slice signs off (SIGNOFF PASS, slice sign-off run 17). The top
is routed with no routing or DRC violation, passes LVS, meets setup and hold
in both modes at every corner, meets its IR drop with feed points on a 40 um
grid, passes the gate-level runs and both equivalence checks, and its levels
check passes with the slice's own run. Its verdict is SIGNOFF OPEN (top
sign-off run 7): one item stays open, and the top is not signed off. The RTL
is frozen (runs/09-rtl-freeze.rst). Its one change since the freeze arms the
RTL assertions at the first reset, for the failing gate-level runs of top
sign-off run 4, and leaves both netlists unchanged.

The open item, with its figure in signoff/pending:

- electrical: 672 pins on 288 nets over their slew limit at SS, worst
  0.641 ns. The long nets cross the slices, where no buffer can stand, and
  every buffering repair of the router congested the routing (top runs 4, 5,
  9 and 10, and the trials in runs/10-top-power-and-timing.rst). The ECO now
  sizes up the drivers of the nets over their limit, which took the count from
  1,823 pins to 672. Of the nets left, 261 are driven by the slices' outputs,
  which the top cannot size: they need stronger output drivers inside the
  slice, or buffers beside its pins.

The project's own checks on the routed levels of top run 18 (`make checks`)
all pass: the scan shift through all 16 chains, the four-state reset check,
the flat timing, the clock and outline report, the Vt mix and the slice's
utilization. Each check fails on its bad input (`make check-faults`), as does
the writer of the top's feed points.

The slice is 14% over the plan's 28,000 placed cells at the least number of
multipliers.

The mutant checks pass with survivors that the benches do not catch. In the
slice's sign-off run 17, 3 of 30 drawn over all modules survive: the reset of
the delay queue's time counter (`irc_delay_queue.sv:102`), the reset of F1's
clock gate held on (`irc_engine_f1.sv:309`), and F2's positive saturation
bound (`irc_engine_pkg.sv:69`), which no input reaches. Of the 20 drawn in
control logic 2 survive: the covariance write held on in the low memory's
enable (`irc_slice.sv:179`) and one S-stage activity term held off
(`irc_engine_s.sv:234`). In the top's sign-off run 7 one of 30 survives, a
bit of the engine's partial sums stuck at 1 (`irc_engine_sums.sv:41`), and
none of 20 in control logic: the fabric guard mutant that survived run 6 is
caught since the bench checks the 24 wait states of the first access after a
fabric reset. The survivors are weaknesses of the benches, listed here and not
yet mended.

The equivalence of the slice netlist with its RTL leaves free the reads past
array ends that synthesis warns of (in irc_engine_f1, irc_engine_f2,
irc_engine_s and irc_delay_queue).

## Using the repository

The tools that the project needs are the machine's synthesis, place-and-route,
simulation and equivalence tools (tools/README.rst names them, their versions
and which one runs each step), the OpenROAD, Yosys, Verilator and KLayout
installations, the ASAP7 kit and the sign-off command `signoff`.

| command | what it does |
|---|---|
| `make test` | the landing checks: lock, design, bench, coverage and mutants of the top, the slice through placement, its equivalence with the RTL, the early sign-off of both levels, the floorplan check |
| `make kit` | builds the RVT and LVT library set under build/kit |
| `make synth-slice`, `make place-slice`, `make layout-slice`, `make views-slice` | the slice from RTL to GDS and its views for the top |
| `make synth-top`, `make place-top`, `make layout-top` | the top, from the slice's views to GDS |
| `make power-sources` | writes the top's feed points for the drop analysis into signoff/irc_top.power.toml from the routed top |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command and the project's own checks |
| `make checks` | the project's own checks on the routed levels: scan shift, reset X check, flat timing, clock and outline report, Vt mix and utilization |
| `make check-faults` | each own check on its bad inputs in tests/faults, which it must fail |
| `python3 model/gen_cases.py` | writes the scenario vectors in tests/cases from the reference model |

CI runs `.ci/run`, which installs the system packages it uses and then runs
`make test`.

| folder | contents |
|---|---|
| rtl/ | the RTL, one module per file |
| tb/ | the top-level testbench and the simulation models of the memories and the clock gate |
| model/ | the bit-exact reference model, the vector generator and the engine schedule check |
| tests/ | scenario vectors (cases/), benches of the own checks (checks/) and their bad inputs (faults/) |
| constraints/ | SDC files of each level and mode |
| flow/ | floorplan, power grid, scan, placement, clock tree, routing, finishing and ECO stages |
| scripts/ | the kit set-up and the project's own checks |
| signoff/ | sign-off configurations, the locked limits and the list of open items |
| doc/ | specification, interface, floorplan and clocking, integration notes, design review |
| runs/ | the table of runs and a record of each run that decided something |
| tools/ | everything that names the four tools |
