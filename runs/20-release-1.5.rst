===========
Release 1.5
===========

Release 1.5 is the block's base-layer revision C, a full new mask set. Its
RTL holds release 1.4's erase alarm, folded into the main sources from the
patches in eco/, and two repairs: the floor step now rounds a rise up, and
the AHB slave follows the synchronized fabric reset. It reads ID 0x49524303.
Pins, outline, floorplan, clocks, budgets and every register are release
1.4's. Both levels were laid out again from these sources with the release
1.3 flow and two flow fixes (section Flow fixes).

Release 1.5 is built from commit ``4e66b3c`` (section Sign-off). Slice runs
44 to 46 and top runs 51 to 56 were made in a development build folder,
with eight threads; the ECO-stage trials (top runs 53 to 55) ran the top's
last stage alone on the routed database of top run 52.

The floor step
==============

The power tracker stepped the floor by ``F + ash(p_f - F, floor_shift)``,
which rounds down. A rise smaller than ``2^floor_shift`` never moved the
floor, so a slot seeded by a quiet bin stayed flagged for as long as a low
background lasted, and with a floor of 0 its bins were erased rather than
nulled. The step now rounds a rise up, ``F + ash_up(p_f - F, floor_shift)``
for ``p_f > F`` with ``ash_up(x, s) = -ash(-x, s)``, and is unchanged for a
fall. The specification, the model (``floor_step``) and the power tracker
(``irc_power_tracker``, one increment in cycle 9) carry the same formula.

The new scenario ``rising_floor`` (in the run ``+test=quiet_floor,rising_floor``)
sends 61 rounds of 32 bins on two carriers, a round of zeros and then a
steady tone of power 5,184 (``p_f`` = 5) on carrier 0 and uniform receiver
noise of -70 to +70 on carrier 1, at the reset ratios and shifts. The model
gives 3,476 passed, 108 nulled and 320 erased bins (the old step: 657, 1,063
and 2,184). The RTL with the old step fails it::

  BENCH FAIL bin 384 (tag 0x0000d) at cycle 1973: status 2, expected 1

The step also changes the expected outputs of ``quiet_floor``, whose floors
move by one or two; the old RTL fails that scenario at bin 349.

The fabric reset
================

The slave's data-phase flops took the ``hresetn`` pin, while the bridge reset
from the two-flop synchronizer. One fall near an edge could be taken by the
synchronizer's first stage and missed by the slave: the bridge then dropped
its request without done or abort, and after the guard the slave offered the
cut write again with the bus's idle data.

The slave now follows the synchronized reset as well. At the first edge at
which that reset is low, the slave abandons its data phase unless the address
phase ended at the edge before, after the fall; so an access that the bridge
had taken, or one recorded before the reset, is never offered again, and a
transfer in the first cycle after ``hresetn`` rises is kept and served after
the guard. The slave also holds the write data from the first cycle of the
data phase, and the bridge takes the held data, so a write that the bridge
starts a cycle or two after the master took the reset still carries its own
data. No second flop takes the pin.

``make check-fabric-split`` (tests/checks/fabric_split_tb.sv,
scripts/fabric_split.py) forces the one-edge split that a two-state
simulation cannot make with one pin: the synchronizer's first stage is forced
low for one edge with the pin high, or forced high with the pin low for one
edge, or both take the pulse. It cuts a FLAG_RATIO write at eight offsets
into its data phase, alone and behind a read of ID, writes right after a
reset of one edge, and after a two-edge reset at the synchronizer alone, and
cuts a write that was the first access after a reset while the bridge holds
it. Each trial counts the writes that the core side performs and their data,
and checks that ``ahb_hreadyout`` is high within four cycles of the cut and
stays high with no transfer started.

.. list-table:: Fabric split check, 56 trials
   :header-rows: 1
   :widths: 40 30 30

   * - slave
     - failing trials
     - failed checks
   * - release 1.4 (``c10bb92``)
     - 14
     - 47
   * - first mend (``8931102``)
     - 2
     - 2
   * - release 1.5 (``17b4e18`` on)
     - 0
     - 0

Release 1.4's slave fails with the synchronizer alone, as the fault predicts
(``ahb_hreadyout low for 24 hclk cycles after the cut``, ``the write was
performed 2 times``, ``FLAG_RATIO written with 0x000, not 0x101``). The first
mend kept a data phase at the reset's first edge only when a second flop on
the pin had seen the reset, so a first access after a reset that the
synchronizer alone took was abandoned with OKAY. This was found while the
rule was written into the documents, and the first-access trials were added
for it. That mend
also abandoned a data phase that the bridge had taken at every reset edge; the
term cannot change an outcome, since the bridge takes no access while its
reset is low and every taken access is abandoned at the first edge, and it
was dropped. Each of the four changes to the final abandon term (dropping
either of its three factors, or the whole term) fails the check, and the
check's fault ``fabric_split_kept`` (tests/faults) is the last of these.

The main bench's other scenarios pass unchanged, the fabric-reset cases
(``fabric_reset``, ``short_fabric_reset``, ``reset_first_access``) among
them, and so does the X check.

Flow fixes
==========

Slice, global routing (slice runs 44 and 45). With the new power tracker the
netlist changed by a few cells, and the repair at global routing rebuilt 13
cones whose routes came out longer than it estimated: slice run 44 stopped on
the stage's setup check at -29.2 ps on two ``u_cov_updater.difference_odd``
ends (``phase[0]`` through an ``INVx1`` and a ``NAND2x1`` of about 100 ps each).
The stage now repairs setup and hold once more on the routes of the first
repair. Slice run 45 read +14.8 ps at global routing and +31.5 ps after its
ECO stage.

Top, ECO stage (top runs 52 to 56). Top run 52 read +84.0 ps on the egress
paths from ``u_egress.reset_hold_n`` after routing, but its ECO stage's hold
repair put an ``HB4xp67`` on ``u_egress.a_data[62]`` (124 ps at SS), and its
sign-off (top sign-off run 28) missed setup::

  fail setup/func/SS: -0.021837 ns (at least 0), u_egress.reset_hold_n$_DFF_P_/QN to u_egress.a_data[62]$_SDFF_PP0_/D; 3 of 10521 endpoints miss

On the routed top the same path reads +129 ps of hold at FF with the buffer,
so hold did not need it. Why the repair saw a miss there was not found for
certain. The likely cause is that the repair runs while the clock nets that
the stage has just changed (four leaf buffers moved, four split and three
late branches sized up) are timed on estimates. Three trials ran the stage
alone:

.. list-table:: ECO stage alone on top run 52
   :header-rows: 1
   :widths: 10 50 20 20

   * - run
     - change
     - router setup at SS
     - u_egress.a_data[62]
   * - 52
     - none
     - -23.0 ps
     - -18.0 ps
   * - 53
     - ``-setup_margin 40`` on the hold repair
     - -23.0 ps
     - -18.0 ps, no change
   * - 54
     - only HB1 and HB2 for hold
     - -24.2 ps
     - -24.2 ps, two HB2 in series
   * - 55
     - hold buffers taken back
     - -23.0 ps (feed-throughs)
     - +39.4 ps

The stage now ends with a take-back: on the extracted wires, each hold buffer
on a path that misses setup at SS is removed, one at a time, while its path's
hold slack at FF stays over the stage's 20 ps margin with 80 ps to spare (the
largest hold buffer's delay at FF is 62 ps), and the joined nets are routed
again. In top run 56 it took back three buffers (setup -18.0, -11.7 and -1.1
ps; hold +129.0, +134.6 and +128.5 ps). The router's remaining worst paths
are the feed-throughs from ``hresetn`` to ``ahb_hresp`` and ``stat_irq``,
which it reads from the reference pin's clock arrival taken at two ends.

Top, the fabric reset's feed-throughs (top runs 57 to 60). The first release
build (top run 57, from ``4e66b3c``) passed the sign-off at both levels
(slice run 47, top sign-off run 30), but ``make checks`` stopped twice. The
scan check found chain 3 at 3,524 flops, over the bound of 3,522: the erase
alarm's and the slave's new flops lengthen the top's own share of each chain
to 267 or 268 flops, and the bound is now 3,524. The flat timing read the
feed-through from ``hresetn`` to ``ahb_hresp`` at -23.0 ps of setup at SS
(release 1.3: +9.7 ps). The flat timing takes the input budget from the
reference register's late clock arrival and the output budget from its early
one, 79 ps apart here, so the path itself must stay short. It ran from the pin
on the north edge 107 um south to a slew buffer and the reset's port buffer,
which the placement had pulled towards the slave logic that the port buffer
also drives, and back north to the forcing gates. The fabric clock's
insertion had also grown, to 599 ps at SS (release 1.3: 509 ps), since the
delay chain that aims the fabric registers at the core registers' mean
arrival was built before the clock tree stage's repairs, which then added
142 ps below it.

.. list-table:: Attempts on the feed-through
   :header-rows: 1
   :widths: 10 54 18 18

   * - run
     - change
     - flat timing, setup at SS
     - sign-off
   * - 57
     - none (release build of ``4e66b3c``)
     - -23.0 ps
     - PASS (top sign-off run 30)
   * - 58
     - clock tree stage: buffers taken off the fabric clock's chain after the
       repairs (eight, 644.5 to 503.7 ps at SS)
     - -5.3 ps
     - not run
   * - 59
     - and the reset's port buffer kept in the fabric region
     - +7.8 ps
     - slew of 363 ps on ``eco_split_buffer_022654/A`` (top sign-off run 31,
       partial)
   * - 60
     - ECO stage alone on top run 57: the buffers between the pin and the
       forcing gates moved back beside the pin at the end of the stage
     - +12.9 ps
     - slack and electrical pass (top sign-off run 32, partial)

Top run 59's new placement changed the spine's routing: its ECO stage's third
round of limit repair split a configuration net whose new wire, routed round
the spine's congestion with 136 vias, read 363 ps at the sign-off, over the
limit of 320 ps. Five rounds, a limit of 310 ps and a split buffer placed a
third of the way from the driver were tried on its routed database, and each
left another pin over the limit, so the clock tree stage's changes were taken
back. The release keeps the clock tree stage of release 1.3 and moves, at the
very end of the ECO stage, each single-input buffer on the way from the
``hresetn`` pin (a repair buffer, the slew buffer and the port buffer) beside
the pin into the fabric region, routing only their nets again. The router's
hold on the feed-through to ``ahb_hreadyout`` then reads +4.9 ps at FF, below
the 10 ps to which the stage pads these paths, since the move comes after the
padding. The router reads the hold of these paths about 35 ps short of the
sign-off (top run 46), and the flat timing reads +5.0 ps.

Sign-off
========

Release 1.5 was built from commit ``e2afb9f`` by one ``make signoff
THREADS=8 SIGNOFF_THREADS=7 SIGNOFF_FLAGS=--record`` in a fresh clone beside
the specification's folder, with an empty ``HOME`` and an empty build folder.
The make call laid out the slice (slice run 48, its DEF equal to slice runs 45
and 47 by sha256) and the top (top run 61, its DEF equal to top run 60's),
signed off both and ran ``make checks``::

  SIGNOFF PASS irc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... synth_cells=30466 cell_area_um2=4862.1 power_mw=16.386 setup_slack_ns=0.033582 hold_slack_ns=0.006963
  SIGNOFF PASS irc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... synth_cells=12625 cell_area_um2=3057 power_mw=138.91 setup_slack_ns=0.033135 hold_slack_ns=0.014599

The top's worst setup path is ``u_egress.reset_hold_n`` to
``u_egress.a_data[47]`` (+33.1 ps), its worst hold path at FF the scan path
from ``u_slice_2/scan_out[1]`` to ``u_tap_b.out_config[28]`` (+14.6 ps), and the
feed-throughs from ``hresetn`` read +91.7 ps of setup and +91.8 ps of hold.
The bench passes its 12 runs; coverage is 99.8% of lines and 98.5% of
branches, the lines left being the slave's abandon branch, which only the
fabric split check reaches. The mutants are caught 29 of 30 and 20 of 20 at
the top and 27 of 30 and 18 of 20 in the slice, with the six survivors of
release 1.3. The static drop is 0.96% and 0.81% at the top and 0.13% and
0.15% in the slice.

``make checks`` passed::

  scan_shift: PASS in 7 s: 16 chains of 3519 to 3524 flops shift exactly
  xcheck: PASS in 0 s: 601 checks to core_clk edge 416, no control output unknown after reset
  fabric_split: PASS in 0 s: 56 writes cut by a reset or right after one, each performed once with its own data or, if cut, not at all, ...
  flat_timing: func SS extracted setup_wns_ps 12.9 setup_tns_ps 0.0 hold_wns_ps 12.0 hold_tns_ps 0.0
  flat_timing: func FF extracted setup_wns_ps 114.0 setup_tns_ps 0.0 hold_wns_ps 5.0 hold_tns_ps 0.0
  clock_report: irc_top SS core_clk flops 4158 insertion_ps min 474.9 mean 492.7 max 544.2 skew_ps 69.3
  clock_report: irc_top FF core_clk flops 4158 insertion_ps min 276.5 mean 295.1 max 351.2 skew_ps 74.7
  model_check: irc_top SS PASS arcs 5761 optimistic 0 pessimistic 0 worst_optimism_ps 0.45
  model_check: irc_top FF PASS arcs 5761 optimistic 0 pessimistic 0 worst_optimism_ps 0.54
  event_paths: signoff, segment to u_cfg_regs.u_*_counter.*, slack +347.2 ps
  spare_check: top PASS, 24 clusters, 384 spares, 48 flops, 0 LVT clusters

The release bars (``signoff run --release``, each level with its own
``--out``) were run on the same build after runs/signoff.csv was committed
(``4797c35``)::

  SIGNOFF PASS irc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS irc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make check-faults`` then passed, every one of its 15 bad inputs failing its
check (``fabric_split_kept``: ``ahb_hreadyout low for 25 hclk cycles after
the cut``; ``chain_over_bound`` at the new bound), and ``make handoff`` wrote
36 views with a clean manifest at ``4797c35``.

Layout
======

.. image:: img/spares-top.png
   :width: 640
   :alt: routed top of release 1.5 with its spare clusters marked

The routed top of top run 61 with its 24 spare clusters marked, and
img/spares-slice.png the routed slice of slice run 48 with its 17 (``make
spare-images`` on the release build). The fabric reset's port buffer and the
two buffers ahead of it now stand beside the ``hresetn`` pin at the north end
of the west strip.

Compared with releases 1.3 and 1.4
==================================

Release 1.3's figures are those of its release build (runs/18-release-1.3.rst);
release 1.4's top was release 1.3's with the ECO (runs/19-release-1.4.rst).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.3
     - release 1.5
   * - slice setup at SS, hold at FF (sign-off)
     - +46.5 ps, +7.6 ps
     - +33.6 ps, +7.0 ps
   * - top setup at SS, hold at FF (sign-off)
     - +78.1 ps, +9.3 ps
     - +33.1 ps, +14.6 ps
   * - flat timing, setup at SS, hold at FF
     - +9.7 ps, +8.2 ps
     - +12.9 ps, +5.0 ps
   * - core_clk skew and mean insertion at SS
     - 53.8 ps, 484.5 ps
     - 69.3 ps, 492.7 ps
   * - core_clk skew and mean insertion at FF
     - 57.6 ps, 287.6 ps
     - 74.7 ps, 295.1 ps
   * - hclk mean insertion at SS
     - 509.2 ps
     - 608.5 ps
   * - model check, worst optimism (slice SS, slice FF, top SS, top FF)
     - 0.49, 0.44, 0.45, 0.52 ps
     - 0.59, 0.54, 0.45, 0.54 ps
   * - event path to the counters (sign-off)
     - +388.8 ps
     - +347.2 ps
   * - scan chains
     - 3,517 to 3,522 flops
     - 3,519 to 3,524 flops
   * - cells of the top (synthesis), cell area
     - 12,508 (release 1.4's copy), 3,060.9 um²
     - 12,625, 3,057.0 um²
   * - block power at TT on the workload
     - 137.9 mW
     - 138.9 mW

The top's skew grew by 15 ps at SS and the fabric clock's insertion by 99 ps,
since the delay chain ahead of the fabric tree is aimed at the core
registers before the clock tree stage's repairs, which this time added to the
tree below it (section Flow fixes); the sign-off's clock checks pass, and
signoff/pending lists the skew. The slice's setup slack is 12.9 ps smaller on
the covariance updater's paths, whose cones the global routing repair
rebuilds.

What was not run
================

- No release build of the first fabric reset mend was made; its figures
  come from the development build (top runs 51 to 56).
- The feed-through attempts of top runs 58 and 59 had partial sign-offs only.
- Release 1.4 was not built again but for its ECO top's frozen check, which a
  rebuild of ``aa740dc`` with sign-off 1.6d reads as before (45 VIA12 items
  on M1).
