=============================
Jizera-IRC integration notes
=============================

Jizera-IRC is a hardened block of 496.368 x 252.450 um with bins in on the west
edge, bins out on the east edge, its AHB-Lite slave, interrupt, clocks and
resets on the north edge, and its scan pins on the south edge. It abuts the
FFT engine on its west edge and drives the channel estimator east across a
channel. Inside are eight hardened ``irc_slice`` partitions under ``irc_top``.
The SoC holds two of these blocks. Its ports and registers are specified in
the Jizera-IRC interface, and its outline in the Jizera-IRC floorplan and
clocking.

These notes give release 1.6. Its RTL is release 1.5's, which holds release
1.4's erase alarm, a floor step that rounds a rise up and the AHB slave's
handling of a fabric reset (section Programming). Release 1.6 lays the top out
again with a new clock tree (section Clocks), and keeps release 1.5's slice
layout, pins, outline, clocks and budgets.

Each layout figure below names the run that measured it, as the table of runs
counts them. The figures are those of release 1.6, from one ``make signoff``
of its commit from an empty build folder (slice run 50, top sign-off run 37,
and the project's checks on the same layouts). Every level of that build
passes sign-off (SIGNOFF PASS). The memories have a typical-only timing view,
so every figure of the slice's timing is an estimate (section Memories).

Masks
-----

Release 1.6 is a full new mask set, base-layer revision D: its slices are
drawn as in release 1.5, and its top is new. Parts of release 1.4 carry
release 1.3's masks but eight, from V1 to M5.

.. list-table:: Masks by release
   :header-rows: 1
   :widths: 12 18 70

   * - release
     - revision
     - masks
   * - 1.3
     - B
     - full set
   * - 1.4
     - B1
     - release 1.3's, with V1, M2, V2, M3, V3, M4, V4 and M5 made again
   * - 1.5
     - C
     - full set
   * - 1.6
     - D
     - full set

Release 1.5 is built from commit ``e2afb9f`` and release 1.4 from commit
``aa740dc`` (``git checkout``, then ``make signoff``), and release 1.3 from
the tag ``release-1.3``.


Pins
====

All signal pins stand at the die edge. A pin on M4 is 0.128 um deep and
0.024 um wide, and a pin on M7 is 0.032 um wide and 0.128 um deep. The
positions are the pin centres, with the origin at the south-west corner of the
die, as the block's LEF abstract of top run 71 gives them. Each bus runs from
bit 0 at the first position to its top bit at the last.

.. list-table:: Pins of ``irc_top``, top run 71
   :header-rows: 1
   :widths: 34 10 8 48

   * - ports
     - edge
     - layer
     - position (um)
   * - ``bin_in_valid``
     - west
     - M4
     - y = 96.252
   * - ``bin_in_tag[19:0]``
     - west
     - M4
     - y = 96.636 to 104.364
   * - ``bin_in_data[127:0]``
     - west
     - M4
     - y = 104.748 to 156.204
   * - ``bin_out_valid``
     - east
     - M4
     - y = 96.252
   * - ``bin_out_status[1:0]``
     - east
     - M4
     - y = 96.636 to 97.068
   * - ``bin_out_tag[19:0]``
     - east
     - M4
     - y = 97.452 to 105.036
   * - ``bin_out_data[127:0]``
     - east
     - M4
     - y = 105.468 to 156.204
   * - ``hclk``, ``ahb_hsel``, ``ahb_htrans[1:0]``, ``ahb_hwrite``
     - north
     - M7
     - x = 0.336, 0.464, 0.656 to 0.784, 0.912
   * - ``ahb_hsize[2:0]``, ``ahb_hready``, ``ahb_haddr[11:0]``
     - north
     - M7
     - x = 1.872 to 2.128, 2.320, 2.448 to 4.112
   * - ``ahb_hwdata[31:0]``
     - north
     - M7
     - x = 4.240 to 8.848
   * - ``hresetn``, ``ahb_hreadyout``, ``ahb_hresp``, ``stat_irq``
     - north
     - M7
     - x = 8.976, 9.168, 9.296, 9.424
   * - ``ahb_hrdata[31:0]``
     - north
     - M7
     - x = 9.616 to 14.992
   * - ``core_rst_n``, ``core_clk``
     - north
     - M7
     - x = 246.224, 249.360
   * - ``scan_en``
     - south
     - M7
     - x = 3.024
   * - ``scan_in[15:0]``
     - south
     - M7
     - x = 4.304 to 24.976
   * - ``scan_out[15:0]``
     - south
     - M7
     - x = 488.784 to 493.328

The bin pins lie 0.384 or 0.432 um apart on the M4 tracks. The north pins of a
row lie 0.128 or 0.192 um apart on the M7 tracks, but for a gap of 0.960 um
between ``ahb_hrdata[14]`` and ``ahb_hrdata[15]``. The scan pins stand on the
south edge, ``scan_en`` and ``scan_in`` under the west strip and ``scan_out``
under the east strip, clear of the south corners (section Placement in the
chip). The ``scan_in`` pins lie 1.216 to 2.048 um apart, and the ``scan_out``
pins 0.256 or 0.320 um apart.

The supply pins are the block's M9 straps (section Power).


Placement in the chip
=====================

The FFT engine abuts the west edge. Its bin outputs meet the ``bin_in_*``
pins on M4 with no channel between, and the block's input register sits in
its west strip a few microns from them. The ``bin_out_*`` pins drive the
channel estimator east across a channel. Both edges follow the port budgets
of section Port timing, which count the wires on the chip's side as part of
the outside time.

Nothing of the chip may be routed over the block. The block routes its
signals on M1 to M7 and carries its supply mesh on M8 and M9, and its LEF
abstract blocks every layer from M1 to M9 over the whole outline, but for the
pins. The block keeps its scan pins 3 um from each south corner (Jizera-IRC
design review, finding R16). The chip's own keep-out at the block's corners is
not known to the block and is listed among the open items.


Clocks
======

You must provide two clocks, and both must run while their resets are low,
because all registers reset synchronously. You may stop ``hclk`` while no
access is pending. ``core_clk`` must run while an access is pending.

.. list-table:: Clocks
   :header-rows: 1
   :widths: 16 22 22 40

   * - clock
     - mode func
     - mode shift
     - notes
   * - ``core_clk``
     - 1,143 ps (875 MHz)
     - 10 ns
     - bin stream, processing, configuration registers
   * - ``hclk``
     - 2,500 ps (400 MHz)
     - 10 ns
     - AHB-Lite slave and its synchronizers only

The two clocks are asynchronous and need no phase relation, but the
``core_clk`` period must be at most 2.5 ``hclk`` periods and the ``hclk``
period at most 4 ``core_clk`` periods. The block's constraints take a setup
uncertainty of 35 ps on ``core_clk`` and 75 ps on ``hclk``, and a hold
uncertainty of 8 ps on both.
Timing is closed at SS, 0.63 V, 100 C with OCV, and hold is also checked at FF.
In mode shift both clocks come from the tester and ``scan_en`` is high.

Each clock has its own tree inside the block. The insertion delay is the mean
clock arrival at the registers from the clock pin, and the skew is the spread
of the arrivals. The slice's figures are from its ``core_clk`` pin to its own
registers, which the top's tree balances against.

.. list-table:: Clock insertion delay and skew, release 1.6 build (make check-clocks)
   :header-rows: 1
   :widths: 18 16 8 18 14 26

   * - clock
     - level
     - corner
     - insertion delay (ps)
     - skew (ps)
     - registers
   * - ``core_clk``
     - top
     - SS
     - 458.5
     - 40.6
     - 4,158
   * - ``core_clk``
     - top
     - FF
     - 275.4
     - 55.5
     - 4,158
   * - ``hclk``
     - top
     - SS
     - 467.2
     - 2.9
     - 119
   * - ``hclk``
     - top
     - FF
     - 256.6
     - 2.0
     - 119
   * - ``core_clk``
     - slice
     - SS
     - 286.0
     - 14.6
     - 6,506
   * - ``core_clk``
     - slice
     - FF
     - 167.5
     - 12.2
     - 6,506

The top's register skew is larger than release 1.1's (37.3 ps at SS), and
the Jizera-IRC sign-off lists it as open. The sign-off's clock checks pass,
and the top's ``core_clk`` registers stay within a skew of 53.8 ps at SS and
57.6 ps at FF and a mean insertion of 484.5 ps at SS, which the project's
clock check holds.

The lockup latch of scan chain 8 is clocked by ``hclk`` after the flops and
serves only mode shift.

.. list-table:: Worst slack over both modes
   :header-rows: 1
   :widths: 16 24 24 36

   * - level
     - setup at SS (ps)
     - hold at FF (ps)
     - run
   * - top
     - +85.9
     - +10.4
     - top sign-off run 37
   * - slice
     - +33.6
     - +7.0
     - slice run 50

Resets
======

.. list-table:: Resets
   :header-rows: 1
   :widths: 16 84

   * - reset
     - rule
   * - ``core_rst_n``
     - Active low and asynchronous to both clocks. You can assert and release
       it at any time. Hold it low for at least two ``core_clk`` cycles. The
       block synchronizes it to ``core_clk``.
   * - ``hresetn``
     - Active low. Assert it at any time and release it on a rising edge of
       ``hclk``, as AHB requires. Hold it low across at least one rising edge
       of ``hclk``. A reset of one cycle is supported.

The two resets are independent. You may reset either domain alone, in any
order and in mid-traffic, and no sequencing between them is needed at power
up. A core reset drops the bins in flight and returns all registers to their
reset value, and you must program the block again afterwards. A fabric reset
leaves the configuration and the bin stream untouched, and you can assert it
in the middle of an access. If the master and the block take the fall of
``hresetn`` at the same ``hclk`` edge, a write that it cuts is performed once
with its own data or not at all, a read that it cuts has no effect, and no
access from before the reset is served after it. If a fall close to an edge is
taken there by the master and not by the block, or the other way round, a
transfer whose address phase ends at that edge is cut for one side only: a
write can be performed with the data that the master drives after its reset,
and a master that did not take the reset can see its transfer end OKAY with
nothing done. Where that matters, assert ``hresetn`` on ``hclk``, or while no
transfer is in its address phase. While the core domain is in reset, and
for a short time after, register accesses end with ERROR. The Jizera-IRC
specification, section Resets, gives the delays in cycles.

The path from ``core_rst_n`` to its synchronizer is bounded to one
``core_clk`` period and has no hold check. While ``hresetn`` is low,
``ahb_hreadyout``, ``ahb_hresp`` and ``stat_irq`` follow it through gates from
the pin, and these pin-to-pin paths meet the AHB budgets of section Port
timing.

The timing model states the setup arc of ``core_rst_n`` as its path to the
synchronizer plus the flop's setup time, without the clock tree, so that you
can bound it the same way (section Hand-off views).


Programming
===========

The registers are reached over AHB-Lite with 32-bit word accesses. A typical
bring-up after both resets are released is the following sequence.

.. list-table:: Bring-up
   :header-rows: 1
   :widths: 8 22 20 50

   * - step
     - register
     - value
     - purpose
   * - 1
     - ID (read)
     - 0x49524303
     - Wait for the core side. Repeat the read while it ends with ERROR.
       Release 1.4 reads 0x49524302, release 1.3 and earlier 0x49524301.
   * - 2
     - FLAG_RATIO
     - 0x040
     - flag a bin 4.0 times above its floor
   * - 3
     - ERASE_RATIO
     - 0x640
     - erase a bin 100.0 times above its floor
   * - 4
     - LOADING
     - 0x0010
     - σ² = 16
   * - 5
     - PIVOT_MIN
     - 0x0000
     - erase when a pivot is 0 or below
   * - 6
     - SHIFTS
     - 0x464
     - forgetting shift 4, floor shift 6, warm-up 4
   * - 7
     - WINDOW[i] for each candidate window
     - 0x8002F864
     - enable, carrier 2, 32 bins (field 31), first bin 100
   * - 8
     - STATUS
     - 0xF
     - clear the sticky bits
   * - 9
     - OVERRUN_COUNT to ERASED_COUNT
     - any
     - clear the counters
   * - 10
     - IRQ_ENABLE
     - 0xF
     - interrupt on overrun, order error, redirect and erase alarm

The values in steps 2 to 5 are the reset values and are shown only to make the
sequence complete. A WINDOW value is
``enable << 31 | carrier << 16 | (length - 1) << 11 | first``. You can then
start the bin stream. The first candidate of each slot seeds it and passes,
and a flagged candidate is erased until its slot has seen the warm-up count of
candidates.

While the stream runs, you can rewrite a window to follow the GSM frequency
plan. The write clears that window's slots, so its next candidates seed again.
You can clear all slots or one window with a CLEAR write (0x100 for all, or
0x80 plus the window number). Configuration writes apply to bins that enter a
slice after the write, and no bin is computed with a mix of old and new values.
On an interrupt, read STATUS and the counters, write 1 to the STATUS bits that
you have handled, and write the counters to clear them.

Release 1.2 adds NULLED_COUNT (0x038) and ERASED_COUNT (0x03C), which count
the bins that leave with status 1 and 2. Use them to tune FLAG_RATIO and
ERASE_RATIO for a deployment: read both counters, let the stream run, and read
them again. The bins nulled and erased in between are the differences modulo
2^32, which hold as long as you read each counter at least every 19 s at one
bin in four cycles of 875 MHz. A read has no side effect. A write of any value
clears the counter, and a bin counted in the same cycle leaves it at 1. A bin
is counted three core cycles after its ``bin_out_valid``, so a count read just
after the stream stops can miss the last bins of the stream for those cycles.
A core reset clears both counters. In releases 1.0 and 1.1 both addresses are
unmapped and answer ERROR, so software can tell the releases apart by a read
of 0x038.

Release 1.4 adds the erase alarm, STATUS bit 3. It is set in the core cycle in
which ERASED_COUNT counts a bin that leaves with status 2, and it is cleared
like bits 0 to 2 by writing 1 to it, an erased bin in the same cycle winning
over the clear. IRQ_ENABLE bit 3 enables it, and ``stat_irq`` is the OR of
``STATUS[3:0] & IRQ_ENABLE[3:0]`` after each core cycle. A core reset clears
both bits. In release 1.3 both bits read 0 and writes to them are ignored, so
the bring-up values above also serve release 1.3.

Release 1.5 adds no register. Its floor step rounds a rise up, so the floor
of a slot seeded by a quiet bin follows a lasting rise of the background
(Jizera-IRC specification, section Power tracker and floor rule). Its AHB
slave lets a fabric reset cut an access at any time, with the outcome given in
section Resets. Software sees either change only in these outcomes, and tells
the releases apart by the ID. Release 1.6 has release 1.5's RTL and registers
and reads the same ID; its top is laid out again with a new clock tree, whose
insertion delay section Clocks gives.

.. list-table:: Function by release
   :header-rows: 1
   :widths: 14 18 68

   * - release
     - ID
     - registers
   * - 1.1
     - 0x49524301
     - STATUS and IRQ_ENABLE bits 2 to 0
   * - 1.2, 1.3
     - 0x49524301
     - as 1.1, with NULLED_COUNT and ERASED_COUNT
   * - 1.4
     - 0x49524302
     - as 1.3, with STATUS bit 3 (erase alarm) and IRQ_ENABLE bit 3
   * - 1.5, 1.6
     - 0x49524303
     - as 1.4


Port timing
===========

The budgets are counted from the mean clock arrival at the block's port
registers (section Clocks). The block's constraints name the register nearest
that mean as the reference of each budget.

.. list-table:: Port budgets, mode func
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - ports
     - clock
     - input delay (ps)
     - output delay (ps)
     - driver or load
   * - ``bin_in_*``
     - ``core_clk``
     - 0 to 460
     -
     - ``BUFx2_ASAP7_75t_R``
   * - ``bin_out_*``
     - ``core_clk``
     -
     - 0 to 570
     - 15 fF
   * - ``ahb_*`` inputs, ``hresetn``
     - ``hclk``
     - 0 to 1,100
     -
     - ``BUFx2_ASAP7_75t_R``
   * - ``ahb_*`` outputs
     - ``hclk``
     -
     - 0 to 1,100
     - 10 fF
   * - ``stat_irq``
     - ``hclk``
     -
     - 0 to 1,100
     - 10 fF
   * - ``scan_en``, ``scan_in[15:9]``, ``scan_in[7:0]``
     - ``core_clk``
     - 0 to 460
     -
     - ``BUFx2_ASAP7_75t_R``
   * - ``scan_in[8]``
     - ``hclk``
     - 0 to 1,100
     -
     - ``BUFx2_ASAP7_75t_R``
   * - ``scan_out*``
     - ``core_clk``
     -
     - 0 to 570
     - 10 fF

In mode shift each port has up to 3,000 ps of input and output delay, with
the same driver and a load of 10 fF.

The paths from ``hresetn`` to ``ahb_hreadyout``, ``ahb_hresp`` and
``stat_irq`` have 225 ps between the two budgets, less the ``hclk``
uncertainty. The block's sign-off counts both budgets from one register near
the mean arrival, as the budgets are defined, and reads +91.9 ps of
slack on the worst of them at SS (top sign-off run 37). The router and the
flat timing count the input budget from that register's late arrival and the
output budget from its early one, which takes about 60 ps more that no path
through the block sees, and read +28.2 ps. Time these arcs by the model with
your own clocks.


Scan
====

All flops are scan flops, stitched into sixteen chains from ``scan_in[c]`` to
``scan_out[c]``. Each chain threads one chain of each slice in its row, west
to east, and a share of the top's flops. ``scan_en`` is active high: while it
is high every flop takes its scan input and every clock gate is open, and in
mode func you must hold it low. Shift with both clocks from the tester at one
phase, with a period of 10 ns. Chain 8 starts on the ``hclk`` flops, so its
input is taken on ``hclk``, and a lockup latch holds its data for half a cycle
before the first ``core_clk`` flop. No other chain crosses between the clocks.

.. list-table:: Scan chains, release 1.6 build
   :header-rows: 1
   :widths: 34 22 44

   * - chains
     - flops
     - data at ``scan_out``
   * - 0, 1, 2, 4, 5, 8 (``hclk`` flops, lockup latch), 10, 13, 14
     - 3,519
     - inverted
   * - 6, 9, 12
     - 3,520
     - as shifted in
   * - 7, 11
     - 3,523
     - inverted
   * - 3, 15
     - 3,524
     - as shifted in

A full load or unload therefore takes 3,524 shifts, 35.2 us at 100 MHz. The
chains include the spare flops (section Spare cells): 34 in each slice and 48
in the top. Each chain threads four chains of the slices, 813 or 814 flops
each, and 267 or 268 of the top's own flops. The chain lengths and polarities
are those that the scan shift check of the project found on the routed
netlists of the release build, where every chain shifted a walking one
through exactly.

Spare cells
===========

Both levels carry spare cells in their base layers, so that a fix found late,
or in silicon, can be made by changing metal and via masks only. The spares
stand in clusters of 16 cells, every cluster with its own tie cells. Each
``irc_slice`` holds 17 clusters on a 25 um grid over its standard cells, and
the top holds 24 along the middle of the west and east strips, along the
spine, in the clock root's opening in the north margin and in every region of
the floorplan. The block holds 160 clusters, 2,560 spare cells in all. No
standard cell stands more than 30 um from a cluster.

.. list-table:: Cells of a spare cluster
   :header-rows: 1
   :widths: 22 14 32 32

   * - kind
     - count
     - slice
     - top
   * - inverter
     - 2
     - INVx1, INVx2
     - INVx2, INVx4
   * - buffer
     - 2
     - BUFx2, BUFx2
     - BUFx6f, BUFx4
   * - NAND2
     - 2
     - NAND2x1, NAND2x2
     - NAND2x2, NAND2x2
   * - NOR2
     - 2
     - NOR2x1, NOR2x2
     - NOR2x2, NOR2x2
   * - AOI22, OAI22
     - 1 each
     - x1
     - x1, the kit's largest
   * - XOR2, AO22
     - 1 each
     - x1
     - x2
   * - scan flop
     - 2
     - SDFHx1
     - SDFHx2
   * - tie-high, tie-low
     - 1 each
     - TIEHIx1, TIELOx1
     - TIEHIx1, TIELOx1

Spares are RVT, but for the slice clusters that stand among the engine's
registers, which are LVT. A threshold cannot be changed without a base mask.
A spare is named ``spare_<cluster>_<kind><n>`` (``spare_c07_nand1``), and its
cluster's tie nets ``spare_<cluster>_tiehi_net`` and
``spare_<cluster>_tielo_net``. The inputs of every spare gate are tied, the
NAND2 inputs high and all others low, and its output is open. The gates and
ties are fixed in place and kept from optimization.

The spare flops are full scan flops. Their clock pins hang on their domain's
tree ahead of every clock gate (``hclk`` in the top's fabric region,
``core_clk`` elsewhere), their scan enable is ``scan_en``, and they are
stitched into the scan chains with only D tied low. A fix that uses a spare
flop therefore rewires D alone, and the flop stays scanned and clocked.

The spare map of each level (``irc_slice_spares.csv``, ``irc_top_spares.csv``
among the hand-off views) gives every spare's name, kind, cell, threshold,
place, region, for a flop its clock net and chain position, and its use:
``free``, or what the spare does after an ECO. To make a metal-only fix, take
the spares nearest the logic to change from the map, take their inputs off the
tie net and connect them, connect their outputs, and route only the nets that
change. Every cell keeps its place. A fix in the slice changes all eight
slices, since they are one layout. ``make check-spares`` checks both routed
levels against the spare plan: the cells of every cluster by kind, drive and
threshold, the ties and open outputs, the spares' presence after each layout
stage, the 30 um reach, a cluster in every region, and the spare flops' clocks
and chains.

An ECO of the top on spares comes with a spare mapping, a tab-separated file
with the header ``kind instance pin net function``. A ``spare`` line gives a
pin of a used spare and its net after the ECO: every signal pin of a used
gate, and D and QN of a used flop, whose CLK, SE and SI stay. A ``cell`` line
gives an input of a cell of the release that the ECO moves to another net.
Nets that the ECO creates are named ``eco_*``, and a used gate's input may
stay on its own cluster's tie net where the mapping names that net. With
``CHECK_SPARE_MAPPING`` set to the mapping, ``make check-spares`` checks that
every listed pin is on its net in the top's layout, that the inputs of a used
spare are driven and its output has one driver and a load, that every new net
is driven by a used spare, and that a used flop keeps its clock, scan enable
and chain. Every spare that the mapping leaves out must still be free: tied,
with its output open. The report counts the free and used spares by kind,
drive and threshold, and the top's spare map among the hand-off views is
written with the mapping too.


Power
=====

The block has one supply, VDD, and one ground, VSS, at 0.7 V typical. Its
supply pins are its M9 straps, 1.6 um wide, which run the full height of the
block: 13 VDD straps at x = 13.416 + 40k um and 13 VSS straps at
x = 10.216 + 40k um, for k from 0 to 12. Connect the chip's upper grid to them
at points 40 um apart along each strap, where the block's M8 straps of the
same net cross them. The static drop was analysed with the feed at exactly
those points.

.. list-table:: Feed points
   :header-rows: 1
   :widths: 12 20 22 46

   * - net
     - points
     - x (um)
     - y (um)
   * - VDD
     - 78
     - 13.416 + 40k
     - 13.470 + 40j, for j from 0 to 5
   * - VSS
     - 91
     - 10.216 + 40k
     - 10.270 + 40j, for j from 0 to 6

The static drop budget is 2.5% per rail from those points to any cell, of
which the top takes 1.5% and each slice 1.0%. The currents are those of the
testbench's workload at TT, with each memory taken as always active.

.. list-table:: Current and static drop
   :header-rows: 1
   :widths: 26 16 14 22 22

   * - level
     - power (mW)
     - current (mA)
     - drop, VDD and VSS
     - run
   * - each slice
     - 16.4
     - 23.4
     - 0.13%, 0.15% of 1.0%
     - slice run 50
   * - top's own cells
     - 7.7
     - 11.0
     -
     - top sign-off run 37
   * - block, slices included
     - 138.8
     - 198.3
     - 1.03%, 0.85% of 1.5%
     - top sign-off run 37

Memories
========

Each slice holds two ``fakeram_256x128`` and one ``fakeram7_256x32``. The kit
gives them a typical timing view only, which the block uses at every corner
with an OCV derate of 10% instead of 5%. Every timing figure of paths that
start or end at a memory, and so the slices' internal timing at SS and FF, is
therefore an estimate. The kit has no layout of the memories either: they are
empty cells in the GDS of both levels, and their abstracts stand in for them.


Hand-off views
==============

``make handoff`` writes the views of both levels into ``build/handoff/``
(``HANDOFF_DIR`` names another folder). It builds or updates the layouts
first, where their inputs have changed, and then reads the routed databases.
Give its sessions threads with ``HANDOFF_THREADS``: a different ``THREADS``
counts as a change of the synthesis inputs and lays out both levels again.

.. list-table:: Views, for LEVEL ``irc_top`` and ``irc_slice``
   :header-rows: 1
   :widths: 16 32 52

   * - view
     - file
     - contents
   * - GDS
     - ``LEVEL.gds``
     - layout with the cells merged in, and for the top the slices, with
       empty memory cells
   * - LEF
     - ``LEVEL.lef``
     - abstract with the pins and every layer in use blocked over the outline
   * - Liberty
     - ``LEVEL_CORNER.lib`` for SS, TT and FF
     - timing model of the ports, each corner written in a session of its own
       from the constraints without their driving cells, with the top on
       the slices' views of the same corner
   * - netlist
     - ``LEVEL.v``
     - routed netlist without fill, decap, tap and end cap cells and without
       supply connections, for simulation and timing
   * - netlist
     - ``LEVEL_physical.v``
     - routed netlist with every cell and the supply connections, for LVS
   * - SPEF
     - ``LEVEL_CORNER.spef`` for SS, TT and FF
     - the routed layout's extraction, the same file at every corner, since
       the kit has one set of extraction rules. The top's file holds its own
       nets, and the slices come with their own files
   * - SDC
     - ``LEVEL_MODE_CORNER.sdc`` for func and shift at SS, TT and FF
     - the committed constraints of the mode as read on the routed layout at
       that corner
   * - database
     - ``LEVEL.odb``
     - the routed database, in the router's own format
   * - manifest
     - ``manifest.tsv``
     - each file with its sha256, the make target and script that wrote it,
       the commit and any change in the work tree

The committed constraints count the port budgets from the mean clock arrival,
which only a routed layout with its clock trees resolves, and they take the
procedure that does it from the sign-off installation. The SDC views are
therefore written out after the constraints are read on the routed layout
with its extraction, one for each corner, because the register nearest the
mean differs by corner. They need neither that procedure nor the layout, and they
match the shipped netlist and SPEF. Read with the sign-off's own extraction,
the same constraints may name another register near the mean, a few ps away.
The manifest lists the committed constraints and the kit set-up script with
their hashes.

For the chip you need only the ``irc_top`` files. The ``irc_slice`` files
serve flat timing and checks across the hierarchy. Time the top's model with
propagated clocks: with ideal clocks the timer drops the model's own clock
tree delay, and its clock-to-output times read about 110 ps instead of
590 ps at SS.

The timing models follow the convention of a standard cell's Liberty. Their
delay arcs, clock to output and the arcs from ``hresetn`` to
``ahb_hreadyout``, ``ahb_hresp`` and ``stat_irq``, hold the corner's delays
without on-chip variation, and your derates apply to them as to every cell.
The block was closed with 5% early and late on cells and nets. The setup and
hold arcs already hold the block's own variation, its clock tree and data
paths derated 5% the adverse way, so they must not be derated again. Timers
leave check arcs underated unless told otherwise (``-cell_check`` in
OpenSTA). No arc holds clock uncertainty, so give your clocks your own. The
arcs count from the block's clock pins with propagated clocks, and the tables
are indexed by the transitions at the pins and the loads on the outputs.

The setup and hold tables are measured on the routed layout at every point of
their index, with the midpoint of each wider step added, in place of the
model writer's, which took each input net's wire delay at one transition.
``core_rst_n`` is bounded by a max delay that leaves clock latency out
(section Resets). Its setup arc is therefore the path from the pin to the
synchronizer plus the flop's setup time, the same at every clock transition,
so that a bound of that kind in your constraints reads the block as its own
constraints do. A synchronous reading of it is pessimistic by the insertion
delay.

``make check-models`` times every port of both levels on the routed layout
and by the model, from the same constraints, at SS and FF, at clock/data
transitions of 0, 40, 25/25, 35/70, 70/35, 50/50 and 100/100 ps. It fails on
an arc more than 1 ps optimistic, or more than 2% (at least 1 ps) pessimistic.

.. list-table:: Model against layout over every port, release 1.6 build (make check-models)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - worst optimism (ps)
     - slice SS
     - slice FF
     - top SS
     - top FF
   * - any arc
     - 0.59
     - 0.54
     - 0.49
     - 0.54
   * - arcs compared, result
     - 5,628, PASS
     - 5,628, PASS
     - 5,761, PASS
     - 5,761, PASS

Between the check's transitions and beyond 100 ps the tables interpolate
between measured points 40 to 80 ps apart, which left up to 1.1 ps on the
longest bin inputs at 150 ps on the tables of the writer alone.

The flat timing and the router read the paths from ``hresetn`` to the three
outputs about 60 ps short of the sign-off at SS (section Port timing). Use the
model's arcs with your own clocks: they give the sign-off's reading.


Open items
==========

- The memories are abstract models with a typical-only timing view and no
  layout (section Memories).
- The timing models bound the layout within 1 ps at the transitions that
  ``make check-models`` uses. Their tables are not checked between those
  points or beyond 100 ps (section Hand-off views).
- The chip's own keep-out at the block's corners is not known to the block.
  Tell the block team its size if it is wider than the clearance that the
  scan pins keep from the south corners (section Placement in the chip).
