=============================
Jizera-IRC integration notes
=============================

Jizera-IRC is a hardened block of 496.368 x 252.450 um with bins in on the west
edge, bins out on the east edge, and its AHB-Lite slave, interrupt, clocks and
resets on the north edge. It is placed beside the FFT engine, which abuts it on
the west, and it drives the channel estimator east across a channel. Inside are
eight hardened ``irc_slice`` partitions under ``irc_top``. The SoC holds two
of these blocks. Its ports and registers are specified in the Jizera-IRC
interface, and its outline in the Jizera-IRC floorplan and clocking.


Clocks
======

You must provide two clocks, and both must run while their resets are low,
because all registers reset synchronously.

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

The two clocks are asynchronous, and the block needs no phase relation between
them. The block's constraints take a setup uncertainty of 35 ps on
``core_clk`` and 75 ps on ``hclk``, and a hold uncertainty of 8 ps on both.
Timing is closed at SS, 0.63 V, 100 C with OCV, and hold is also checked at FF.
In mode shift both clocks come from the tester and ``scan_en`` is high.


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
leaves the configuration and the bin stream untouched. While the core domain
is in reset, and for a short time after, register accesses end with ERROR.
The Jizera-IRC specification, section Resets, gives the delays in cycles.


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
     - 0x49524301
     - Wait for the core side. Repeat the read while it ends with ERROR.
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
     - 0x7
     - clear the sticky bits
   * - 9
     - OVERRUN_COUNT to CANDIDATE_COUNT
     - any
     - clear the counters
   * - 10
     - IRQ_ENABLE
     - 0x7
     - interrupt on overrun, order error and redirect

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


Port timing
===========

The budgets are counted from the mean clock arrival at the block's port
registers.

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
   * - ``ahb_*`` inputs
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

In mode shift each port has up to 3,000 ps of input and output delay, with
the same driver and a load of 10 fF. ``ahb_hreadyout`` and ``ahb_hresp`` also
follow ``hresetn`` through a gate while it is low.


Power
=====

The block has one supply, VDD, and one ground, VSS, at 0.7 V typical. Its
supply pins are its M9 straps, 1.6 um wide and 40 um apart for each net, which
run the full height of the block. Connect the chip's upper grid to them at
points 40 um apart along each strap, where the block's M8 straps of the same
net cross them. The static drop was analysed with the feed at exactly those
points. The block's budget for static drop is 2.5% per rail from those points
to any cell, 1.5% at the top level and 1.0% inside each slice, and the measured
drops are 1.12% (VDD) and 0.98% (VSS) at the top and 0.16% in the slice. The
block draws about 138 mW at TT in the workload of the testbench, with each
memory taken as always active.


Hand-off views
==============

``make handoff`` builds the views of both levels from the routed databases and
writes them to ``build/handoff/irc_top/`` and ``build/handoff/irc_slice/``.
The files are named after the level. Their timing rests on the memories'
typical-only view, so it is an estimate.

.. list-table:: Views
   :header-rows: 1
   :widths: 22 40 38

   * - view
     - file
     - contents
   * - GDS
     - ``LEVEL.gds``
     - layout merged with the cells and macros
   * - LEF
     - ``LEVEL.lef``
     - abstract with pins and obstructions
   * - Liberty
     - ``LEVEL_CORNER.lib`` for SS, TT and FF
     - timing model of the block's ports
   * - netlist
     - ``LEVEL.v``
     - routed netlist, with scan chains stitched
   * - SPEF
     - ``LEVEL_CORNER.spef``
     - extracted parasitics
   * - SDC
     - ``LEVEL_MODE.sdc`` for func and shift
     - the constraints the block was closed with

The top's views include the slices. For the chip you need only the
``irc_top`` files, and the ``irc_slice`` files serve flat timing and checks
across the hierarchy.
