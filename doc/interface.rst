====================
Jizera-IRC interface
====================

Jizera-IRC takes a stream of frequency-domain bins on its west edge and gives
each bin back on its east edge exactly 128 core cycles later, with a status
that tells whether the bin was passed, nulled or erased. The stream has no
backpressure. An AHB-Lite slave on the north edge, clocked by ``hclk``, holds
the thresholds, the shifts, the loading, the table of 64 candidate windows, the
counters and the sticky error bits. All of these registers are in the core
domain, so each access crosses a request and acknowledge handshake. The
processing itself is described in the Jizera-IRC specification.

Inputs are sampled and outputs launched on the rising edge of their clock.


Top ports
=========

.. list-table:: Ports of ``irc_top``
   :header-rows: 1
   :widths: 26 10 8 16 12 28

   * - port
     - direction
     - width
     - clock
     - die edge
     - use
   * - ``core_clk``
     - input
     - 1
     -
     - north
     - core clock
   * - ``hclk``
     - input
     - 1
     -
     - north
     - fabric clock
   * - ``core_rst_n``
     - input
     - 1
     - asynchronous
     - north
     - core reset, active low
   * - ``hresetn``
     - input
     - 1
     - ``hclk``
     - north
     - fabric reset, active low, released on ``hclk``
   * - ``bin_in_valid``
     - input
     - 1
     - ``core_clk``
     - west
     - input bin present
   * - ``bin_in_data``
     - input
     - 128
     - ``core_clk``
     - west
     - input bin, four antennas
   * - ``bin_in_tag``
     - input
     - 20
     - ``core_clk``
     - west
     - input tag
   * - ``bin_out_valid``
     - output
     - 1
     - ``core_clk``
     - east
     - output bin present
   * - ``bin_out_data``
     - output
     - 128
     - ``core_clk``
     - east
     - output bin
   * - ``bin_out_tag``
     - output
     - 20
     - ``core_clk``
     - east
     - tag of the output bin, unchanged
   * - ``bin_out_status``
     - output
     - 2
     - ``core_clk``
     - east
     - status of the output bin
   * - ``ahb_hsel``
     - input
     - 1
     - ``hclk``
     - north
     - slave select
   * - ``ahb_haddr``
     - input
     - 12
     - ``hclk``
     - north
     - byte address
   * - ``ahb_htrans``
     - input
     - 2
     - ``hclk``
     - north
     - transfer type
   * - ``ahb_hwrite``
     - input
     - 1
     - ``hclk``
     - north
     - write when high
   * - ``ahb_hsize``
     - input
     - 3
     - ``hclk``
     - north
     - transfer size
   * - ``ahb_hwdata``
     - input
     - 32
     - ``hclk``
     - north
     - write data
   * - ``ahb_hready``
     - input
     - 1
     - ``hclk``
     - north
     - previous transfer complete
   * - ``ahb_hreadyout``
     - output
     - 1
     - ``hclk``
     - north
     - transfer complete
   * - ``ahb_hresp``
     - output
     - 1
     - ``hclk``
     - north
     - 0 OKAY, 1 ERROR
   * - ``ahb_hrdata``
     - output
     - 32
     - ``hclk``
     - north
     - read data
   * - ``stat_irq``
     - output
     - 1
     - ``hclk``
     - north
     - interrupt, active high level
   * - ``scan_en``
     - input
     - 1
     - both
     - south
     - scan shift enable
   * - ``scan_in``
     - input
     - 16
     - both
     - south
     - scan chain inputs
   * - ``scan_out``
     - output
     - 16
     - both
     - south
     - scan chain outputs

The RTL drives ``scan_out`` to 0. The chains are stitched in the layout, and
in mode func ``scan_en`` must be low.


Bin stream
==========

Each bin carries four antennas of 16-bit two's complement I and Q. Antenna a
(0 to 3) sits in bits [32a+31:32a] of the data.

.. list-table:: Bin data
   :header-rows: 1
   :widths: 30 70

   * - bits
     - contents
   * - [32a+15:32a]
     - I of antenna a
   * - [32a+31:32a+16]
     - Q of antenna a

.. list-table:: Bin tag
   :header-rows: 1
   :widths: 20 20 60

   * - bits
     - field
     - use
   * - [19:16]
     - carrier
     - cell-carrier, 0 to 11
   * - [15:5]
     - bin
     - bin of the carrier, 0 to 1,199
   * - [4:1]
     - symbol
     - symbol number, passed through
   * - [0]
     - sos
     - first bin of a carrier-symbol, passed through

The block reads the carrier and the bin and passes the whole tag through
unchanged.

.. list-table:: Output status
   :header-rows: 1
   :widths: 15 20 65

   * - code
     - name
     - data out
   * - 0
     - passed
     - the input bin
   * - 1
     - nulled
     - the filtered bin y'
   * - 2
     - erased
     - zeros
   * - 3
     -
     - never sent

A bin that ``core_clk`` edge N captures with ``bin_in_valid`` high is driven
on ``bin_out_*`` from edge N + 128, with ``bin_out_valid`` high for one cycle.
The order of bins is kept. While ``bin_out_valid`` is low, ``bin_out_data``,
``bin_out_tag`` and ``bin_out_status`` are 0.

``bin_in_valid`` may be high at most once in any four consecutive cycles. A
valid bin fewer than four cycles after the last accepted bin is dropped and
counted as an overrun. The stream is expected in ascending bin order within
each carrier-symbol, 1,200 bins at a time. Other orders are handled, at the
cost of candidates that are passed and counted, as the Jizera-IRC
specification, section Windows and dealing, describes.


Slice ports
===========

The slice ``irc_slice`` is hardened as a partition and placed eight times. All of
its pins lie on its north edge, on M5, and are clocked by ``core_clk``. Cycle 0
is the capture by the slice input register, which registers all inputs.

.. list-table:: Ports of ``irc_slice``
   :header-rows: 1
   :widths: 30 12 10 48

   * - port
     - direction
     - width
     - use
   * - ``core_clk``
     - input
     - 1
     - core clock
   * - ``core_rst_n``
     - input
     - 1
     - the top's synchronized core reset, synchronous, active low
   * - ``scan_en``
     - input
     - 1
     - scan shift enable
   * - ``scan_in``
     - input
     - 8
     - scan chain inputs
   * - ``in_valid``
     - input
     - 1
     - bin present
   * - ``in_data``
     - input
     - 128
     - bin data
   * - ``in_tag``
     - input
     - 20
     - bin tag
   * - ``in_candidate``
     - input
     - 1
     - bin is a candidate
   * - ``in_slot``
     - input
     - 8
     - candidate's slot
   * - ``in_clear_valid``
     - input
     - 1
     - clear command present
   * - ``in_clear_all``
     - input
     - 1
     - clear all slots
   * - ``in_clear_window``
     - input
     - 6
     - window to clear when ``in_clear_all`` is low
   * - ``cfg_flag_ratio``
     - input
     - 12
     - flag ratio, U8.4
   * - ``cfg_erase_ratio``
     - input
     - 12
     - erase ratio, U8.4
   * - ``cfg_sigma2``
     - input
     - 16
     - loading σ²
   * - ``cfg_pivot_min``
     - input
     - 16
     - pivot minimum
   * - ``cfg_forget_shift``
     - input
     - 4
     - forgetting shift k
   * - ``cfg_floor_shift``
     - input
     - 4
     - floor shift
   * - ``cfg_warmup``
     - input
     - 4
     - warm-up count
   * - ``out_valid``
     - output
     - 1
     - bin present
   * - ``out_data``
     - output
     - 128
     - bin data
   * - ``out_tag``
     - output
     - 20
     - bin tag
   * - ``out_status``
     - output
     - 2
     - bin status
   * - ``scan_out``
     - output
     - 8
     - scan chain outputs, 0 in the RTL

The ``out_*`` ports come straight from the slice output register, which
captures at cycle 121, and are 0 while ``out_valid`` is low. The ``cfg_*``
fields are captured with each candidate at cycle 0.


Registers
=========

Registers are accessed by 32-bit words at the byte addresses below. Reserved
bits read 0 and ignore writes.

.. list-table:: Register map
   :header-rows: 1
   :widths: 12 20 12 42 14

   * - address
     - name
     - access
     - fields
     - reset
   * - 0x000
     - ID
     - RO
     - [31:0] 0x49524303
     - 0x49524303
   * - 0x004
     - CLEAR
     - W
     - [8] clear all, [7] clear window, [5:0] window
     - 0
   * - 0x008
     - FLAG_RATIO
     - RW
     - [11:0] flag ratio, U8.4
     - 0x040
   * - 0x00C
     - ERASE_RATIO
     - RW
     - [11:0] erase ratio, U8.4
     - 0x640
   * - 0x010
     - LOADING
     - RW
     - [15:0] σ²
     - 0x0010
   * - 0x014
     - PIVOT_MIN
     - RW
     - [15:0] pivot minimum
     - 0x0000
   * - 0x018
     - SHIFTS
     - RW
     - [3:0] forgetting shift k, [7:4] floor shift, [11:8] warm-up count
     - 0x444
   * - 0x020
     - STATUS
     - W1C
     - [0] overrun, [1] order error, [2] redirect, [3] erase alarm
     - 0
   * - 0x024
     - IRQ_ENABLE
     - RW
     - [3:0] enables, in the order of STATUS
     - 0
   * - 0x028
     - OVERRUN_COUNT
     - RC
     - [15:0] overruns, saturating
     - 0
   * - 0x02C
     - ORDER_COUNT
     - RC
     - [15:0] order errors, saturating
     - 0
   * - 0x030
     - REDIRECT_COUNT
     - RC
     - [15:0] redirects, saturating
     - 0
   * - 0x034
     - CANDIDATE_COUNT
     - RC
     - [31:0] bins dealt as candidates, wrapping
     - 0
   * - 0x038
     - NULLED_COUNT
     - RC
     - [31:0] bins that left with status 1 (nulled), wrapping
     - 0
   * - 0x03C
     - ERASED_COUNT
     - RC
     - [31:0] bins that left with status 2 (erased), wrapping
     - 0
   * - 0x100 + 4i
     - WINDOW[i], i = 0 to 63
     - RW
     - [10:0] first bin, [15:11] length - 1, [19:16] carrier, [31] enable
     - 0

Access RO is read-only, and a write to it is ignored and answered OKAY. W1C
bits are cleared by writing 1 and set by their events. RC counters are read
normally, and any write clears them whatever its data. Any other address in
0x000 to 0xFFF, 0x01C and 0x040 included, is unmapped.

NULLED_COUNT and ERASED_COUNT were added in release 1.2. In earlier releases
0x038 and 0x03C are unmapped and answer ERROR.

This document gives releases 1.5 and 1.6, which have one RTL and keep
release 1.4's registers.
Software tells the releases apart by the ID, as the table shows. The floor
step of release 1.5 is given in the Jizera-IRC specification, section Power
tracker and floor rule, and its behaviour after a fabric reset in section
Reset.

.. list-table:: Function by release
   :header-rows: 1
   :widths: 12 16 36 36

   * - release
     - ID
     - STATUS and IRQ_ENABLE
     - other changes
   * - 1.3
     - 0x49524301
     - bits 2 to 0, bit 3 reserved
     -
   * - 1.4
     - 0x49524302
     - bits 3 to 0, bit 3 the erase alarm, set by every erased bin
     -
   * - 1.5, 1.6
     - 0x49524303
     - as 1.4
     - the floor step rounds a rise up, and the AHB slave follows the synchronized fabric reset

NULLED_COUNT and ERASED_COUNT count the bins on ``bin_out_*`` by their status.
A bin whose ``bin_out_valid`` is high in the cycle after ``core_clk`` edge N
is counted at core edge N + 3. Its event is taken from the output register,
registered on the spine at tap B and at tap A, and counted by the next edge.
The two event registers are reset with the core, so a core reset leaves both
counters and the erase alarm at 0, even for a bin that left just before it.
Because 2^32 bins take 19.6 s at one bin in four cycles of 875 MHz, a counter
that you read at least every 19 s gives the bins since the previous read as
the difference of the two reads modulo 2^32.

CLEAR reads as 0. A write with bit 8 set clears all slots. A write with bit 8
clear and bit 7 set clears the four slots of window [5:0] in all slices. A
write with both bits clear does nothing.

In SHIFTS a forgetting shift of 0 reads back as 0 and acts as 1. The reset
values give a flag ratio of 4.0, an erase ratio of 100.0, σ² of 16, a
forgetting shift of 4, a floor shift of 4 and a warm-up count of 4.

A WINDOW entry covers ``length`` bins of one carrier from ``first``, with
``length`` from 1 to 32. Any write to WINDOW[i], even of the value it holds,
also clears window i's slots as a CLEAR write of window i does. At reset all
windows are disabled.

STATUS bit 0 is set by an overrun, bit 1 by an order error and bit 2 by a
redirect, each at the edge at which its counter counts it. For a bin that T0
captures at core edge c, an overrun is counted at edge c + 2, and an order
error, a redirect or a candidate at edge c + 3. Bit 3, the erase
alarm, is set by every bin that leaves with status 2 (erased), in the core
cycle in which ERASED_COUNT counts it and from the same event, so at core edge
N + 3 for a bin whose ``bin_out_valid`` is high in the cycle after edge N. A
nulled bin leaves it alone. The core interrupt is the OR of
``STATUS[3:0] & IRQ_ENABLE[3:0]``. It is synchronized to ``hclk`` by two flops
and drives ``stat_irq``, which is a level and stays high until the STATUS bits
or their enables are cleared. ``stat_irq`` rises at the second hclk edge after the
core interrupt flop, which is set one core edge after the STATUS bit, and it is held low while either
domain is in reset.


AHB-Lite behaviour
==================

Transfers
---------

A transfer starts when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]``
(NONSEQ or SEQ) are high at a rising edge of ``hclk``. IDLE and BUSY transfers
get a zero-wait OKAY response and have no effect.

An access to a mapped register with ``ahb_hsize`` of 2 and ``ahb_haddr[1:0]``
of 0, while the core side is ready, is passed to the core domain through a
four-phase request and acknowledge handshake. ``ahb_hreadyout`` stays low
during the crossing, for 6 to 9 hclk cycles at the nominal clocks, and the access
ends with OKAY. For a read, ``ahb_hrdata`` holds the register's value in the
cycle in which ``ahb_hreadyout`` is high. At other times its value is free.

A write takes effect in the core domain in one core cycle, which falls 3 to 5
core cycles after the first ``core_clk`` edge that follows the rise of the
request. The request rises at the first ``hclk`` edge after the address phase
ends at which the handshake of the previous access has returned to idle (its
acknowledge seen low on the ``hclk`` side). A read returns the value that the
register holds before the core edge at which a write to it would be
performed. Accesses are carried one at a time and in order. A transfer issued
back to back with the previous one waits in its address phase as AHB-Lite
requires.

Errors
------

The following accesses get an ERROR response and have no effect:

* ``ahb_hsize`` other than 2 (word), or ``ahb_haddr[1:0]`` other than 0,
* an unmapped address,
* any register access while the core side's ready level, as seen on the
  ``hclk`` side, is low.

These are answered without crossing to the core side. The data phase has
one wait state, more while the handshake of the previous access returns to
idle (at most four at the nominal clocks, one more if a synchronizer's first
sample is metastable), and then the two-cycle response of AHB-Lite
(``ahb_hreadyout`` low and ``ahb_hresp`` high, then both high). An access that
is waiting for the core side when the ready level falls ends with the same
response.

The ready level is low while the core domain is in reset and for a time after
the reset is released that, within the clock limits of the Jizera-IRC
integration notes, section Clocks, is long enough for the ``hclk`` side always
to see it fall. The Jizera-IRC specification, section Resets, gives these
delays.

Reset
-----

You can assert ``hresetn`` at any time. While it is low, ``ahb_hreadyout`` is
high and ``ahb_hresp`` is OKAY. Both are driven from the pin through a gate and
hold from the moment the pin falls. ``stat_irq`` is low. No transfer is
accepted while ``hresetn`` is low.

The slave's data-phase flops are reset by the ``hresetn`` pin, sampled on
``hclk``, and not by the synchronized fabric reset. A transfer whose address
phase ends after ``hresetn`` rises and before the guard has ended is therefore
recorded, waits with ``ahb_hreadyout`` low until the guard ends, and is then
answered normally. The fabric side of the handshake is reset by the
synchronized fabric reset, and the slave follows that reset too, so that it
abandons a data phase that the synchronized reset cuts. The slave holds the
write data from the first cycle of the data phase for the handshake. The rules
and delays are given in the Jizera-IRC specification, section Fabric reset
alone.

A fabric reset of any length, one ``hclk`` cycle included, abandons a pending
access without a response. For a fall of ``hresetn`` that the master and the
block take at the same ``hclk`` edge, a write cut by the reset is performed once
with its own data or not at all, and a cut read has no effect. No access from
before the reset is offered to the core side after the guard, and the slave
holds no data phase from before the reset.

If a fall close to an edge is taken there by the master and not by the block,
or the other way round, a transfer whose address phase ends at that edge is cut
for one side only. A write can then be performed with the data that the master
drives after its reset, and a master that did not take the reset can see its
transfer end OKAY with nothing done, or a read end with whatever
``ahb_hrdata`` holds. Where that matters, assert ``hresetn`` on ``hclk``, or
while no transfer is in its address phase.

The handshake's held address, write data and direction are not reset and stay
unchanged until the acknowledge is seen low, so the core side never sees them
change under a raised request. After the reset the fabric side keeps its
request low for the guard and then until it sees the acknowledge low. Within
the clock limits of the Jizera-IRC integration notes, section Clocks, the guard
is longer than any request and acknowledge round trip. An acknowledge left from
before the reset therefore never completes the next access, and a read after a
short fabric reset returns the register's current value.


Requests that meet
==================

The table gives the outcome wherever two requests can meet on one register,
slot or resource. Where the outcome is marked free, tests must not depend on
it. The generator of the test cases keeps each bin whose result depends on an
AHB write or a reset release outside the uncertainty window of that write or
release, and the model checks this by applying each write at the first and at
the last cycle of its window.

.. list-table:: Outcomes
   :header-rows: 1
   :widths: 38 62

   * - requests
     - outcome
   * - CLEAR write and a bin at T1 in the same cycle
     - The clear takes effect first. The bin sees cleared slots if the clear
       covers its window.
   * - CLEAR write and bins already past T1
     - They are processed with the old slots, and the clear follows them down
       the pipeline.
   * - WINDOW[i] write and a bin of window i
     - The new entry and the window's clear take effect in the same cycle. A
       bin compared with the new entry (at T1 in that cycle or later) is
       ordered after the clear. A bin compared earlier uses the old entry and
       the old slots.
   * - two clears
     - Accesses are carried one at a time, so two clears never enter the
       pipeline in the same cycle. They take effect in the order of the
       writes. Because a clear only clears valid bits, their order does not
       change the result.
   * - clear and a slot read in the same cycle in a slice
     - The clear takes effect first, and the candidate seeds.
   * - candidate that read a slot before a clear and writes it back after the
       clear, or in the same cycle
     - The valid bit stays clear. The candidate's output is computed from
       the state it read, and the next candidate of the slot seeds.
   * - counter increment and a write to that counter in the same cycle
     - The write clears the old count and the event is counted, so the counter
       reads 1.
   * - counter increment and a read of that counter in the same cycle
     - The read returns the value before or after the increment (free).
   * - counter at its limit
     - OVERRUN_COUNT, ORDER_COUNT and REDIRECT_COUNT stay at 0xFFFF.
       CANDIDATE_COUNT, NULLED_COUNT and ERASED_COUNT wrap to 0.
   * - NULLED_COUNT or ERASED_COUNT write and the count of a bin of that
       status in the same cycle
     - The write clears the old count and the bin is counted, so the
       counter reads 1.
   * - NULLED_COUNT or ERASED_COUNT read and the count of a bin of that
       status in the same cycle
     - The read returns the value before or after the count (free).
   * - nulled or erased bin that leaves just before a core reset
     - Its event is dropped with the event registers. After the reset both
       counters and STATUS bit 3 read 0 until the next bin is counted.
   * - STATUS write 1 to clear and a new event of that bit in the same cycle
     - The event wins and the bit stays set. For bit 3 the event is the count
       of an erased bin, which ERASED_COUNT counts in that cycle as well.
   * - IRQ_ENABLE or STATUS write and an event
     - ``stat_irq`` follows the OR of ``STATUS[3:0] & IRQ_ENABLE[3:0]`` as it
       is after each core cycle.
   * - STATUS bit 3 or IRQ_ENABLE bit 3 set and a core reset
     - Both bits are cleared with the other core registers and read 0 after
       the reset until an erased count or a write sets them again.
   * - configuration write while candidates are in a slice
     - Candidates already in a slice keep the values they captured at its
       input register. Bins that enter a slice after the write use the new
       values. The first such bin depends on when the write is performed
       (free within the write's window).
   * - overrun bin
     - Dropped at T0, with no output. It is counted only as an overrun, even
       if it would have been a candidate, and does not restart the four-cycle
       spacing.
   * - redirected bin
     - Dealt to the lowest-numbered slice with room, passed with status 0 and
       its data unchanged, and leaves 128 cycles after T0. It is counted only
       as a redirect, even if it was a candidate, and does not restart its
       slice's 32-cycle candidate spacing.
   * - candidate fewer than 32 cycles after its slice's previous candidate
     - Passed with status 0 and counted as an order error. A full queue takes
       precedence, and a bin is never counted as both.
   * - bin during a core reset
     - A bin at ``bin_in_*`` before the first accepting edge is ignored and not
       counted. Bins in flight are dropped without output.
   * - bin during a fabric reset
     - Not affected.
   * - access while the core side is not ready
     - ERROR, with no effect.
   * - access waiting when a core reset starts
     - ERROR. A write may have been performed before the reset, but the reset
       returns all registers to their reset values, and nothing of it remains.
   * - access pending when a fabric reset starts, of one ``hclk`` cycle or
       longer, whether the pin's flops or the synchronizer take the reset
       first
     - Abandoned without a response. A write is performed once with its own
       data or not at all (free). A read has no effect. This holds where the
       master takes the fall of ``hresetn`` at the block's edge; section Reset
       gives the outcome where it does not.
   * - access whose address phase ends after ``hresetn`` rises and before
       the guard has ended
     - Recorded, held with ``ahb_hreadyout`` low until the guard ends, then
       answered normally.
   * - access after a short fabric reset
     - Completed only by the acknowledge to its request, with current data.
   * - CLEAR write with bits 8 and 7 set
     - Clears all slots.
   * - overlapping windows
     - The lowest window index wins.
