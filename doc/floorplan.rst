=====================================
Jizera-IRC floorplan and clocking
=====================================

The floorplan follows the data flow. Bins enter on the west edge, run east
along a spine between two rows of four slices, and leave on the east edge. The
configuration slave sits at the north end of the west strip, next to its pins.
Each slice faces the spine with its port edge, and its pins are a few
microns from the tap that feeds it. The sizes below are derived from the
estimates of the Jizera-IRC architecture, section Size, and are snapped to the
ASAP7 row and track grid. The layout scripts compute the same figures from the
design and report the exact outline. Where their figure differs, theirs
replaces the one given here, and the margins below show how much room there is.


Slice outline
=============

Placed cells and utilization are defined in the Jizera-IRC specification,
section Size. The slice starts at 54%, and the outline below was first derived
from an estimate of 3,800 um² for 28,000 placed cells. The covariance
memories stand against the west and east edges and the floor memory against
the south edge. Only the halo sides that face the logic take core area. The
halo is 3.0 um on the sides of a macro and 2.0 um above it.

.. list-table:: Slice area
   :header-rows: 1
   :widths: 50 25 25

   * - item
     - size with halo (um)
     - area (um²)
   * - cells at 54%, 3,800 / 0.54
     -
     - 7,037.0
   * - covariance memories, twice (16.72 + 3.0) x (84 + 2.0)
     - 19.72 x 86.00
     - 3,391.8
   * - floor memory, (8.36 + 2 x 3.0) x (42 + 2.0)
     - 14.36 x 44.00
     - 631.8
   * - core area needed
     -
     - 11,060.7

The width is a multiple of 0.432 um, the least common multiple of the 0.054 um
site and the 0.048 um M5 pitch, so that rows and the vertical pin tracks both
fit whole. The height is a multiple of 2.16 um, the least common multiple of
the 0.27 um row and the 0.048 um M4 pitch. At the planned aspect ratio of
110:104 the core area gives a nominal width of 102.26 um. Of the outlines on
the grid near that ratio, 237 x 0.432 = 102.384 um by 50 x 2.16 = 108.00 um
comes nearest 54%.

.. list-table:: Slice outline
   :header-rows: 1
   :widths: 50 50

   * - figure
     - value
   * - outline, core equal to die
     - 102.384 x 108.00 um (1,896 sites by 400 rows)
   * - core area
     - 11,057.5 um²
   * - area left for cells
     - 11,057.5 - 4,023.7 = 7,033.8 um²
   * - utilization at 3,800 um² of cells
     - 54.0%
   * - cells at which the slice reaches 60%
     - 4,220 um²

The layout's floorplan step sizes the outline in the same way from the cells of
the synthesized netlist, counting each flop as its scan twin and adding the
taps. The outline it reports replaces the one above and is fixed at RTL
freeze. For the frozen RTL, at five multipliers, the slice's die is
107.568 x 114.480 um (12,314.4 um²) with a core of 107.136 x 113.940 um. The
floorplan's count fills 54.07% of the area left for cells, and the 30,861
placed cells at the end of placement fill 56.40% (slice run 1). With the port
drivers of slice run 23 the figures are 54.64% and 57.27% (31,894 placed
cells). The slice
outline and the top's outline above are frozen with the RTL.

Macros and regions
------------------

The two covariance memories (``fakeram_256x128``, 16.72 x 84 um) stand along
the west and east edges from the south edge up, with their pins facing the
logic between them. The low half is on the west, mirrored about the y axis,
and the high half on the east in R0, because the macro's pins lie on its west
side. The floor memory (``fakeram7_256x32``, 8.36 x 42 um) sits at the middle
of the south edge near the power tracker. With the halos this leaves a
62.94 um wide region between the covariance memories up to 86 um and a 22 um
band across the full width along the north edge. A band of 5 um in front of
each memory's pins is held at half density for the hold buffers and pin
access.

The input registers, the fixed-delay queue and the output register sit in the
north band next to the pins. The flops that drive the memory inputs are placed
at the macros' pins, because the memories' timing view asks for 50 ps of hold
at every corner. The engine stages F1, F2 and S fill the middle in that order.

Spare cells
-----------

Spare clusters of 16 cells stand on a grid of 25 um from the point (3, 12.5)
um of the core, at x = 3, 28, 53, 78 and 103 um and y = 12.5 to 112.5 um.
Points inside a memory or its halo take no cluster, which leaves 17. A cell
inside the grid is at most half a diagonal, 17.7 um, from a point, and the
cells along the edges of the logic stay within 21 um, under the 30 um that a
metal-only fix may reach. Clusters whose neighbourhood of 25 um holds mostly
engine registers take LVT, which gives 8 of the 17.

Pin budget
----------

All slice pins lie on the north edge on M5, in the order of the data flow from
west to east: the scan enable and inputs, the reset, the bin inputs with the
clear sideband, the configuration fields, the clock, the bin outputs and the
scan outputs. The slice has 245 input and 159 output pins.

.. list-table:: Slice pins
   :header-rows: 1
   :widths: 70 30

   * - group
     - pins
   * - ``core_clk``, ``core_rst_n``, ``scan_en``, ``scan_in[7:0]``
     - 11
   * - ``in_valid``, ``in_data``, ``in_tag``, ``in_candidate``, ``in_slot``
     - 158
   * - ``in_clear_valid``, ``in_clear_all``, ``in_clear_window``
     - 8
   * - ``cfg_*`` (12 + 12 + 16 + 16 + 4 + 4 + 4)
     - 68
   * - ``out_valid``, ``out_data``, ``out_tag``, ``out_status``
     - 151
   * - ``scan_out[7:0]``
     - 8
   * - total
     - 404

The north edge holds 102.384 / 0.048 = 2,133 M5 tracks, and keeping 2 um free
at each corner leaves 2,049. The M5 straps come as a VDD and VSS pair every
4.32 um, and each pair with its spacing takes about 9 tracks. About 24 pairs
take 216 tracks. Between two pairs 81 tracks are free, which holds 20 pins at
one pin on every fourth track (0.192 um). The 404 pins then need 20.2 strap
pitches, or 87.3 um of the 98.4 um available. Each bus keeps the same pin
order in all slices.


Top outline
===========

The top holds two rows of four slices. The south row (slices 0 to 3) is placed
R0 and the north row (slices 4 to 7) mirrored about the x axis, so both rows
turn their port edge to the spine. Slice ``s`` sits in column ``s mod 4``.

.. list-table:: Die width, west to east
   :header-rows: 1
   :widths: 50 25 25

   * - part
     - width (um)
     - x from (um)
   * - west strip (input register, window table and compare, AHB slave)
     - 28.080
     - 0
   * - column 0
     - 107.568
     - 28.080
   * - channel with tap A and A-out
     - 9.936
     - 135.648
   * - column 1
     - 107.568
     - 145.584
   * - middle channel (clock trunk)
     - 9.936
     - 253.152
   * - column 2
     - 107.568
     - 263.088
   * - channel with tap B and B-out
     - 9.936
     - 370.656
   * - column 3
     - 107.568
     - 380.592
   * - east strip (output register)
     - 8.208
     - 488.160
   * - die width
     - 496.368
     -

The die width is 28.080 + 4 x 107.568 + 3 x 9.936 + 8.208 = 496.368 um. Each
channel is 9.936 um (23 x 0.432 um), inside the limit of 12 um. Slice origins
lie on the 0.432 um grid so that the slices' sites and M5 tracks line up with
the top's.

The west strip was first planned at 14.256 um. At that width the 64 window
entries and their compare logic spread over the whole height of the die, and
the paths from the window table and the input register to the match register
missed by up to 301 ps at global routing, with the worst congestion where the
strip's wires turn east over the slices. At 28.080 um the same logic sits
within about half the height, and the top met setup after routing.

.. list-table:: Die height, south to north
   :header-rows: 1
   :widths: 50 25 25

   * - part
     - height (um)
     - y from (um)
   * - south margin (scan pins)
     - 2.70
     - 0
   * - south row of slices, R0
     - 114.48
     - 2.70
   * - spine
     - 18.09
     - 117.18
   * - north row of slices, MX
     - 114.48
     - 135.27
   * - north margin (AHB, clock and reset pins)
     - 2.70
     - 249.75
   * - die height
     - 252.45
     -

The die is 496.368 x 252.45 um, an aspect ratio of 1.97, with each height a
whole number of 0.27 um rows. The rows of the north and south margins are
blocked outside the strips, except for an opening under the clock pin for the
root of its tree, because cells placed there stretch their nets along the
whole die. The area of the top is the die less the eight slices, 125,308 -
98,515 = 26,793 um².

Spare cells at the top
----------------------

The top's spare clusters stand on lines rather than a grid, since its cells
fill only the strips, the spine and the clock root's opening. Points run up
the middle of the west strip (14.1 um from the west edge) and of the east
strip, and along the spine's centre line, 42 um apart, which keeps every cell
of a 28 um strip or the 18 um spine within sqrt(21² + 14²) = 25.2 um of a
point. One more stands in the clock root's opening in the north margin, and
each region gets a point at its centre if none falls inside it. This gives 6
clusters in each strip, 11 along the spine and one in the opening, 24 in all.

Spine
-----

The spine carries the dealt bins east (166 signals: valid, data, tag,
candidate, slot and the clear sideband), the output bins east from A-out to
B-out (151 signals) and the configuration fields (68 signals). Between the taps
that is 385 horizontal signals. The 18.09 um spine holds 376 M4 and 282 M6
tracks, of which the buses use about 60%. Because the slices leave
M6 and M7 free, the top can move the configuration fields onto M6 over the
slices where the spine is crowded. Tap A and A-out sit in the channel between
columns 0 and 1 (centre x = 140.62 um), and tap B and B-out between columns 2
and 3 (centre x = 375.62 um), 235.01 um further east.

Top pins
--------

.. list-table:: Top pins
   :header-rows: 1
   :widths: 30 50 20

   * - edge
     - ports
     - pins
   * - west, centred on the spine
     - ``bin_in_*``
     - 149
   * - east, centred on the spine
     - ``bin_out_*``
     - 151
   * - north, AHB over the west strip
     - ``ahb_*``, ``stat_irq``, clocks and resets
     - 91
   * - south
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 33

West and east pins are on M4 and north and south pins on M7. The west and east
pins are spread over 60 um centred on the spine. The AHB pins stand over the
west strip, next to the slave, with ``hresetn`` beside ``ahb_hreadyout``,
``ahb_hresp`` and ``stat_irq``, which it forces while it is low. Those three
paths run from pin to pin within the AHB budgets and missed by up to 222 ps
while the pins were spread over the first 60 um of the edge.


Layers and power
================

.. list-table:: Layers
   :header-rows: 1
   :widths: 16 24 60

   * - level
     - signal layers
     - power
   * - slice
     - M1 to M5
     - M1 and M2 rails, M5 straps, supply pins on M5
   * - top
     - M1 to M7
     - M6 and M7 straps onto the slices' M5, M8 and M9 mesh

The slices use no layer above M5. The top routes over them on M6 and M7 and
keeps M8 and M9 for power, in the way that thick upper layers carry power and
clock at chip level (Design Considerations for Regular Fabrics, section 4.3
Density vs. Masks Trade Off). The memories' supply pins on M4 connect to the
slice's M5 straps where the straps cross the macros.

The static IR-drop limit of 2.5% per rail is shared between the levels, since
their drops add. The slice may lose 1.0% from its M5 supply pins to any cell or
macro pin, and the top 1.5% from its feed points to the slices' pins and its
cells. At the 0.7 V typical supply that is 7.0 mV in the slice and 10.5 mV at
the top. Each ``fakeram_256x128`` is taken at 2.0 mW and each
``fakeram7_256x32`` at 0.8 mW, always active, which is 4.8 mW of memory in a
slice and 38.4 mW in the block.

The top is fed at points on its M9 straps, 40 um apart along each strap and
40 um apart across them, which stand for the chip's upper grid. The points lie
where the M8 straps of the same supply cross the M9 straps (make
power-sources writes them into the sign-off configuration). The M8 straps are
20 um apart, twice as dense as the M9 straps, so that no current runs more
than 10 um along the thin M7 straps. M8 and M9 carry no signals, so the mesh
costs the routing nothing, whereas denser or wider M6 and M7 straps over the
slices cost up to 347 ps of setup at global routing (top runs 14 and 15).

A drop analysis takes a hardened block's current at the middle of each of its
supply pin shapes. The slice therefore gives each M5 strap's pin in pieces
about 11 um long, so that its current enters the top's grid along the whole
strap, as its rows draw it. With each strap as one pin, the whole current of
a slice entered along one line across its middle, and the top read 3.98%.
Cell power comes from the workload run of the testbench.


Clocks
======

``core_clk`` enters at the middle of the north edge (x = 248.18 um), 5 um west
of the middle channel. Its root buffer drives a buffer in the middle of the
spine, which splits it in two. One branch is the slices' trunk of kept buffers: a
buffer between the two inner columns drives a buffer at each inner column, and
each of these drives a leaf at its own column and one at the outer column
beside it. Each leaf drives the ``core_clk`` pins of the two slices of its
column, above and below the spine. The clock pin sits between the
configuration and the output pins, near the middle of the slice's edge, so the
two slices of a column are reached over nearly equal wires. The other branch
is the tree of the top's own registers in the west strip, the spine and the
east strip, which the tree builder makes after the trunk stands.

Each slice's insertion delay at SS is fixed after its first clock tree run and
stays the target from then on. The tree builder takes the trunk with the
slices' insertion delay behind it as one sink, and delays the top's registers
to the slices' pin arrival plus that insertion delay, so a top register and a
slice register see nearly the same mean clock arrival. The port budgets below
are counted from the top registers' mean arrival.

``hclk`` enters on the north edge near the AHB slave and clocks only the slave
and the synchronizers on its side. The two clocks are asynchronous. The only
paths between them are the request and acknowledge handshake, the ready level
and the interrupt, each through a listed ``irc_sync2`` synchronizer.


Port budgets
============

The top's budgets are those of the specification's limits, listed in the
Jizera-IRC integration notes, section Port timing. At the top they leave the
following time inside the block, after the setup uncertainty of 35 ps on
``core_clk`` and 75 ps on ``hclk``.

.. list-table:: Time left inside the top
   :header-rows: 1
   :widths: 40 30 30

   * - ports
     - budget (ps)
     - left inside (ps)
   * - ``bin_in_*`` to T0
     - 460 input
     - 1,143 - 460 - 35 = 648
   * - E3 to ``bin_out_*``
     - 570 output
     - 1,143 - 570 - 35 = 538
   * - ``ahb_*`` to the first register
     - 1,100 input
     - 2,500 - 1,100 - 75 = 1,325
   * - last register to ``ahb_*`` and ``stat_irq``
     - 1,100 output
     - 2,500 - 1,100 - 75 = 1,325

T0 and E3 sit in the strips a few microns from their pins, and the AHB pins are
at most about 235 um from the slave. Each of these paths needs well under half
of what it has.

Slice port budgets
------------------

The slice's budgets split each cycle between the top's wires across the spine
and the slice's path to or from its port registers. The delays below are
estimates at SS with LVT cells and 5% OCV, from a static timing run of the
worst spine path with the per-layer wire resistance and capacitance of the
kit's platform, before any layout.

A tap register drives the same bit of four slices. Its net runs from the tap
channel west to the pin in one column and east to the pin in the other, then
7 um north and south to the two rows. Because all slices have the same pin
order, the two horizontal branches add up to one column pitch (114.05 um), and
the longer one is under 109 um. Output bins come back the same way to the
merge at A-out or B-out.

.. list-table:: Worst spine paths at SS
   :header-rows: 1
   :widths: 46 18 18 18

   * - path
     - top part (ps)
     - slice part (ps)
     - total (ps)
   * - tap register, buffer, 109 um of M6, buffer, slice pin, buffer, slice
       input register (setup included)
     - 161
     - 46
     - 207
   * - slice output register, buffer, slice pin, buffer, 116 um of M6, OR4
       merge, A-out (setup included)
     - 132
     - 98
     - 231

Of 1,143 - 35 = 1,108 ps, the input path leaves 901 ps of slack and the output
path 877 ps. The top's side gets more than half of it, because its wires run
over the slices, where no buffer can stand, and are the less certain estimate.
The slice's input delay is 650 ps and its output delay 620 ps. At FF the
earliest arrival at a slice pin is 64 ps through the tap's buffers and about
44 ps from a register at the pins, and the shortest path from a slice pin to
A-out is 42 ps, so minimum budgets of zero are safe.

.. list-table:: Slice port budgets, mode func, ``core_clk``
   :header-rows: 1
   :widths: 40 30 30

   * - ports
     - maximum (ps)
     - minimum (ps)
   * - inputs except ``core_clk``
     - 650 input delay
     - 0 input delay
   * - outputs
     - 620 output delay
     - 0 output delay
The slice then has 1,143 - 35 - 650 = 458 ps from a pin to its input register
and 1,143 - 35 - 620 = 488 ps from its output register to a pin, against the
46 and 98 ps it needs. In mode shift each slice port has 3,000 ps of input and
output delay, as at the top. Flat timing of the routed top with the slices'
parasitics checks the split after layout.

Port loads and edges
--------------------

The first layout gave every slice output 10 fF of load and every input a
``BUFx2_ASAP7_75t_R`` driver with no wire behind it. The routed top (top run
18) showed both as too kind: 263 of the 288 nets over the slew limit of
0.32 ns at SS were slice outputs, whose drivers had been sized for 10 fF. The
table gives, for each pin group, the worst and mean load that a slice pin
sees on the top's routed nets, and the worst and mean edge at the pins, at SS
(written by scripts/slew_nets.tcl from top run 18).

.. list-table:: Slice pins on the routed top, top run 18
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - pins
     - direction
     - pins in all slices
     - worst load (fF)
     - mean load (fF)
     - worst edge (ns)
     - mean edge (ns)
   * - ``out_data``, ``out_tag``, ``out_status``, ``out_valid``
     - output
     - 1,208
     - 41.5
     - 10.4 to 20.8
     - 0.618
     - 0.17 to 0.23
   * - ``scan_out``
     - output
     - 64
     - 29.8
     - 14.5
     - 0.249
     - 0.092
   * - ``in_*``
     - input
     - 1,328
     - 40.4
     - 8.2 to 18.4
     - 0.216
     - 0.09 to 0.12
   * - ``cfg_*``
     - input
     - 544
     - 53.4
     - 15.8 to 26.6
     - 0.294
     - 0.12 to 0.14
   * - ``core_rst_n``, ``scan_en``, ``scan_in``
     - input
     - 80
     - 81.4
     - 13.3 to 46.6
     - 0.380
     - 0.09 to 0.18

Most output nets are far longer than the 10 to 30 um from a pin to its merge
gate, because detailed routing detours them over the slices around the
crowded spine: the worst ones run 150 to 220 um, mostly on M6 and M7. The
slice's constraints therefore give its outputs 50 fF, the worst load with a
margin of 20%, and 36 fF on ``scan_out``. On the top's routes the wire alone
slows an edge by about 0.2 ns over 200 um, so the slice's own edge at an
output is held to 0.2 ns with ``set_max_transition``. The slice's repair then
sizes the output drivers, and its timing view carries their strength to the
top.

An input's edge is set by the top's driver and wire, and the top's own limit
check holds it under 0.32 ns at every slice pin. The slice times its inputs
with the ``BUFx2_ASAP7_75t_R`` driving 24 fF, which gives its pins edges of
0.13 to 0.18 ns, about the top's mean. A load that reproduced the worst edge
of 0.29 ns left no room under the slice's repair margin of 10% on the limit,
and the repair then buffered 244 input nets without any gain. The input paths
have over 400 ps of slack, far more than the slower edge costs.

.. list-table:: Slice port loads and drivers, both modes
   :header-rows: 1
   :widths: 40 30 30

   * - ports
     - load (fF)
     - driver or edge
   * - inputs except ``core_clk``
     - 24
     - ``BUFx2_ASAP7_75t_R``
   * - ``out_*``
     - 50
     - at most 0.2 ns
   * - ``scan_out``
     - 36
     - at most 0.2 ns

Repeaters at the top
--------------------

Buffers can stand only in the strips, the spine and the rows of the north and
south margins that the strips reach, since the channels have no rows and the
slices leave no site to the top. The longest wire that a buffer drives within
the slew limit was read from the routed top (top run 18) for every net that a
buffer drives, as the worst edge at its sinks against the net's routed length.

.. list-table:: Worst edge at a sink against routed length, SS, top run 18
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - driver
     - 50 to 100 um
     - 100 to 150 um
     - 150 to 200 um
     - 200 to 250 um
   * - BUFx2 to BUFx3
     - 0.200
     - 0.294
     - 0.292
     - 0.323
   * - BUFx4 to BUFx5
     - 0.240
     - 0.305
     - 0.415
     - 0.418
   * - BUFx6f to BUFx10
     - 0.219
     - 0.281
     - 0.238
     - 0.311
   * - BUFx12f to BUFx24
     - 0.092
     - 0.270
     - 0.267
     - 0.464

A strong buffer (BUFx6f and up) therefore drives about 200 um within the
limit, and a small one about 150 um. The long nets that need repeaters are the
scan enable's trunk and the scan nets at the die edge. The scan pins stand on
the south edge under the west strip (``scan_en``, ``scan_in``) and the east
strip (``scan_out``), where rows give buffers next to the pins, and the scan
enable runs from a buffer at its pin north through the west strip and east
along the spine to the root of its tree, in equal hops of at most 150 um. A
tap register drives four slice pins up to 109 um away, and no tap net broke
the limit in top run 18, so the taps need neither repeaters nor copies. No
net needs a site in a channel, so the channels stay without rows.


Scan
====

All flops are scan flops. Each slice has eight chains (``scan_in[7:0]`` to
``scan_out[7:0]``), and the top has sixteen. Each top chain threads four
slice chains and a share of the top's flops. Top chain c threads slice
chain c of slices 0 to 3 for c from 0 to 7, and slice chain c - 8 of slices 4
to 7 for c from 8 to 15, west to east along its row. The ``hclk`` flops sit at
the head of one chain and are followed by a lockup latch before the first
``core_clk`` flop. No chain passes between the clock domains without a lockup
latch, and no chain ends on the first stage of a synchronizer. The
synchronizers' first stages lie inside chains. The scan inputs and outputs are
on the south edge. In mode shift both clocks run at 10 ns. The layout's scan
step sets the final order by location, within these rules.
