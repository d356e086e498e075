===========
Release 1.1
===========

Release 1.1 was built from commit ``fa23399`` by one ``make signoff
THREADS=8 SIGNOFF_THREADS=14 SIGNOFF_FLAGS=--record`` in a fresh clone with an
empty build folder and an empty ``HOME``. The make call wrote every layout and
timing view of both levels before the first sign-off run, and then ran the
sign-off of the slice (slice sign-off run 29), of the top (top sign-off run
14) and the project's checks. The layouts (slice run 28, top run 32) are
byte-identical to release 1.0's: the routed DEF, the synthesized top netlist
and the slice's views have the same sha256 as in the release 1.0 build, so the
layout picture of runs/12-release-1.0.rst and of the README stands for both.

What changed since 1.0
======================

- The top's timing model takes setup and hold tables measured on the layout
  and a latency-free arc for ``core_rst_n``; the slice's model is the writer's
  own, which passes the model check (runs/13-models-and-levels.rst).
- ``make checks`` adds the model check, and reports the clocks at SS and FF.
  ``make check-faults`` adds a model with one output's times cut by 5 ps.
- The flat report keeps 20 paths a group, and ``make level-paths`` times the
  flat timing's worst paths at their own level.
- The hand-off records the commit and tree state of each view when it is
  written, and its manifest fails on a view written from a changed tree.
  ``make signoff`` writes the layouts and views before its first run.
- The ECO and clock tree stages write the leaf distance report. The top's
  flow is otherwise that of release 1.0.

Sign-off
========

::

  figures: ... cell_area_um2=4820.6 wire_length_um=2.2325e+05 power_mw=16.316 period_ns=1.143
    setup_slack_ns=0.027243 hold_slack_ns=0.007165 timed_endpoints=26876 ...
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS irc_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  figures: ... cell_area_um2=2963.9 wire_length_um=5.783e+05 power_mw=138.15 period_ns=1.143
    setup_slack_ns=0.050625 hold_slack_ns=0.006603 timed_endpoints=20978 exceptions=10 ...
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS irc_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The recorded figures equal release 1.0's, so runs/signoff.csv did not change
and the tree stayed clean. The lock check is not applicable in a clone that
does not stand beside the specification's shared folder; the committed limits
are the locked ones as last copied. Clock slew at TT is 27.0 ps (slice) and
42.2 ps (top), IR drop 0.17% and 1.00% on the worse rail.

The release bars were run at both levels, each with its own ``--out``, on a
copy of the release 1.0 build folder in a clone of the same commit, since the
layouts, GDS, views and sign-off inputs are byte-identical to those of this
build (slice sign-off run 30, top sign-off run 15):

::

  SIGNOFF PASS irc_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS irc_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The project's checks
====================

``make checks`` ran at the end of ``make signoff`` on the release build::

  scan_shift: PASS in 20 s: 16 chains of 3494 to 3498 flops shift exactly
  xcheck: PASS in 0 s: 601 checks to core_clk edge 416, no control output unknown after reset
  flat_timing: func SS extracted setup_wns_ps 12.1 setup_tns_ps 0.0 hold_wns_ps 31.5 hold_tns_ps 0.0
  flat_timing: func FF extracted setup_wns_ps 119.7 setup_tns_ps 0.0 hold_wns_ps 8.1 hold_tns_ps 0.0
  flat_timing: shift SS extracted setup_wns_ps 3712.1 setup_tns_ps 0.0 hold_wns_ps 28.6 hold_tns_ps 0.0
  flat_timing: shift FF extracted setup_wns_ps 3819.7 setup_tns_ps 0.0 hold_wns_ps 8.1 hold_tns_ps 0.0
  clock_report: irc_slice SS core_clk flops 6472 insertion_ps min 262.8 mean 270.3 max 277.6 skew_ps 14.7
  clock_report: irc_top SS core_clk flops 4042 insertion_ps min 408.0 mean 425.4 max 445.4 skew_ps 37.3
  clock_report: irc_top SS hclk flops 94 insertion_ps min 453.4 mean 456.4 max 458.1 skew_ps 4.7
  clock_report: irc_slice FF core_clk flops 6472 insertion_ps min 150.8 mean 156.8 max 162.5 skew_ps 11.6
  clock_report: irc_top FF core_clk flops 4042 insertion_ps min 240.2 mean 255.1 max 279.8 skew_ps 39.5
  clock_report: irc_top FF hclk flops 94 insertion_ps min 250.2 mean 252.1 max 253.3 skew_ps 3.1
  vt_mix: PASS
  utilization: cell area 4714.9 um2, free core area 8233.2 um2, utilization 57.27%
  model_check: 0 of 4 comparisons failed

The clock report times without derates and over every flop, so its figures
differ from the sign-off's, which count the registers on port paths.

``make check-faults`` on the same build, every bad input failing its check::

  faults: scan_chain_cut failed as it must: scan_shift: FAIL: irc_top chain 8: net _03890_ feeds nothing, not one chain element
  faults: scan_enable_tied failed as it must: ERROR: tests/checks/scan_shift_tb.sv:155: scan_shift_tb: 2 chains failed
  faults: xcheck_slave_reset failed as it must: irc_x_tb: 775 checks to core_clk edge 536, 474 unknown control outputs, 24 of 24 bins out
  faults: flat_timing_missing_spef failed as it must: flat_timing: FAIL: build/checks/faults/irc_top.spef is missing
  faults: slice_moved failed as it must: clock_report: FAIL: the plain channel between u_slice_0 and u_slice_1 is 13.936 um
  faults: slvt_cell failed as it must: vt_mix: build/checks/faults/slice_slvt.def, all cells: 155391, RVT 125918 (81.0%), LVT 29472 (19.0%), SLVT 1 (0.0
  faults: rows_cut failed as it must: utilization: FAIL, above 60.00%
  faults: feed_strap_moved failed as it must: power sources: VDD points step by [38.0, 40.0, 42.0] um, not 40.0 um
  faults: model_arc_shortened failed as it must: model_check: irc_slice_SS: late of out_valid at 0 ps is 5.22 ps optimistic (layout 494.88, model 489.66
  faults: every bad input failed its check

Timing models over every port
=============================

::

  model_check: irc_slice SS PASS arcs 5628 optimistic 0 pessimistic 0 worst_optimism_ps 0.68
  model_check: irc_top SS PASS arcs 5761 optimistic 0 pessimistic 0 worst_optimism_ps 0.47
  model_check: irc_slice FF PASS arcs 5628 optimistic 0 pessimistic 0 worst_optimism_ps 0.65
  model_check: irc_top FF PASS arcs 5761 optimistic 0 pessimistic 0 worst_optimism_ps 0.50

The worst arcs are the setup times of ``cfg_erase_ratio[11]`` (slice, 0.68 ps
at SS, at 70/35 ps clock/data transition), ``ahb_hwdata[1]`` (top SS,
0.47 ps) and ``bin_in_data[108]`` (top FF, 0.50 ps), and the arc from
``hresetn`` to ``ahb_hreadyout`` (0.34 ps at SS). The integration notes,
section Hand-off views, give the table by kind.

Flat worst paths by level
=========================

The 20 worst setup paths at SS and 20 worst hold paths at FF of the flat
timing, each timed at its own level (``make level-paths`` on the release 1.0
layouts, which this release repeats byte for byte;
runs/data/release-1.0-level-paths.tsv):

.. list-table::
   :header-rows: 1
   :widths: 14 22 10 22 32

   * - check
     - class
     - paths
     - flat slack (ps)
     - level slack minus flat (ps)
   * - setup, SS
     - port to port
     - 3
     - +12.15 to +27.12
     - 0.00 by the top's router; the top's sign-off reads +73.0 on
       the worst of them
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

The flat and router readings of the three feed-through paths count the input
budget from the reference register's late clock arrival and the output
budget from its early one, 60.4 ps that no path through the block sees. The
sign-off counts both from the same arrival, as the budgets are defined, and
its reading is the one that the integration notes give the chip.

Hand-off
========

``make handoff`` ran after the sign-off runs, with the tree clean. The top's
Liberty views are written with the measured check tables and the
latency-free reset arc, each corner in a session of its own::

  views: 824 setup and hold tables of 206 inputs measured at 169 points, on 205 templates
  views: core_rst_n takes its latency-free setup time in 2 tables
  manifest: 34 views, 5 sources and 37 records at fa23399ae5ff, work tree clean

Every view of the manifest was written at ``fa23399`` with no change in the
tree.

Not run or not met
==================

- The region joining in placement, the clock tree and global routing, and the
  synchronizer's own branch, are not in the release (runs/13).
- The model check runs at SS and FF and at seven transitions up to 100 ps,
  not at TT.
