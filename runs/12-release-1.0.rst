=============
Release 1.0
=============

Release 1.0 was built from commit ``df671f2`` with one ``make signoff``
from a fresh clone of that commit, with an empty build folder, at
``THREADS=8`` for the layout and ``SIGNOFF_THREADS=7`` for the sign-off runs,
and ``SIGNOFF_FLAGS=--record``. The build ran the kit set-up, synthesis and
layout of the slice (slice run 23) and of the top (top run 25), the sign-off
of both levels (slice sign-off run 24, top sign-off run 11) and the project's
own checks. The sign-off's release bars were then applied to the same layouts,
each level in a run of its own (slice sign-off run 25, top sign-off run 12),
and ``make handoff`` wrote the hand-off views.

The top's layout came out byte for byte the same as top run 24, and the
slice's as slice run 21 (runs/11-top-slew-causes.rst).

.. image:: img/top-route.png
   :width: 640

The routed top of release 1.0 (top run 25), drawn by flow/common/image.tcl
with M1, M2, M8 and M9 hidden.

Sign-off
========

.. code-block:: text

   slice sign-off run 24 (slice run 23)
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    6 of 6 items passed
   PASS  design       14 of 14 items passed
   PASS  grid         7 of 7 items passed
   PASS  crossings    2 of 2 items passed
   PASS  equiv        6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  routing      6 of 6 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       10 of 10 items passed
   PASS  sdc          20 of 20 items passed
   PASS  bench        15 of 15 items passed
   PASS  macros       11 of 11 items passed
   PASS  power        3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS irc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   top sign-off run 11 (top run 25)
   PASS  lock         2 of 2 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  crossings    7 of 7 items passed
   PASS  coverage     3 of 3 items passed
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  bench        16 of 16 items passed
   PASS  rtl          6 of 6 items passed
   PASS  power        4 of 4 items passed
   PASS  macros       7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          21 of 21 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        4 of 4 items passed
   SIGNOFF PASS irc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The release bars, which leave no item open and compare the figures with the
record, passed at both levels on the same layouts.

.. code-block:: text

   signoff run signoff/irc_slice.toml -j 4 --release --out build/signoff/irc_slice.release
   slice sign-off run 25 (slice run 23)
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS irc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/irc_top.toml -j 7 --release --out build/signoff/irc_top.release
   top sign-off run 12 (top run 25)
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS irc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table:: Release figures
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - slice (sign-off run 24)
     - top (sign-off run 11)
   * - setup slack at SS, both modes
     - +27.2 ps
     - +50.6 ps
   * - hold slack, worst corner
     - +7.2 ps
     - +6.6 ps
   * - worst clock slew at TT (limit 60 ps)
     - 27.0 ps
     - 42.2 ps
   * - worst slew at any pin (limit 0.32 ns)
     - met
     - 0.313 ns at SS
   * - static IR drop, VDD and VSS
     - 0.17%, 0.16% (limit 1.0%)
     - 1.00%, 0.81% (limit 1.5%)
   * - die
     - 107.568 x 114.480 um
     - 496.368 x 252.450 um
   * - placed cells
     - 33,453
     - 20,139
   * - cell area
     - 4,820.6 um²
     - 2,963.9 um²
   * - power at the workload
     - 16.3 mW
     - 138.1 mW
   * - mutants caught, all and control
     - 27 of 30, 18 of 20
     - 29 of 30, 20 of 20
   * - line and branch coverage
     - 100%, 98.4%
     - 100%, 98.7%

Own checks
==========

``make checks`` ran on the same layouts as part of ``make signoff``.

.. code-block:: text

   xcheck: PASS in 0 s: 601 checks to core_clk edge 416, no control output unknown after reset
   scan_shift: PASS in 20 s: 16 chains of 3494 to 3498 flops shift exactly
   flat_timing: func SS extracted setup_wns_ps 12.1 setup_tns_ps 0.0 hold_wns_ps 31.5 hold_tns_ps 0.0
   flat_timing: func FF extracted setup_wns_ps 119.7 setup_tns_ps 0.0 hold_wns_ps 8.1 hold_tns_ps 0.0
   flat_timing: shift SS extracted setup_wns_ps 3712.1 setup_tns_ps 0.0 hold_wns_ps 28.6 hold_tns_ps 0.0
   flat_timing: shift FF extracted setup_wns_ps 3819.7 setup_tns_ps 0.0 hold_wns_ps 8.1 hold_tns_ps 0.0
   flat_timing: 0 of 4 sessions failed
   clock_report: irc_slice SS core_clk flops 6472 insertion_ps min 262.8 mean 270.3 max 277.6 skew_ps 14.7
   clock_report: irc_top SS core_clk flops 4042 insertion_ps min 408.0 mean 425.4 max 445.4 skew_ps 37.3
   clock_report: irc_top widest_plain_channel_um 9.936 limit 12.0
   clock_report: PASS: irc_slice at SS
   clock_report: PASS: irc_top at SS
   vt_mix: build/irc_slice/7_eco.def, placed cells: 33453, RVT 25200 (75.3%), LVT 8253 (24.7%)
   vt_mix: build/irc_top/7_eco.def, placed cells: 20139, RVT 16560 (82.2%), LVT 3579 (17.8%)
   vt_mix: PASS
   utilization: cell area 4714.9 um2, free core area 8233.2 um2, utilization 57.27%
   utilization: PASS

``make check-faults`` ran after it on the same layouts, and each own check
failed on its bad input, as it must.

.. code-block:: text

   faults: slice_moved failed as it must: clock_report: FAIL: the plain channel between u_slice_0 and u_slice_1 is 13.936 um
   faults: feed_strap_moved failed as it must: power sources: VDD points step by [38.0, 40.0, 42.0] um, not 40.0 um
   faults: every bad input failed its check

Hand-off views
==============

``make handoff`` wrote the views of both levels into build/handoff. The
manifest names each file with the target and script that wrote it, its
checksum and the commit.

.. code-block:: text

   # commit df671f29401ab5238cc3fcc5d86023023ba2e63b
   # work tree dirty: M runs/signoff.csv
   view     irc_top.gds              6959614d46787451  layout-top   flow/common/merge_gds.py
   view     irc_top.lef              62734e55b479497c  handoff      flow/handoff/top_views.tcl
   view     irc_top_SS.lib           ca43146ac3404200  handoff      flow/handoff/top_views.tcl
   view     irc_top_FF.lib           bdebb92e633d8ed6  handoff      flow/handoff/top_views.tcl
   view     irc_top.v                cf52d4f50aa5bec6  handoff      flow/handoff/netlists.tcl
   view     irc_top_physical.v       2ee5dc78fe1c5d7e  handoff      flow/handoff/netlists.tcl
   view     irc_top_SS.spef          d8238527cffe021f  layout-top   flow/top/eco.tcl
   view     irc_top_func_SS.sdc      04565fece34800a1  handoff      flow/handoff/constraints.tcl
   view     irc_top.odb              142f3b146fc7d516  layout-top   flow/top/eco.tcl
   manifest: 34 views, 5 sources and 37 records at df671f29401a, work tree dirty

Not run
=======

The landing checks (``.ci/run``) were rehearsed on commit ``df671f2`` in a
fresh clone with an empty home folder: 6 passed, 0 failed.

- The kit has no LVS deck. The sign-off's LVS traced the GDS's metal and vias
  to the cells' pins and extracted no device.
- The kit has no antenna rules, so no antenna check ran.
- The memories have a typical-only timing view, so their timing at SS and FF
  is an estimate.
- The top's timing views were compared with top sign-off run 11 on a sample
  of 13 ports only (Jizera-IRC integration notes, section Hand-off views).
- The own checks time the clocks at SS only.
