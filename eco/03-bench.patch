--- a/tb/irc_top_tb.sv
+++ b/tb/irc_top_tb.sv
@@ -116,7 +116,8 @@
   int test_index = 0;
   string test_name = "";
   int watchdog_generation = 0;
-  string case_folder = "tests/cases";
+  // The patched copy stands in the build folder, and the bench runs from the project root
+  string case_folder = "build/eco/copy/tests/cases";
   real core_period_ns = 1.143;
 
   // Track the core side
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -460,6 +460,10 @@
     case.read(end + 16, "ORDER_COUNT", data=0)
     case.read(end + 16, "REDIRECT_COUNT")
     case.read(end + 16, "STATUS", data=0)
+
+    # Clear the redirect counter too, which a mutant that never decodes its address survived
+    case.write(end + 16, "REDIRECT_COUNT", 0x0)
+    case.read(end + 16, "REDIRECT_COUNT", data=0)
     return case
 
 
@@ -932,8 +936,146 @@
     return case
 
 
+def erase_alarm():
+    case = Case("erase_alarm", 1414, "erase alarm (STATUS bit 3): set by erased bins and not by nulled ones, cleared "
+                "by writing 1 and kept by an erased count in the clearing write's cycle, its enable (IRQ_ENABLE bit 3) "
+                "and stat_irq, a core and a fabric reset, and the ID")
+    radio = case.radio
+    radio.interferer(7, 664, 12, width=1, rounds=range(1, 64, 2))
+    radio.interferer(9, 20, 30, width=1, rounds=[index for index in range(2, 64, 2) if index != 14])
+    case.plan = [(2, 88, 48), (7, 640, 48), (9, 0, 48)]
+
+    # Give single-bin windows a lone nulled bin in odd rounds and a lone erased bin in even ones, so that erased
+    # counts come 2 rounds apart with a nulled count between them; round 14, which seeds the slot again after the
+    # core reset, has no interferer
+    case.setup = [("SHIFTS", 0x232), ("ERASE_RATIO", 0x200), ("IRQ_ENABLE", 0x8),
+                  (("WINDOW", 20), window_word(664, 1, 7)), (("WINDOW", 21), window_word(20, 1, 9))]
+    rounds = 22
+    length = len(list(bands([0], case.plan))) * SPACING
+    lone = (48 + 48 + 20) * SPACING + LATENCY + COUNT_DELAY
+    erased = ("ERASED_COUNT",)
+    span = ACCESS_SPAN + ACCESS_FINISH_MAX + 8
+
+    # Check the ID, the reset values and the reserved bits before traffic
+    case.read(FIRST_OP, "ID", data=BLOCK_ID)
+    case.read(FIRST_OP, "STATUS", data=0)
+    case.read(FIRST_OP, "IRQ_ENABLE", data=0)
+    case.write(FIRST_OP, "IRQ_ENABLE", 0xFFFFFFFF)
+    case.read(FIRST_OP, "IRQ_ENABLE", data=0xF)
+    case.write(FIRST_OP, "STATUS", 0xFFFFFFFF)
+    case.read(FIRST_OP, "STATUS", data=0)
+    ready = case.configure(case.free_at, case.setup)
+    case.read(ready, "IRQ_ENABLE", data=0x8)
+
+    # Lay the stream around one core reset, 200 cycles after the count of round 12's erased bin
+    start = ready + 8
+    reset_at, reset_length = start + 12 * length + lone + 200, 40
+    end = case.lay(bands(range(rounds), case.plan), start, core_reset_holes(reset_at, reset_length))
+    counted = case.counted()["ERASED_COUNT"]
+
+    # A nulled count leaves the alarm clear, the first erased count sets it and raises stat_irq
+    nulled = case.counted()["NULLED_COUNT"][0]
+    if not nulled < counted[0]:
+        raise ValueError(f"{case.name}: the first nulled count does not come before the first erased count")
+    at = case.quiet_counts(nulled + GUARD_BEFORE + 1, span, erased)
+    case.read(at, "STATUS", data=0)
+    at = case.quiet_counts(counted[0] + GUARD_BEFORE + 1, span, erased)
+    case.read(at, "STATUS", data=0x8)
+
+    # Writing 1 to bits 2 to 0 leaves the alarm set, and IRQ_ENABLE bit 3 alone gates stat_irq
+    case.write(case.free_at, "STATUS", 0x7)
+    case.read(case.free_at, "STATUS", data=0x8)
+    case.write(case.free_at + 100, "IRQ_ENABLE", 0x7)
+    case.read(case.free_at, "IRQ_ENABLE", data=0x7)
+    case.write(case.free_at + 100, "IRQ_ENABLE", 0x8)
+    case.read(case.free_at, "IRQ_ENABLE", data=0x8)
+
+    # Writing 1 to bit 3 clears the alarm, and stat_irq falls
+    case.write(case.free_at + 100, "STATUS", 0x8)
+    case.read(case.free_at, "STATUS", data=0)
+    if case.free_at + GUARD_BEFORE > counted[1]:
+        raise ValueError(f"{case.name}: the clear runs into the erased count at {counted[1]}")
+
+    # The next erased count raises stat_irq again; an overrun then sets bit 0, which IRQ_ENABLE leaves masked, and
+    # each bit clears alone
+    overrun = next(cycle for cycle, tag, _ in case.bins
+                   if cycle > counted[1] + GUARD_BEFORE and tag_fields(tag)[0] == 2)
+    case.repeat_bin(overrun)
+    at = case.quiet_counts(overrun + GUARD_BEFORE + 100, span, erased)
+    case.read(at, "STATUS", data=0x9)
+    case.write(case.free_at + 100, "STATUS", 0x8)
+    case.read(case.free_at, "STATUS", data=0x1)
+    case.write(case.free_at + 100, "IRQ_ENABLE", 0x9)
+    case.read(case.free_at, "IRQ_ENABLE", data=0x9)
+    case.write(case.free_at + 100, "STATUS", 0x1)
+    case.read(case.free_at, "STATUS", data=0)
+    case.write(case.free_at + 100, "IRQ_ENABLE", 0x8)
+    if case.free_at + GUARD_BEFORE > counted[2]:
+        raise ValueError(f"{case.name}: the writes run into the erased count at {counted[2]}")
+
+    # Clear the alarm as an erased count arrives, which the latest landing meets in its cycle: the event wins
+    at, cycle = case.meet(counted[2] + GUARD_BEFORE, "ERASED_COUNT")
+    write = case.write(at, "STATUS", 0x8)
+    late = Schedule(case.ops, Timing("late"), classify=False)
+    if late.landing[case.ops.index(write)] != cycle:
+        raise ValueError(f"{case.name}: the latest landing of the STATUS write misses cycle {cycle}")
+    case.read(case.free_at, "STATUS", data=0x8)
+    case.read(case.free_at, "ERASED_COUNT")
+
+    # Reset the core with the alarm set and enabled, then read both bits as 0 before the next erased count; the
+    # last access before the reset writes IRQ_ENABLE, so that the core side holds write data of 1s through the reset,
+    # which the gated enable register would load if it were not reset
+    case.read(reset_at - 5 * ACCESS_FINISH_MAX, "STATUS", data=0x8)
+    case.write(case.free_at, "IRQ_ENABLE", 0xF)
+    if case.free_at > reset_at - ACCESS_FINISH_MAX:
+        raise ValueError(f"{case.name}: accesses run into the core reset at {reset_at}")
+    case.op(reset_at, OP_CORE_RESET, data=reset_length)
+    case.read(ready_after(reset_at, reset_length), "STATUS", data=0)
+    case.read(case.free_at, "IRQ_ENABLE", data=0)
+    case.read(case.free_at, "ERASED_COUNT", data=0)
+    if any(reset_at < count <= case.free_at + GUARD_BEFORE for count in case.counted()["ERASED_COUNT"]):
+        raise ValueError(f"{case.name}: an erased count comes before the reads after the core reset")
+    reconfigure(case, case.free_at)
+
+    # Reset the fabric with the alarm set and enabled: stat_irq is low in the reset and follows again after it,
+    # and both bits are kept
+    after = [count for count in case.counted()["ERASED_COUNT"] if count > case.free_at]
+    duration = 4
+    at = case.quiet_counts(after[0] + GUARD_BEFORE + 100, fabric_span(duration) + ACCESS_FINISH_MAX + ACCESS_SPAN,
+                           erased)
+    case.op(at, OP_FABRIC_RESET, data=duration)
+    case.read(at, "STATUS", kind=OP_FIRST_READ, data=0x8)
+    case.read(case.free_at, "IRQ_ENABLE", data=0x8)
+    case.read(case.free_at + 100, "ID", data=BLOCK_ID)
+
+    for register in ("CANDIDATE_COUNT", "OVERRUN_COUNT"):
+        case.read(end + 16, register)
+    return case
+
+
+def window_readback():
+    case = Case("window_readback", 1515, "each window entry written with ones and with zeros in every field that it "
+                "reads back, and read back, beside traffic that no entry matches")
+
+    # Stream a carrier that no pattern's carrier or enable lets a window match
+    case.lay(bands(range(8), [(0, 0, 64)]), FIRST_OP)
+
+    # Write each entry and read it back, in three patterns: ones in the enable, carrier, first bin and the low bits
+    # of the last bin's place, then ones in the low bits of the last bin's place alone, then all zeros
+    patterns = [window_word(0x7FF, 32, 0xF), window_word(0, 32, 0, enable=False), 0]
+    at = FIRST_OP
+    for word in patterns:
+        for index in range(WINDOWS):
+            case.write(at, ("WINDOW", index), word)
+            case.read(case.free_at, ("WINDOW", index), data=word)
+            at = case.free_at
+    case.read(case.free_at, "CANDIDATE_COUNT", data=0)
+    return case
+
+
 SCENARIOS = [workload, core_reset, fabric_reset, short_symbol, overrun_overlap, window_rewrite, config_writes,
-             ahb_errors, reset_first_access, short_fabric_reset, window_sweep, quiet_floor, activity_counters]
+             ahb_errors, reset_first_access, short_fabric_reset, window_sweep, quiet_floor, activity_counters,
+             erase_alarm, window_readback]
 
 
 
--- a/tests/checks/irc_x_tb.sv
+++ b/tests/checks/irc_x_tb.sv
@@ -12,7 +12,7 @@
   localparam int BINS = 24;
   localparam int READ_AT = 80;
   localparam int AHB_TIMEOUT = 200;
-  localparam logic [31:0] ID_VALUE = 32'h4952_4301;
+  localparam logic [31:0] ID_VALUE = 32'h4952_4302;
 
   logic core_clk = 1'b0;
   logic hclk = 1'b0;
--- a/design.json
+++ b/design.json
@@ -79,8 +79,8 @@
       "+test=window_rewrite",
       "+test=config_writes",
       "+test=ahb_errors",
-      "+test=reset_first_access",
-      "+test=short_fabric_reset",
+      "+test=reset_first_access,window_readback",
+      "+test=short_fabric_reset,erase_alarm",
       "+test=window_sweep",
       "+test=quiet_floor"
     ]
