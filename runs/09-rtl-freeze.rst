==========
RTL freeze
==========

The RTL is frozen at the state of rtl/ in which the slice signed off (slice
runs 14 and 15) and the top was routed (top runs 1 to 13). No run of the first
full pass called for a change to the logic: the misses that it found lay in
the floorplan, the constraints, the layout scripts and the top's grid. One
change is already called for by a failing test: the engine's latency
assertion fires in the top's gate-level runs before the first reset (top
sign-off run 4), and has to be armed by a reset. It touches no synthesized
logic. From here on a change to rtl/ needs a reason from a report, a review
or a failing test, given in its commit.

.. list-table:: Frozen outlines
   :header-rows: 1

   * - figure
     - slice (``irc_slice``)
     - top (``irc_top``)
   * - die
     - 107.568 x 114.480 um (12,314.4 um²)
     - 496.368 x 252.450 um (125,308.1 um²), aspect ratio 1.97
   * - core
     - 107.136 x 113.940 um
     - 495.936 x 251.910 um
   * - utilization
     - 54.07% by the floorplan's count, 56.40% at the end of placement (slice run 1)
     - the top's own cells in the strips, spine and channels
   * - strips, spine, channels
     -
     - west 28.080 um, east 8.208 um, spine 18.09 um, channels 9.936 um
   * - memories
     - two ``fakeram_256x128``, one ``fakeram7_256x32``
     - 24 in the eight slices

At five multipliers, the least number that the engine's schedule allows, the
slice has 30,861 placed cells at the end of placement (slice run 1), 10% over
the first estimate of 28,000, and 32,049 after routing and the hold ECO
(slice run 12).

Coverage joined the landing checks at the freeze (``make test`` runs the
sign-off's lock, design, bench, coverage and mutants checks on the top). The
figures at the freeze: lines 100%, branches 98.2%, mutants 90% caught in the
slice's sign-off run.

Changes after the freeze
------------------------

Release 1.3 folds release 1.2's function into rtl/. Release 1.2 added the
NULLED_COUNT and ERASED_COUNT counters (Jizera-IRC interface, section
Registers) as a functional ECO, whose RTL, model and testbench changes were
patches applied to a copy of the frozen sources. Release 1.3 lays both levels
out again with spare cells, so the counters have to stand in the sources that
the layout is built from. The patches are applied as they were, but for the
testbench's folder of test cases, which is ``tests/cases`` again: the RTL gains
``irc_event_counter`` and ``irc_event_stage`` and the changes to
``irc_cfg_pkg``, ``irc_cfg_regs`` and ``irc_top``, the model and the
testbench gain the counters and the ``activity_counters`` test, and the test
cases are written again by the model. They are equal to those that the
patched copy of release 1.2 wrote. The count delay that the interface states
does not change.
