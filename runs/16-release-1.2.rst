===========
Release 1.2
===========

Release 1.2 was built from commit ``2c79b0e`` by one ``make signoff
THREADS=8 SIGNOFF_THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone with an
empty ``HOME``. Its build folder held release 1.1's slice and top layouts and
their input hashes, and nothing else: the slice's and the release 1.1 top's
sources, scripts and constraints are those of release 1.1, so the content
hashes matched and neither level was laid out again. Release 1.1 showed that
these layouts are what its sources build from an empty folder
(runs/14-release-1.1.rst). The make call then copied and patched the sources,
synthesized the copy, ran both ECO stages (ECO run 5 repeated byte for byte:
the ECO's DEF has the same sha256 as in the development build), wrote every
timing view, ran the sign-off of the slice (slice sign-off run 31), of the
release 1.1 top (top sign-off run 16) and of the ECO's top (ECO sign-off run
3), and the project's checks.

What changed since 1.1
======================

- NULLED_COUNT and ERASED_COUNT, added by the ECO of runs/15-counters-eco.rst,
  with the specification, interface and integration notes written for them.
- eco/ holds the patches and the copy's design file, and
  ``signoff/irc_top_eco.toml`` the ECO's sign-off with a [frozen] table and
  its goals.
- The hand-off and ``make checks`` take the ECO's top. ``make checks`` adds
  the counter proof and the event paths, the scan check bounds the chains at
  3,499 flops, and the clock check gives the ECO's flops apart. ``make
  check-faults`` adds a saturating counter, which the proof must fail, and a
  chain over its bound.
- CI runs the patched copy's bench and mutants and the counter proof. A
  rehearsal on commit ``dd023a5`` in a fresh clone with an empty ``HOME``
  gave 8 passed, 0 failed in 21 minutes, beside a sign-off run on the same
  machine.
- The method summaries of the model check and the level comparison moved
  from their scripts into runs/13-models-and-levels.rst.

Sign-off
========

::

  SIGNOFF PASS irc_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  figures: ... cell_area_um2=2963.9 wire_length_um=5.783e+05 power_mw=138.15 period_ns=1.143
    setup_slack_ns=0.050625 hold_slack_ns=0.006603 timed_endpoints=20978 exceptions=10 ...
  SIGNOFF PASS irc_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
  figures: ... synth_cells=12521 ... cell_area_um2=3031.1 wire_length_um=5.9157e+05 power_mw=138.27
    period_ns=1.143 setup_slack_ns=0.041588 hold_slack_ns=9.9e-05 timed_endpoints=21250 ...
  PASS  frozen       5 of 5 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          6 of 6 items passed
  PASS  mutants      10 of 10 items passed
  PASS  drc          3 of 3 items passed
  PASS  goals        8 of 8 items passed
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS irc_top_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

The slice's and the release 1.1 top's recorded figures equal release 1.1's.
The ECO's figures are new rows of runs/signoff.csv, committed before the
release bars were run. The ECO's frozen figures: 553 cells added, 0 removed,
0 moved, 0 resized, 2,996 nets rerouted. Its mutants: 28 of 30 and 18 of 20
in control logic caught (93.3% and 90.0%). Clock slew at TT is 42.2 ps and
the IR drop 1.01% on the worse rail. The lock check is not applicable in a
clone that does not stand beside the specification's shared folder.

The project's checks in the same make call pass: scan shift (16 chains of
3,496 to 3,499 flops), the X check of the patched RTL, flat timing (setup
+12.4 ps at SS, hold +8.1 ps at FF), clocks, Vt (RVT 75.3% and 82.0% of the
placed cells), utilization, the model check (worst optimism 0.68, 0.65,
0.48 and 0.54 ps at slice SS, slice FF, top SS and top FF), the counter proof
and the event paths (worst segment +317.8 ps).

The release bars were run on the same build, each with its own ``--out``:

::

  SIGNOFF PASS irc_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS irc_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

Not done
========

* The ECO's target for the paths that it does not touch is missed (runs/15-counters-eco.rst).
  It was attempted once, so it is not yet listed in signoff/pending.
* The slice and the release 1.1 top were not laid out again from an empty
  build folder for this release. Their layouts were taken from the release
  1.1 build, as their unchanged content hashes allow.
* The release bars were not run on the release 1.1 top, whose sign-off
  configuration and layout are those of release 1.1 (top sign-off run 15).
* ``make check-faults`` and ``make handoff`` ran in the same clone after the
  sign-off runs: every bad input failed its check, and the manifest lists 34
  views at ``dff9381`` with the work tree clean. The views of the top are
  those of the ECO's layout.
