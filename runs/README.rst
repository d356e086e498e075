====
Runs
====

Each row is one run of the layout flow or of the sign-off command on the slice
(``irc_slice``). Slack is in ps: setup at SS and hold at the worse of SS and
FF, in both modes, on the stage's own parasitics (placement or global-route
estimates, or extraction after detailed routing). Area is the standard-cell
area without fill, decap and tap cells, in um2. The last column names the
record of each run that decided something.

.. list-table::
   :header-rows: 1
   :widths: 4 22 8 6 8 8 5 7 7 25

   * - run
     - stage reached
     - setup WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - cells
     - area
     - record
   * - 1
     - placement, five multipliers, ideal clocks
     - +79.7
     - 0
     - -9.0
     - 0
     - n/a
     - 30,861
     - 4,594
     - 01-slice-placement.rst
   * - 2
     - clock tree, memories wired to upper tree nets
     - -45.4
     - -45.4
     - -102.3
     - n/a
     - n/a
     - n/a
     - n/a
     - 02-slice-memory-clocks.rst
   * - 3
     - clock tree, memories behind own buffers, hold padded
     - +57.6
     - 0
     - +10.0
     - n/a
     - n/a
     - 32,489
     - 4,757
     - 02-slice-memory-clocks.rst
   * - 4
     - routed and filled, hold repaired on misses only
     - +56.9
     - 0
     - +4.9
     - 0
     - 0
     - 31,902
     - 4,712
     - 03-slice-first-route.rst
   * - 5
     - sign-off timing and layout of run 4
     - +67.1
     - 0
     - +4.2
     - 0
     - 0
     - 31,902
     - 4,712
     - 03-slice-first-route.rst
   * - 6
     - routed and filled, port buffers and slew margins
     - +42.0
     - 0
     - +2.7
     - 0
     - 0
     - 31,670
     - 4,698
     - 03-slice-first-route.rst
   * - 7
     - whole sign-off of run 6
     - +54.3
     - 0
     - +3.2
     - 0
     - 0
     - 31,670
     - 4,698
     - 04-slice-signoff-eco.rst
   * - 8
     - hold ECO on run 6, 8 ps margin
     - +42.0
     - 0
     - +8.1
     - 0
     - 0
     - 31,856
     - 4,709
     - 04-slice-signoff-eco.rst
   * - 9
     - whole sign-off of run 8
     - +54.3
     - 0
     - +6.9
     - 0
     - 0
     - 31,856
     - 4,709
     - 04-slice-signoff-eco.rst
   * - 10
     - flow again from the tree, router options in the stage hooks, ECO
     - +47.6
     - 0
     - +8.1
     - 0
     - 0
     - 31,910
     - 4,728
     - 05-slice-scan-enable-slew.rst
   * - 11
     - whole sign-off of run 10
     - +59.7
     - 0
     - +6.7
     - 0
     - 0
     - 31,910
     - 4,728
     - 05-slice-scan-enable-slew.rst
   * - 12
     - flow again, scan enable slew seen, 8 ps hold at global route, ECO
     - +51.5
     - 0
     - +8.1
     - 0
     - 0
     - 32,049
     - 4,734
     - 05-slice-scan-enable-slew.rst
   * - 13
     - whole sign-off of run 12
     - +62.6
     - 0
     - +6.9
     - 0
     - 0
     - 32,049
     - 4,734
     - 05-slice-scan-enable-slew.rst
   * - 14
     - whole sign-off of the slice rebuilt from an empty build folder
     - +62.6
     - 0
     - +6.9
     - 0
     - 0
     - 32,049
     - 4,734
     - 06-slice-clean-rebuild.rst
   * - 15
     - whole sign-off of the same slice after its GDS was written again, for the top
     - +62.6
     - 0
     - +6.9
     - 0
     - 0
     - 32,049
     - 4,734
     - 08-top-signoff.rst
   * - 16
     - flow again, supply pins in pieces about 11 um long, timing views unchanged
     - +51.5
     - 0
     - +8.1
     - 0
     - 0
     - 32,049
     - 4,734
     - 10-top-power-and-timing.rst
   * - 17
     - whole sign-off of run 16
     - +62.6
     - 0
     - +6.9
     - 0
     - 0
     - 32,049
     - 4,734
     - 10-top-power-and-timing.rst

Top runs
========

The top's layout runs 1 to 13 are tabled in 07-top-first-pass.rst, and its
sign-off runs 1 to 4 in 08-top-signoff.rst. The RTL freeze, with the frozen
outlines of both levels, is recorded in 09-rtl-freeze.rst. Top runs 15 to 18
and top sign-off runs 5 to 7, which met the IR drop and the timing and left
the slew limits open, are recorded in 10-top-power-and-timing.rst.
