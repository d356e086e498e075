--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -390,8 +390,8 @@
    * - 0x000
      - ID
      - RO
-     - [31:0] 0x49524301
-     - 0x49524301
+     - [31:0] 0x49524302
+     - 0x49524302
    * - 0x004
      - CLEAR
      - W
@@ -425,12 +425,12 @@
    * - 0x020
      - STATUS
      - W1C
-     - [0] overrun, [1] order error, [2] redirect
+     - [0] overrun, [1] order error, [2] redirect, [3] erase alarm
      - 0
    * - 0x024
      - IRQ_ENABLE
      - RW
-     - [2:0] enables, in the order of STATUS
+     - [3:0] enables, in the order of STATUS
      - 0
    * - 0x028
      - OVERRUN_COUNT
@@ -476,11 +476,12 @@
 NULLED_COUNT and ERASED_COUNT were added in release 1.2. In earlier releases
 0x038 and 0x03C are unmapped and answer ERROR.
 
-This document gives release 1.3. Release 1.4, a metal revision of the routed
-release 1.3 top, adds the erase alarm and its interrupt enable. Its copy of
-this document, which ``make eco-copy`` writes to
-``build/eco/copy/doc/interface.rst`` from the patches in ``eco/``, gives them
-in full.
+This document gives release 1.4, a metal revision of the routed release 1.3
+top, which adds the erase alarm, STATUS bit 3, and its interrupt enable,
+IRQ_ENABLE bit 3, and reads ID as 0x49524302. ``make eco-copy`` writes it to
+``build/eco/copy/doc/interface.rst`` from the patches in ``eco/``. In release
+1.3, which the main document gives, bit 3 of both registers is reserved and ID
+reads 0x49524301.
 
 .. list-table:: Function by release
    :header-rows: 1
@@ -493,21 +494,21 @@
    * - 1.3
      - 0x49524301
      - bits 2 to 0, bit 3 reserved
-     - this document
+     - the main document
    * - 1.4
      - 0x49524302
      - bits 3 to 0, bit 3 the erase alarm, set by every erased bin
-     - the patched copy
+     - this document
 
 NULLED_COUNT and ERASED_COUNT count the bins on ``bin_out_*`` by their status.
 A bin whose ``bin_out_valid`` is high in the cycle after ``core_clk`` edge N
 is counted at core edge N + 3. Its event is taken from the output register,
 registered on the spine at tap B and at tap A, and counted by the next edge.
 The two event registers are reset with the core, so a core reset leaves both
-counters at 0, even for a bin that left just before it. Because 2^32 bins
-take 19.6 s at one bin in four cycles of 875 MHz, a counter that you read at
-least every 19 s gives the bins since the previous read as the difference of
-the two reads modulo 2^32.
+counters and the erase alarm at 0, even for a bin that left just before it.
+Because 2^32 bins take 19.6 s at one bin in four cycles of 875 MHz, a counter
+that you read at least every 19 s gives the bins since the previous read as
+the difference of the two reads modulo 2^32.
 
 CLEAR reads as 0. A write with bit 8 set clears all slots. A write with bit 8
 clear and bit 7 set clears the four slots of window [5:0] in all slices. A
@@ -523,8 +524,12 @@
 windows are disabled.
 
 STATUS bit 0 is set by an overrun, bit 1 by an order error and bit 2 by a
-redirect, in the same cycles as the counters count them. The core interrupt is
-the OR of ``STATUS & IRQ_ENABLE``. It is synchronized to ``hclk`` by two flops
+redirect, in the same cycles as the counters count them. Bit 3, the erase
+alarm, is set by every bin that leaves with status 2 (erased), in the core
+cycle in which ERASED_COUNT counts it and from the same event, so at core edge
+N + 3 for a bin whose ``bin_out_valid`` is high in the cycle after edge N. A
+nulled bin leaves it alone. The core interrupt is the OR of
+``STATUS[3:0] & IRQ_ENABLE[3:0]``. It is synchronized to ``hclk`` by two flops
 and drives ``stat_irq``, which is a level and stays high until the STATUS bits
 or their enables are cleared. ``stat_irq`` rises at the second hclk edge after the
 core interrupt flop, which is set one core edge after the STATUS bit, and it is held low while either
@@ -655,12 +660,16 @@
      - The read returns the value before or after the count (free).
    * - nulled or erased bin that leaves just before a core reset
      - Its event is dropped with the event registers. After the reset both
-       counters read 0 until the next bin is counted.
+       counters and STATUS bit 3 read 0 until the next bin is counted.
    * - STATUS write 1 to clear and a new event of that bit in the same cycle
-     - The event wins and the bit stays set.
+     - The event wins and the bit stays set. For bit 3 the event is the count
+       of an erased bin, which ERASED_COUNT counts in that cycle as well.
    * - IRQ_ENABLE or STATUS write and an event
-     - ``stat_irq`` follows the OR of ``STATUS & IRQ_ENABLE`` as it is after
-       each core cycle.
+     - ``stat_irq`` follows the OR of ``STATUS[3:0] & IRQ_ENABLE[3:0]`` as it
+       is after each core cycle.
+   * - STATUS bit 3 or IRQ_ENABLE bit 3 set and a core reset
+     - Both bits are cleared with the other core registers and read 0 after
+       the reset until an erased count or a write sets them again.
    * - configuration write while candidates are in a slice
      - Candidates already in a slice keep the values they captured at its
        input register. Bins that enter a slice after the write use the new
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -574,13 +574,30 @@
 of its own (``irc_event_decode``), in the output region beside the output
 register.
 
+Erase alarm
+-----------
+
 Release 1.4, a metal revision of the routed release 1.3 top, adds the erase
-alarm, STATUS bit 3, which every erased bin sets from the erased counter's
-event, and its interrupt enable, IRQ_ENABLE bit 3, and reads ID as 0x49524302.
-The main sources stay release 1.3's, because they build the base layers. The
-change stands as patches in ``eco/``, which ``make eco-copy`` applies to a copy
-in ``build/eco/copy``, and the copy's specification and interface give it in
-full.
+alarm, STATUS bit 3, and its interrupt enable, IRQ_ENABLE bit 3, and reads ID
+as 0x49524302. This specification gives release 1.4, which ``make eco-copy``
+writes to ``build/eco/copy`` from the patches in ``eco/``. The main sources,
+which give release 1.3 (STATUS and IRQ_ENABLE bits 2 to 0, ID 0x49524301),
+build the base layers and stay as they are.
+
+The alarm tells software that the block has erased a bin since it last cleared
+the bit, without reading ERASED_COUNT. It is set by the erased event that
+leaves tap A, the step of the erased counter, so it is set in the same core
+cycle in which ERASED_COUNT counts the bin, and is cleared by writing 1 to it.
+An event wins over a clearing write in the same cycle, as for bits 2 to 0. The
+core interrupt becomes the OR of ``STATUS[3:0] & IRQ_ENABLE[3:0]``, registered
+as before, and a core reset clears both bits. Pins, clocks, budgets and every
+other register are those of release 1.3.
+
+The change is made in metal on the routed top, so its cells are the top's
+spare cells, and the slices are not changed. The enable bit stands on an
+ungated spare flop with a multiplexer that holds it between IRQ_ENABLE writes,
+where the RTL keeps it behind the register's clock gate. The equivalence check
+reads a clock gate as a load enable, so the two agree.
 
 
 Engine schedule
