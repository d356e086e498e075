====
Runs
====

Each row is one run of the layout flow or of the sign-off command, on the
slice (``irc_slice``) or on the top (``irc_top``). The slice's sign-off runs
are counted with its layout runs. The top's sign-off runs have a count of
their own, and each follows the top run whose layout it judged. The release
1.2 ECO on the routed top (``top ECO``) has its own counts of runs and
sign-off runs, and so has the release 1.4 ECO on the routed release 1.3 top
(``alarm ECO``).

Slack is in ps, setup at SS and hold at FF, in both modes, on the stage's own
parasitics (placement or global-route estimates, or extraction after detailed
routing) or on the sign-off's. It is the last figure that the record gives
for the run, so a run stopped in detailed routing gives its setup slack at
global routing. TNS is 0 wherever setup is met. Overflow is that of global
routing. DRC is the router's violations after detailed routing, or for a
sign-off run its DRC markers beyond the stock ones. Cells are placed cells as
the Jizera-IRC specification, section Size, defines them, and area is their
standard-cell area in um², both of the layout at the stage reached or, for a
sign-off run, of the layout that it judged. Where the record gives no figure,
the table says n/a.

The cells of slice runs 15 to 17, and of top runs 7, 11, 13 and 16 to 18 with
the sign-off runs that judged them, were counted on their layouts with
scripts/cell_count.py, and agree with the records where these give a count.
Every other figure comes from the record named in the last column, or from
runs/signoff.csv as it was committed with that record.

.. list-table::
   :header-rows: 1
   :widths: 5 7 24 7 6 7 8 6 7 6 17

   * - level
     - run
     - stage reached
     - setup WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - cells
     - area
     - record
   * - slice
     - 1
     - placement, ideal clocks
     - +79.7
     - 0
     - -9.0
     - n/a
     - n/a
     - 30,861
     - n/a
     - Run 1: slice placement at five multipliers
   * - slice
     - 2
     - clock tree, memories on upper tree nets
     - -45.4
     - -45.4
     - -54.3
     - n/a
     - n/a
     - n/a
     - n/a
     - Runs 2 and 3: memory clocks and hold
   * - slice
     - 3
     - clock tree, memories behind their own buffers, hold repaired on misses only
     - n/a
     - n/a
     - +5.2
     - n/a
     - n/a
     - 31,854
     - n/a
     - Runs 2 and 3: memory clocks and hold
   * - slice
     - 4
     - routed and filled
     - +56.9
     - 0
     - +4.9
     - 0
     - 0
     - 31,902
     - n/a
     - Runs 4 to 6: first routed slice and sign-off
   * - slice
     - 5
     - sign-off timing and layout groups on run 4
     - +67.1
     - 0
     - +4.2
     - n/a
     - n/a
     - 31,902
     - n/a
     - Runs 4 to 6: first routed slice and sign-off
   * - slice
     - 6
     - routed and filled, port buffers and slew margins
     - +42.0
     - 0
     - +2.7
     - n/a
     - 0
     - 31,670
     - 4,698
     - Runs 4 to 6: first routed slice and sign-off
   * - slice
     - 7
     - whole sign-off of run 6
     - +54.3
     - 0
     - +3.2
     - n/a
     - 0
     - 31,670
     - 4,698
     - Runs 7 to 9: whole sign-off, hold ECO, sign-off
   * - slice
     - 8
     - hold ECO on run 6, 8 ps margin
     - +42.0
     - 0
     - +8.1
     - n/a
     - 0
     - 31,856
     - n/a
     - Runs 7 to 9: whole sign-off, hold ECO, sign-off
   * - slice
     - 9
     - whole sign-off of run 8
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 31,856
     - n/a
     - Runs 7 to 9: whole sign-off, hold ECO, sign-off
   * - slice
     - 10
     - flow again from the clock tree, router options in the stage hooks, ECO
     - +47.6
     - 0
     - +8.1
     - n/a
     - n/a
     - 31,910
     - 4,728
     - Runs 10 to 13: scan enable slew and the final flow
   * - slice
     - 11
     - whole sign-off of run 10
     - +59.7
     - 0
     - +6.7
     - n/a
     - n/a
     - 31,910
     - 4,728
     - Runs 10 to 13: scan enable slew and the final flow
   * - slice
     - 12
     - flow again, scan enable slew repaired, 8 ps hold at global routing, ECO
     - +51.5
     - 0
     - +8.1
     - n/a
     - n/a
     - 32,049
     - 4,734
     - Runs 10 to 13: scan enable slew and the final flow
   * - slice
     - 13
     - whole sign-off of run 12
     - +62.6
     - 0
     - +6.9
     - n/a
     - 0
     - 32,049
     - 4,734
     - Runs 10 to 13: scan enable slew and the final flow
   * - slice
     - 14
     - rebuilt from an empty build folder, whole sign-off, SIGNOFF PASS
     - +62.6
     - 0
     - +6.9
     - n/a
     - 0
     - 32,049
     - 4,734
     - Run 14: the slice rebuilt and signed off
   * - slice
     - 15
     - sign-off of the slice GDS that top sign-off run 4 took, passed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 32,049
     - n/a
     - Top sign-off runs 1, 2 and 4
   * - slice
     - 16
     - flow again to the timing views, supply pins in pieces about 11 um long
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 32,049
     - n/a
     - Top runs 15 to 18 and top sign-off runs 5 to 7
   * - slice
     - 17
     - whole sign-off of run 16, SIGNOFF PASS
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 32,049
     - n/a
     - Top runs 15 to 18 and top sign-off runs 5 to 7
   * - top
     - 1
     - placement
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Top runs 1 to 13: from placement to routed
   * - top
     - 2
     - clock tree
     - -41.1
     - n/a
     - +5.1
     - n/a
     - n/a
     - n/a
     - n/a
     - Top runs 1 to 13: from placement to routed
   * - top
     - 3
     - clock tree, AHB pins reordered
     - -222.0
     - n/a
     - +5.2
     - n/a
     - n/a
     - n/a
     - n/a
     - Top runs 1 to 13: from placement to routed
   * - top
     - 4
     - global route, after its repair round
     - -1,934
     - n/a
     - -18.9
     - n/a
     - n/a
     - n/a
     - n/a
     - Top runs 1 to 13: from placement to routed
   * - top
     - 5
     - global route, after its repair round
     - -735.2
     - n/a
     - -16.6
     - 206,432
     - n/a
     - n/a
     - n/a
     - Top runs 1 to 13: from placement to routed
   * - top
     - 6
     - detailed route, no repair round at global routing
     - +20.4
     - 0
     - -19.2
     - n/a
     - 300
     - n/a
     - n/a
     - Top runs 1 to 13: from placement to routed
   * - top
     - 7
     - finish, GDS
     - +17.0
     - 0
     - -20.4
     - n/a
     - n/a
     - 19,105
     - n/a
     - Top runs 1 to 13: from placement to routed
   * - top
     - sign-off 1
     - sign-off of top run 7, failed
     - n/a
     - n/a
     - -25.1
     - n/a
     - n/a
     - 19,105
     - n/a
     - Top sign-off runs 1, 2 and 4
   * - top
     - 8
     - ECO for setup and hold, GDS
     - +17.0
     - 0
     - +8.1
     - n/a
     - n/a
     - n/a
     - n/a
     - Top runs 1 to 13: from placement to routed
   * - top
     - 9
     - stopped in the ECO's routing
     - +2.2
     - 0
     - -20.3
     - n/a
     - 20,907
     - n/a
     - n/a
     - Top runs 1 to 13: from placement to routed
   * - top
     - 10
     - stopped in detailed routing, limit repair at global routing
     - -87.9
     - n/a
     - -2.1
     - n/a
     - 41,927
     - n/a
     - n/a
     - Top runs 1 to 13: from placement to routed
   * - top
     - 11
     - ECO for setup and hold, GDS
     - +2.6
     - 0
     - +8.3
     - n/a
     - n/a
     - 18,783
     - n/a
     - Top runs 1 to 13: from placement to routed
   * - top
     - sign-off 2
     - sign-off of top run 11, stopped after six minutes
     - n/a
     - n/a
     - -1.8
     - n/a
     - n/a
     - 18,783
     - n/a
     - Top sign-off runs 1, 2 and 4
   * - top
     - 12
     - ECO with 15 ps hold margin, output buffers, GDS
     - -48.4
     - n/a
     - +6.7
     - n/a
     - n/a
     - n/a
     - n/a
     - Top runs 1 to 13: from placement to routed
   * - top
     - 13
     - ECO, LVT port buffers, GDS
     - -48.4
     - n/a
     - +15.0
     - n/a
     - n/a
     - 19,225
     - 2,819
     - Top runs 1 to 13: from placement to routed
   * - top
     - sign-off 4
     - sign-off of top run 13, SIGNOFF FAIL
     - +8.4
     - 0
     - +5.9
     - n/a
     - 0
     - 19,225
     - 2,819
     - Top sign-off runs 1, 2 and 4
   * - top
     - 14
     - stopped in detailed routing, wider straps
     - -304.9
     - n/a
     - n/a
     - n/a
     - 26
     - n/a
     - n/a
     - Top sign-off runs 1, 2 and 4
   * - top
     - 15
     - stopped in detailed routing, own straps over the slices
     - -346.8
     - n/a
     - -11.1
     - n/a
     - n/a
     - n/a
     - n/a
     - Top runs 15 to 18 and top sign-off runs 5 to 7
   * - top
     - 16
     - ECO, GDS, slice pins in pieces and feed points
     - -56.8
     - n/a
     - +15.1
     - n/a
     - n/a
     - 19,213
     - n/a
     - Top runs 15 to 18 and top sign-off runs 5 to 7
   * - top
     - sign-off 5
     - sign-off of top run 16
     - -3.4
     - n/a
     - n/a
     - n/a
     - n/a
     - 19,213
     - n/a
     - Top runs 15 to 18 and top sign-off runs 5 to 7
   * - top
     - 17
     - ECO with clock leaves moved, GDS
     - +6.8
     - 0
     - +15.0
     - n/a
     - n/a
     - 21,040
     - 3,136
     - Top runs 15 to 18 and top sign-off runs 5 to 7
   * - top
     - sign-off 6
     - sign-off of top run 17, SIGNOFF OPEN
     - +12.3
     - 0
     - +10.2
     - n/a
     - n/a
     - 21,040
     - 3,136
     - Top runs 15 to 18 and top sign-off runs 5 to 7
   * - top
     - 18
     - ECO with drivers sized up, GDS
     - +6.6
     - 0
     - +12.7
     - n/a
     - n/a
     - 21,065
     - 3,187
     - Top runs 15 to 18 and top sign-off runs 5 to 7
   * - top
     - sign-off 7
     - sign-off of top run 18, SIGNOFF OPEN
     - +24.0
     - 0
     - +10.0
     - n/a
     - n/a
     - 21,065
     - 3,187
     - Top runs 15 to 18 and top sign-off runs 5 to 7
   * - slice
     - 18
     - clock tree, port loads with 44 to 48 fF on inputs, 476 pins over the slew limit
     - +15.0
     - 0
     - +5.1
     - n/a
     - n/a
     - 32,547
     - n/a
     - Slice runs 18 to 22 and top runs 19 to 24: slew at its causes
   * - slice
     - 19
     - ECO, GDS, inputs at 24 fF, outline grown to 108.432 um
     - +35.8
     - 0
     - +8.1
     - n/a
     - 0
     - 32,919
     - n/a
     - Slice runs 18 to 22 and top runs 19 to 24: slew at its causes
   * - slice
     - 20
     - clock tree, outline frozen, scan outputs over 0.2 ns
     - +15.7
     - 0
     - +5.1
     - n/a
     - n/a
     - 32,749
     - n/a
     - Slice runs 18 to 22 and top runs 19 to 24: slew at its causes
   * - slice
     - 21
     - ECO, GDS and views, port loads of the top
     - +27.6
     - 0
     - +8.1
     - n/a
     - 0
     - 33,453
     - n/a
     - Slice runs 18 to 22 and top runs 19 to 24: slew at its causes
   * - slice
     - 22
     - sign-off of slice run 21, timing, clock and electrical checks only
     - +27.2
     - 0
     - +7.2
     - n/a
     - n/a
     - 33,453
     - n/a
     - Slice runs 18 to 22 and top runs 19 to 24: slew at its causes
   * - top
     - 19
     - ECO, scan pins under the strips, scan enable tree rebuilt
     - +17.1
     - 0
     - +15.0
     - n/a
     - 0
     - 18,336
     - n/a
     - Slice runs 18 to 22 and top runs 19 to 24: slew at its causes
   * - top
     - 20
     - ECO, scan enable trunk along the spine
     - -30.6
     - -66.5
     - +15.1
     - n/a
     - 0
     - 20,120
     - n/a
     - Slice runs 18 to 22 and top runs 19 to 24: slew at its causes
   * - top
     - 21
     - ECO, fabric reset net kept from hold repair, sizing repeated
     - +12.1
     - 0
     - +15.1
     - n/a
     - 0
     - 20,121
     - n/a
     - Slice runs 18 to 22 and top runs 19 to 24: slew at its causes
   * - top
     - sign-off 8
     - sign-off of top run 21, timing, clock and electrical checks only
     - +42.9
     - 0
     - +6.7
     - n/a
     - n/a
     - 20,121
     - n/a
     - Slice runs 18 to 22 and top runs 19 to 24: slew at its causes
   * - top
     - 22
     - stopped in the ECO
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Slice runs 18 to 22 and top runs 19 to 24: slew at its causes
   * - top
     - 23
     - ECO alone, slow nets and clock leaves split, three rounds
     - +12.1
     - 0
     - +15.1
     - n/a
     - 0
     - 20,126
     - n/a
     - Slice runs 18 to 22 and top runs 19 to 24: slew at its causes
   * - top
     - sign-off 9
     - sign-off of top run 23, timing, clock and electrical checks only
     - +7.8
     - 0
     - +7.0
     - n/a
     - n/a
     - 20,126
     - n/a
     - Slice runs 18 to 22 and top runs 19 to 24: slew at its causes
   * - top
     - 24
     - ECO alone, new cells join their regions, edges over 300 ps mended
     - +12.1
     - 0
     - +15.1
     - n/a
     - 0
     - 20,139
     - n/a
     - Slice runs 18 to 22 and top runs 19 to 24: slew at its causes
   * - top
     - sign-off 10
     - sign-off of top run 24, timing, clock and electrical checks only
     - +50.6
     - 0
     - +6.6
     - n/a
     - n/a
     - 20,139
     - n/a
     - Slice runs 18 to 22 and top runs 19 to 24: slew at its causes
   * - slice
     - 23
     - release build from an empty build folder: ECO, GDS and views
     - +27.6
     - 0
     - +8.1
     - 0
     - 0
     - 33,453
     - 4,820.6
     - Release 1.0
   * - slice
     - 24
     - sign-off of slice run 23, recorded, SIGNOFF PASS
     - +27.2
     - 0
     - +7.2
     - 0
     - 0
     - 33,453
     - 4,820.6
     - Release 1.0
   * - slice
     - 25
     - sign-off of slice run 23 with the release bars, SIGNOFF PASS
     - +27.2
     - 0
     - +7.2
     - 0
     - 0
     - 33,453
     - 4,820.6
     - Release 1.0
   * - top
     - 25
     - release build from an empty build folder: ECO and GDS, the same layout as top run 24
     - +12.1
     - 0
     - +15.1
     - 0
     - 0
     - 20,139
     - 2,963.9
     - Release 1.0
   * - top
     - sign-off 11
     - sign-off of top run 25, recorded, SIGNOFF PASS
     - +50.6
     - 0
     - +6.6
     - 0
     - 0
     - 20,139
     - 2,963.9
     - Release 1.0
   * - top
     - sign-off 12
     - sign-off of top run 25 with the release bars, SIGNOFF PASS
     - +50.6
     - 0
     - +6.6
     - 0
     - 0
     - 20,139
     - 2,963.9
     - Release 1.0
   * - slice
     - 26
     - layout again with the model procedures: the same layout as slice run 23, views unchanged
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 33,453
     - n/a
     - Top runs 26 to 31: timing models, the levels, and region joining
   * - slice
     - 27
     - views with measured check tables at 13 points, same layout
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 33,453
     - n/a
     - Top runs 26 to 31: timing models, the levels, and region joining
   * - top
     - 26
     - ECO and GDS, every ungrouped cell in a region joins in every stage
     - +4.7
     - 0
     - +15.1
     - 1
     - 0
     - 19,104
     - n/a
     - Top runs 26 to 31: timing models, the levels, and region joining
   * - top
     - 27
     - ECO and GDS, as run 26 on the slice views of slice run 26
     - +5.3
     - 0
     - +15.1
     - n/a
     - 0
     - 19,401
     - n/a
     - Top runs 26 to 31: timing models, the levels, and region joining
   * - top
     - sign-off 13
     - sign-off of top run 27, not recorded, SIGNOFF FAIL on record (setup and wire length)
     - +9.4
     - 0
     - +6.5
     - 0
     - 0
     - 19,401
     - 2,999.0
     - Top runs 26 to 31: timing models, the levels, and region joining
   * - top
     - 28
     - ECO and GDS, as run 27 on the views of slice run 27
     - +10.8
     - 0
     - +15.1
     - n/a
     - 0
     - 19,248
     - n/a
     - Top runs 26 to 31: timing models, the levels, and region joining
   * - top
     - 29
     - stopped in the ECO: its detailed routing left 31 violations
     - -289.4
     - -1,200.3
     - -26.1
     - n/a
     - 31
     - n/a
     - n/a
     - Top runs 26 to 31: timing models, the levels, and region joining
   * - top
     - 30
     - stopped after detailed routing with 10 violations
     - -151.9
     - -191.1
     - -20.0
     - 1
     - 10
     - n/a
     - n/a
     - Top runs 26 to 31: timing models, the levels, and region joining
   * - top
     - 31
     - as run 29 at 7 threads, stopped the same way
     - -289.4
     - -1,200.3
     - -26.1
     - n/a
     - 31
     - n/a
     - n/a
     - Top runs 26 to 31: timing models, the levels, and region joining
   * - slice
     - 28
     - release build from an empty build folder: the same layout and views as slice run 23
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 33,453
     - 4,820.6
     - Release 1.1
   * - slice
     - 29
     - sign-off of slice run 28, recorded, SIGNOFF PASS
     - +27.2
     - 0
     - +7.2
     - 0
     - 0
     - 33,453
     - 4,820.6
     - Release 1.1
   * - slice
     - 30
     - sign-off with the release bars on the same layout, SIGNOFF PASS
     - +27.2
     - 0
     - +7.2
     - 0
     - 0
     - 33,453
     - 4,820.6
     - Release 1.1
   * - top
     - 32
     - release build from an empty build folder: the same layout as top run 25
     - +12.1
     - 0
     - +15.1
     - 0
     - 0
     - 20,139
     - 2,963.9
     - Release 1.1
   * - top
     - sign-off 14
     - sign-off of top run 32, recorded, SIGNOFF PASS
     - +50.6
     - 0
     - +6.6
     - 0
     - 0
     - 20,139
     - 2,963.9
     - Release 1.1
   * - top
     - sign-off 15
     - sign-off with the release bars on the same layout, SIGNOFF PASS
     - +50.6
     - 0
     - +6.6
     - 0
     - 0
     - 20,139
     - 2,963.9
     - Release 1.1
   * - slice
     - 31
     - release 1.2 build, the layout of slice run 28, recorded, SIGNOFF PASS
     - +27.2
     - 0
     - +7.2
     - 0
     - 0
     - 33,453
     - 4,820.6
     - Release 1.2
   * - slice
     - 32
     - sign-off with the release bars on the same layout, SIGNOFF PASS
     - +27.2
     - 0
     - +7.2
     - 0
     - 0
     - 33,453
     - 4,820.6
     - Release 1.2
   * - top
     - sign-off 16
     - release 1.2 build, the release 1.1 top of top run 32, recorded, SIGNOFF PASS
     - +50.6
     - 0
     - +6.6
     - 0
     - 0
     - 20,139
     - 2,963.9
     - Release 1.2
   * - top ECO
     - 1
     - ECO global route, counters spread, ripple increment after the event
     - -642.8
     - -14,356.5
     - -26.7
     - n/a
     - n/a
     - 20,999
     - n/a
     - ECO runs 1 to 5: the activity counters
   * - top ECO
     - 2
     - ECO global route, increment selected by the event, counters in free rows
     - +11.3
     - 0
     - -15.8
     - n/a
     - n/a
     - 20,915
     - n/a
     - ECO runs 1 to 5: the activity counters
   * - top ECO
     - 3
     - ECO global route, local leaf groups, x2 counter flops
     - +11.3
     - 0
     - -32.1
     - n/a
     - n/a
     - 20,899
     - n/a
     - ECO runs 1 to 5: the activity counters
   * - top ECO
     - 4
     - ECO detailed route, limits repaired on the placement estimate
     - +12.3
     - 0
     - +8.5
     - n/a
     - 0
     - 20,692
     - n/a
     - ECO runs 1 to 5: the activity counters
   * - top ECO
     - sign-off 1
     - sign-off of ECO run 4, FAIL (parasitics, hold, power)
     - n/a
     - n/a
     - -2.0
     - 0
     - n/a
     - 20,692
     - n/a
     - ECO runs 1 to 5: the activity counters
   * - top ECO
     - 5
     - ECO detailed route, joined nets routed again whole
     - +12.3
     - 0
     - +8.5
     - n/a
     - 0
     - 20,692
     - 3,031.1
     - ECO runs 1 to 5: the activity counters
   * - top ECO
     - sign-off 2
     - sign-off of ECO run 5, all but the record pass
     - +41.6
     - 0
     - +0.1
     - 0
     - 0
     - 20,692
     - 3,031.1
     - ECO runs 1 to 5: the activity counters
   * - top ECO
     - sign-off 3
     - release 1.2 build, ECO run 5 repeated, recorded, SIGNOFF PASS
     - +41.6
     - 0
     - +0.1
     - 0
     - 0
     - 20,692
     - 3,031.1
     - Release 1.2
   * - top ECO
     - sign-off 4
     - sign-off with the release bars on the same layout
     - +41.6
     - 0
     - +0.1
     - 0
     - 0
     - 20,692
     - 3,031.1
     - Release 1.2
   * - top ECO
     - 6
     - ECO detailed route with every routed net held, stopped: 33 pins without access
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 20,692
     - n/a
     - ECO runs 6 to 15: the paths the ECO does not touch
   * - top ECO
     - 7
     - held route, nets over new cells routed again, stopped at 100 to 300 violations
     - n/a
     - n/a
     - n/a
     - n/a
     - 100 to 300
     - 20,692
     - n/a
     - ECO runs 6 to 15: the paths the ECO does not touch
   * - top ECO
     - 8
     - held route, then every wire free, stopped at one spacing fault
     - n/a
     - n/a
     - n/a
     - n/a
     - 1
     - 20,692
     - n/a
     - ECO runs 6 to 15: the paths the ECO does not touch
   * - top ECO
     - 9
     - mend within 3 um of the violations, leaf buffers sized, stopped by a script error
     - n/a
     - n/a
     - n/a
     - n/a
     - 196
     - 20,692
     - n/a
     - ECO runs 6 to 15: the paths the ECO does not touch
   * - top ECO
     - 10
     - mend within 3 um, routed
     - -31.7
     - -31.7
     - -16.1
     - n/a
     - 0
     - 20,692
     - n/a
     - ECO runs 6 to 15: the paths the ECO does not touch
   * - top ECO
     - 11
     - clock nets held throughout, stopped at one short
     - n/a
     - n/a
     - n/a
     - n/a
     - 1
     - 20,692
     - n/a
     - ECO runs 6 to 15: the paths the ECO does not touch
   * - top ECO
     - 12
     - clock nets free in the mend, routed
     - -71.7
     - -71.7
     - -22.8
     - n/a
     - 0
     - 20,692
     - n/a
     - ECO runs 6 to 15: the paths the ECO does not touch
   * - top ECO
     - 13
     - clock nets free where a violation names them, routed first
     - -37.3
     - -37.3
     - -6.4
     - n/a
     - 0
     - 20,692
     - n/a
     - ECO runs 6 to 15: the paths the ECO does not touch
   * - top ECO
     - 14
     - changed clock nets routed alone first, then held route
     - -53.7
     - -53.7
     - -11.8
     - n/a
     - 0
     - 20,692
     - n/a
     - ECO runs 6 to 15: the paths the ECO does not touch
   * - top ECO
     - 15
     - held wires widened by their rule's extra spacing
     - -45.3
     - -45.3
     - +9.2
     - n/a
     - 0
     - 20,692
     - n/a
     - ECO runs 6 to 15: the paths the ECO does not touch
   * - slice
     - 33
     - new machine, empty build folder, the layout of slice run 28, SIGNOFF PASS
     - +27.2
     - 0
     - +7.2
     - 0
     - 0
     - 33,453
     - 4,820.6
     - ECO runs 6 to 15: the paths the ECO does not touch
   * - top
     - sign-off 17
     - new machine, empty build folder, the release 1.1 top of top run 32, SIGNOFF PASS
     - +50.6
     - 0
     - +6.6
     - 0
     - 0
     - 20,139
     - 2,963.9
     - ECO runs 6 to 15: the paths the ECO does not touch
   * - slice
     - 34
     - make signoff of cf2d3d8, recorded, SIGNOFF PASS
     - +27.2
     - 0
     - +7.2
     - 0
     - 0
     - 33,453
     - 4,820.6
     - ECO runs 6 to 15: the paths the ECO does not touch
   * - top
     - sign-off 18
     - make signoff of cf2d3d8, recorded, SIGNOFF PASS
     - +50.6
     - 0
     - +6.6
     - 0
     - 0
     - 20,139
     - 2,963.9
     - ECO runs 6 to 15: the paths the ECO does not touch
   * - top ECO
     - sign-off 5
     - make signoff of cf2d3d8, the layout of ECO run 5, recorded, SIGNOFF PASS
     - +41.6
     - 0
     - +0.1
     - 0
     - 0
     - 20,692
     - 3,031.1
     - ECO runs 6 to 15: the paths the ECO does not touch
   * - slice
     - 35
     - first layout with spare cells (17 clusters), router's extraction
     - +19.8
     - 0
     - +8.1
     - n/a
     - n/a
     - n/a
     - n/a
     - runs/18-release-1.3.rst
   * - slice
     - 36
     - sign-off of slice run 35 with slack, electrical, structure, equivalence and clocks only, SIGNOFF FAIL on two bare inputs
     - +22.2
     - 0
     - +6.6
     - 0
     - n/a
     - n/a
     - n/a
     - runs/18-release-1.3.rst
   * - slice
     - 37
     - bare inputs buffered in the ECO stage, no DC clock gates, router's extraction
     - +39.9
     - 0
     - +8.2
     - n/a
     - n/a
     - 33,424
     - n/a
     - runs/18-release-1.3.rst
   * - slice
     - 38
     - sign-off of slice run 37 with slack, electrical and structure only, passed
     - +46.5
     - 0
     - +7.6
     - 0
     - n/a
     - 33,424
     - n/a
     - runs/18-release-1.3.rst
   * - top
     - 33
     - first top with spare cells (20 clusters), router's extraction
     - +19.6
     - 0
     - +15.1
     - n/a
     - n/a
     - n/a
     - n/a
     - runs/18-release-1.3.rst
   * - top
     - 34
     - 24 clusters; register skew 80.9 ps at SS after the ECO stage
     - +4.4
     - 0
     - +15.1
     - n/a
     - n/a
     - n/a
     - n/a
     - runs/18-release-1.3.rst
   * - top
     - 35
     - skew bound of 15 ps for the tree builder, stopped after the clock tree, whose tree was that of run 34
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - runs/18-release-1.3.rst
   * - top
     - 36
     - mended leaves' parents and late clock branches sized up in the ECO stage, skew 40.9 ps
     - +4.4
     - 0
     - +15.0
     - n/a
     - n/a
     - n/a
     - n/a
     - runs/18-release-1.3.rst
   * - top
     - sign-off 19
     - sign-off of top run 36 with slack, electrical, clocks, structure, crossings, equivalence, RTL and placement only, SIGNOFF FAIL on one scan enable slew
     - +63.7
     - 0
     - +4.0
     - 0
     - n/a
     - n/a
     - 3,031.8
     - runs/18-release-1.3.rst
   * - top
     - 37
     - scan enable trunk hops of 120 um and a hold margin of 20 ps, stopped in the ECO stage on a sized clock buffer over a tap
     - +30.6
     - 0
     - -7.8
     - n/a
     - n/a
     - n/a
     - n/a
     - runs/18-release-1.3.rst
   * - top
     - 38
     - the ECO stage of top run 37 run again with both mended, skew 52.6 ps
     - +3.3
     - 0
     - +15.5
     - n/a
     - n/a
     - 21,576
     - n/a
     - runs/18-release-1.3.rst
   * - top
     - sign-off 20
     - sign-off of top run 38 with slack, electrical and clocks only, passed
     - +72.3
     - 0
     - +9.4
     - 0
     - n/a
     - 21,576
     - n/a
     - runs/18-release-1.3.rst
   * - slice
     - 39
     - make signoff of f86a59c from an empty build folder, recorded, SIGNOFF PASS
     - +46.5
     - 0
     - +7.6
     - 0
     - 0
     - 33,424
     - 4,820.1
     - runs/18-release-1.3.rst
   * - top
     - 39
     - release build of f86a59c from an empty build folder, the layout of top run 38
     - +3.3
     - 0
     - +15.5
     - 0
     - 0
     - 21,576
     - n/a
     - runs/18-release-1.3.rst
   * - top
     - sign-off 21
     - make signoff of f86a59c, the layout of top run 39, recorded, SIGNOFF PASS
     - +72.3
     - 0
     - +9.4
     - 0
     - 0
     - 21,576
     - 3,060.5
     - runs/18-release-1.3.rst
   * - slice
     - 40
     - sign-off with the release bars on the layout of slice run 39, SIGNOFF PASS
     - +46.5
     - 0
     - +7.6
     - 0
     - 0
     - 33,424
     - 4,820.1
     - runs/18-release-1.3.rst
   * - top
     - sign-off 22
     - sign-off with the release bars on the layout of top run 39, SIGNOFF PASS
     - +72.3
     - 0
     - +9.4
     - 0
     - 0
     - 21,576
     - 3,060.5
     - runs/18-release-1.3.rst
   * - top
     - 40
     - clock tree stage of top run 38's placement with the spare flops' clocks taken off, an experiment: mean insertion 463.2 ps at SS, spread 69.5 ps
     - +40.8
     - 0
     - +5.2
     - n/a
     - n/a
     - 19,449
     - n/a
     - runs/18-release-1.3.rst
   * - top
     - 41
     - tree built without the data paths, to the ECO stage: insertion 428.2 ps at SS, skew 52.2 ps, 1,897 hold cells
     - -11.4
     - -11.4
     - +20.0
     - n/a
     - 0
     - 19,961
     - n/a
     - runs/18-release-1.3.rst
   * - top
     - 42
     - clock tree stage with no skew on purpose, an experiment: insertion 415.6 ps, spread 84.5 ps, clock slew 191.6 ps at a register
     - +45.2
     - 0
     - +5.0
     - n/a
     - n/a
     - 19,546
     - n/a
     - runs/18-release-1.3.rst
   * - top
     - 43
     - clock tree stage with no skew on purpose between registers: the tree of top run 38
     - +21.9
     - 0
     - +5.2
     - n/a
     - n/a
     - 19,671
     - n/a
     - runs/18-release-1.3.rst
   * - top
     - 44
     - clock tree stage with no tree waiting for another: the tree of top run 38
     - +21.9
     - 0
     - +5.2
     - n/a
     - n/a
     - 19,671
     - n/a
     - runs/18-release-1.3.rst
   * - top
     - 45
     - the router's tree evener on top run 38's routed layout, with and without the data paths: no cell changed
     - +30.6
     - 0
     - -7.8
     - n/a
     - n/a
     - n/a
     - n/a
     - runs/18-release-1.3.rst
   * - top
     - 46
     - ECO stage of top run 38 with the fabric reset's paths from pin to pin kept from hold repair
     - +30.6
     - 0
     - +2.4
     - n/a
     - 0
     - 21,178
     - n/a
     - runs/18-release-1.3.rst
   * - top
     - sign-off 23
     - sign-off of top run 46 with slack, electrical and clocks only, passed
     - +99.5
     - 0
     - +9.1
     - 0
     - n/a
     - 21,178
     - n/a
     - runs/18-release-1.3.rst
   * - top
     - 47
     - as top run 46, with these paths then padded to a hold margin of 10 ps
     - +2.0
     - 0
     - +15.9
     - n/a
     - 0
     - 21,184
     - n/a
     - runs/18-release-1.3.rst
   * - top
     - 48
     - as top run 47, with a last setup repair that only sizes cells
     - +9.5
     - 0
     - +15.2
     - n/a
     - 0
     - 21,183
     - n/a
     - runs/18-release-1.3.rst
   * - top
     - sign-off 24
     - sign-off of top run 48 with slack, electrical and clocks only, passed
     - +78.1
     - 0
     - +9.3
     - 0
     - n/a
     - 21,183
     - n/a
     - runs/18-release-1.3.rst
   * - slice
     - 41
     - make signoff of 78784ae from an empty build folder, the layout of slice run 39 again, recorded, SIGNOFF PASS
     - +46.5
     - 0
     - +7.6
     - 0
     - 0
     - 33,424
     - 4,820.1
     - runs/18-release-1.3.rst
   * - top
     - 49
     - release build of 78784ae from an empty build folder, the layout of top run 48
     - +9.5
     - 0
     - +15.2
     - 0
     - 0
     - 21,567
     - n/a
     - runs/18-release-1.3.rst
   * - top
     - sign-off 25
     - make signoff of 78784ae, the layout of top run 49, recorded, SIGNOFF PASS
     - +78.1
     - 0
     - +9.3
     - 0
     - 0
     - 21,567
     - 3,060.9
     - runs/18-release-1.3.rst
   * - slice
     - 42
     - sign-off with the release bars on the layout of slice run 41, SIGNOFF PASS
     - +46.5
     - 0
     - +7.6
     - 0
     - 0
     - 33,424
     - 4,820.1
     - runs/18-release-1.3.rst
   * - top
     - sign-off 26
     - sign-off with the release bars on the layout of top run 49, SIGNOFF PASS
     - +78.1
     - 0
     - +9.3
     - 0
     - 0
     - 21,567
     - 3,060.9
     - runs/18-release-1.3.rst
   * - slice
     - 43
     - sign-off of the release 1.4 build, layout equal to slice run 41, SIGNOFF PASS
     - +46.5
     - 0
     - +7.6
     - 0
     - 0
     - 33,424
     - 4,820.1
     - runs/19-release-1.4.rst
   * - top
     - 50
     - release 1.3 top of the release 1.4 build, DEF equal to top run 49
     - +9.5
     - 0
     - +15.2
     - 0
     - 0
     - 21,567
     - 3,060.9
     - runs/19-release-1.4.rst
   * - top
     - sign-off 27
     - sign-off of top run 50, SIGNOFF PASS
     - +78.1
     - 0
     - +9.3
     - 0
     - 0
     - 21,567
     - 3,060.9
     - runs/19-release-1.4.rst
   * - alarm ECO
     - 1 to 3
     - first spare mappings, event buffered at tap A
     - -181.2 to -23.6
     - n/a
     - +15.2
     - n/a
     - 3 to 7
     - 21,567
     - 3,060.9
     - runs/19-release-1.4.rst
   * - alarm ECO
     - 4
     - mend rounds round the faults; event net left open, stopped
     - n/a
     - n/a
     - n/a
     - n/a
     - 1
     - 21,567
     - 3,060.9
     - runs/19-release-1.4.rst
   * - alarm ECO
     - 5
     - event from the counters' step gate
     - -23.6
     - -23.6
     - +15.2
     - n/a
     - 0
     - 21,567
     - 3,060.9
     - runs/19-release-1.4.rst
   * - alarm ECO
     - 6 to 10
     - decodes from strong nets, bit 1 on its slack input
     - +9.5
     - 0
     - +15.2
     - n/a
     - 0
     - 21,567
     - 3,060.9
     - runs/19-release-1.4.rst
   * - alarm ECO
     - 11
     - STATUS write from strong nets
     - +9.5
     - 0
     - +15.2
     - n/a
     - 0
     - 21,567
     - 3,060.9
     - runs/19-release-1.4.rst
   * - alarm ECO
     - 12
     - twice the spacing on every layer; stopped
     - n/a
     - n/a
     - n/a
     - n/a
     - 300 to 500
     - 21,567
     - 3,060.9
     - runs/19-release-1.4.rst
   * - alarm ECO
     - 13, 14
     - twice the spacing on M4 and M5 (run 13 without it by a wrong rule)
     - +9.5
     - 0
     - +15.2
     - n/a
     - 0
     - 21,567
     - 3,060.9
     - runs/19-release-1.4.rst
   * - alarm ECO
     - 15, 17, 18
     - and a 0.15 um keep-out from the clock trunks; run 18 the release build
     - +9.5
     - 0
     - +15.2
     - n/a
     - 0
     - 21,567
     - 3,060.9
     - runs/19-release-1.4.rst
   * - alarm ECO
     - 16
     - keep-out round the gated clock leaves; stopped
     - n/a
     - n/a
     - n/a
     - n/a
     - 1,832
     - 21,567
     - 3,060.9
     - runs/19-release-1.4.rst
   * - alarm ECO
     - sign-off 1
     - partial, ECO run 10: frozen M1 and two slews over 0.32 ns
     - +78.1
     - 0
     - +9.3
     - n/a
     - 0
     - 21,567
     - 3,060.9
     - runs/19-release-1.4.rst
   * - alarm ECO
     - sign-off 2 to 5
     - partial, ECO runs 11, 13, 14 and 15: slack, electrical, clocks, parasitics
     - +78.1
     - 0
     - +9.3
     - n/a
     - n/a
     - 21,567
     - 3,060.9
     - runs/19-release-1.4.rst
   * - alarm ECO
     - sign-off 6
     - partial, ECO run 15: equiv, rtl, structure, crossings pass; frozen open
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 21,567
     - 3,060.9
     - runs/19-release-1.4.rst
   * - alarm ECO
     - sign-off 7
     - sign-off of ECO run 18, SIGNOFF OPEN (frozen M1, a tool row)
     - +78.1
     - 0
     - +9.3
     - 0
     - 0
     - 21,567
     - 3,060.9
     - runs/19-release-1.4.rst
   * - slice
     - 44
     - release 1.5 RTL, stopped by the flow's setup check at global routing
     - -29.2
     - -56.6
     - +8.0
     - n/a
     - n/a
     - 33,463
     - n/a
     - runs/20-release-1.5.rst
   * - slice
     - 45
     - a second repair round at global routing; routed, ECO stage
     - +31.5
     - 0
     - +8.1
     - n/a
     - 0
     - 33,515
     - n/a
     - runs/20-release-1.5.rst
   * - slice
     - 46
     - sign-off of slice run 45, every check passes but the record (not recorded)
     - +33.6
     - 0
     - +7.0
     - n/a
     - 0
     - 33,515
     - 4,862.1
     - runs/20-release-1.5.rst
   * - top
     - 51
     - release 1.5 RTL with the first slave mend; stopped in the ECO stage by a change of the slave
     - +22.5
     - 0
     - -21.3
     - n/a
     - n/a
     - n/a
     - n/a
     - runs/20-release-1.5.rst
   * - top
     - 52
     - release 1.5 RTL; the ECO stage's hold repair puts an HB4 on u_egress.a_data[62]
     - -23.0
     - -94.0
     - +20.0
     - n/a
     - 0
     - 20,792
     - n/a
     - runs/20-release-1.5.rst
   * - top
     - sign-off 28
     - sign-off of top run 52, setup missed by 21.8 ps on u_egress.a_data[62]; stopped
     - -21.8
     - n/a
     - n/a
     - n/a
     - n/a
     - 20,792
     - n/a
     - runs/20-release-1.5.rst
   * - top
     - 53
     - ECO stage alone on top run 52, -setup_margin 40 on the hold repair: no change
     - -23.0
     - -94.0
     - +20.0
     - n/a
     - 0
     - 20,792
     - n/a
     - runs/20-release-1.5.rst
   * - top
     - 54
     - ECO stage alone on top run 52, HB1 and HB2 only for hold: two HB2 in series
     - -24.2
     - -117.0
     - +20.0
     - n/a
     - 0
     - n/a
     - n/a
     - runs/20-release-1.5.rst
   * - top
     - 55
     - ECO stage alone on top run 52, hold buffers taken back
     - -23.0
     - -63.2
     - +20.0
     - n/a
     - 0
     - 20,789
     - n/a
     - runs/20-release-1.5.rst
   * - top
     - 56
     - the full top with the take-back, its DEF equal to top run 55's
     - -23.0
     - -63.2
     - +20.0
     - n/a
     - 0
     - 20,789
     - n/a
     - runs/20-release-1.5.rst
   * - top
     - sign-off 29
     - sign-off of top run 56, every check run passes; stopped in DRC when the release build started
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 20,789
     - n/a
     - runs/20-release-1.5.rst
   * - slice
     - 47
     - make signoff of 4e66b3c from an empty build folder, DEF equal to slice run 45, recorded, SIGNOFF PASS
     - +33.6
     - 0
     - +7.0
     - n/a
     - 0
     - 33,515
     - 4,862.1
     - runs/20-release-1.5.rst
   * - top
     - 57
     - release build of 4e66b3c, DEF equal to top run 56
     - -23.0
     - -63.2
     - +20.0
     - n/a
     - 0
     - 20,789
     - n/a
     - runs/20-release-1.5.rst
   * - top
     - sign-off 30
     - sign-off of top run 57, recorded, SIGNOFF PASS; make checks then stopped on the scan bound and the flat timing
     - +33.1
     - 0
     - +14.6
     - n/a
     - 0
     - 20,789
     - 3,057.0
     - runs/20-release-1.5.rst
   * - top
     - 58
     - fabric clock's delay chain trimmed after the clock tree stage's repairs
     - -5.3
     - -10.5
     - +20.1
     - n/a
     - 0
     - n/a
     - n/a
     - runs/20-release-1.5.rst
   * - top
     - 59
     - and the fabric reset's port buffer kept in the fabric region
     - +7.7
     - 0
     - +12.4
     - n/a
     - 0
     - n/a
     - n/a
     - runs/20-release-1.5.rst
   * - top
     - sign-off 31
     - partial, top run 59: one slew of 363 ps on a split spine net
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - runs/20-release-1.5.rst
   * - top
     - 60
     - ECO stage alone on top run 57, buffers of the fabric reset pin moved beside it
     - +12.9
     - 0
     - +4.9
     - n/a
     - 0
     - n/a
     - n/a
     - runs/20-release-1.5.rst
   * - top
     - sign-off 32
     - partial, top run 60: slack and electrical pass
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - runs/20-release-1.5.rst
   * - slice
     - 48
     - make signoff of e2afb9f from an empty build folder, DEF equal to slice run 47, recorded, SIGNOFF PASS
     - +33.6
     - 0
     - +7.0
     - n/a
     - 0
     - 33,515
     - 4,862.1
     - runs/20-release-1.5.rst
   * - top
     - 61
     - release build of e2afb9f, DEF equal to top run 60
     - +12.9
     - 0
     - +4.9
     - n/a
     - 0
     - 20,789
     - n/a
     - runs/20-release-1.5.rst
   * - top
     - sign-off 33
     - make signoff of e2afb9f, the layout of top run 61, recorded, SIGNOFF PASS
     - +33.1
     - 0
     - +14.6
     - n/a
     - 0
     - 20,789
     - 3,057.0
     - runs/20-release-1.5.rst
   * - slice
     - 49
     - sign-off with the release bars on the layout of slice run 48, SIGNOFF PASS
     - +33.6
     - 0
     - +7.0
     - n/a
     - 0
     - 33,515
     - 4,862.1
     - runs/20-release-1.5.rst
   * - top
     - sign-off 34
     - sign-off with the release bars on the layout of top run 61, SIGNOFF PASS
     - +33.1
     - 0
     - +14.6
     - n/a
     - 0
     - 20,789
     - 3,057.0
     - runs/20-release-1.5.rst
   * - top
     - 62
     - clock tree to ECO on top run 61's placement: the slices' trunk, the measured delay chain, -max_skew 69 -useful_skew 0
     - +21.1
     - 0
     - -4.6
     - 1
     - 0
     - 20,858
     - n/a
     - runs/21-release-1.6.rst
   * - top
     - 63
     - as top run 62 with -max_skew 35
     - +9.7
     - 0
     - +20.0
     - 0
     - 0
     - 19,642
     - n/a
     - runs/21-release-1.6.rst
   * - top
     - 64
     - as top run 62 with skew on purpose; the same layout
     - +21.1
     - 0
     - -4.6
     - 1
     - 0
     - 20,858
     - n/a
     - runs/21-release-1.6.rst
   * - top
     - 65
     - as top run 62 with -sink_clustering_max_diameter 40, also made by make layout-top
     - +15.6
     - 0
     - +13.6
     - 0
     - 0
     - 20,993
     - n/a
     - runs/21-release-1.6.rst
   * - top
     - sign-off 35
     - partial, top run 65: one slew of 410 ps at a split buffer
     - +38.4
     - 0
     - +12.3
     - n/a
     - n/a
     - n/a
     - n/a
     - runs/21-release-1.6.rst
   * - top
     - 66
     - ECO stage alone on top run 65, four slew rounds: 415.9 ps left
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - runs/21-release-1.6.rst
   * - top
     - 67
     - ECO stage alone on top run 65, split buffers' places printed
     - +15.6
     - 0
     - +13.6
     - n/a
     - 0
     - 20,993
     - n/a
     - runs/21-release-1.6.rst
   * - top
     - 68
     - ECO stage alone on top run 65, split buffers dont_touch; the same layout
     - +15.6
     - 0
     - +13.6
     - n/a
     - 0
     - 20,993
     - n/a
     - runs/21-release-1.6.rst
   * - top
     - 69
     - ECO stage alone on top run 65, split buffers held FIRM through the repairs
     - +28.3
     - 0
     - +13.6
     - n/a
     - 0
     - 20,946
     - n/a
     - runs/21-release-1.6.rst
   * - top
     - 70
     - make layout-top of 6835ab9, DEF equal to top run 69
     - +28.3
     - 0
     - +13.6
     - 0
     - 0
     - 20,946
     - n/a
     - runs/21-release-1.6.rst
   * - top
     - sign-off 36
     - partial, top run 70: slack, electrical, clocks and parasitics pass
     - +85.9
     - 0
     - +10.4
     - n/a
     - n/a
     - n/a
     - n/a
     - runs/21-release-1.6.rst
   * - slice
     - 50
     - make signoff of 6835ab9, DEF equal to slice run 48, recorded, SIGNOFF PASS
     - +33.6
     - 0
     - +7.0
     - n/a
     - 0
     - 33,515
     - 4,862.1
     - runs/21-release-1.6.rst
   * - top
     - 71
     - release build of 6835ab9, DEF equal to top run 70
     - +28.3
     - 0
     - +13.6
     - 0
     - 0
     - 20,946
     - n/a
     - runs/21-release-1.6.rst
   * - top
     - sign-off 37
     - make signoff of 6835ab9, the layout of top run 71, recorded, SIGNOFF PASS
     - +85.9
     - 0
     - +10.4
     - n/a
     - 0
     - 20,946
     - 3,069.3
     - runs/21-release-1.6.rst
   * - slice
     - 51
     - sign-off with the release bars on the layout of slice run 50, SIGNOFF PASS
     - +33.6
     - 0
     - +7.0
     - n/a
     - 0
     - 33,515
     - 4,862.1
     - runs/21-release-1.6.rst
   * - top
     - sign-off 38
     - sign-off with the release bars on the layout of top run 71, SIGNOFF PASS
     - +85.9
     - 0
     - +10.4
     - n/a
     - 0
     - 20,946
     - 3,069.3
     - runs/21-release-1.6.rst
