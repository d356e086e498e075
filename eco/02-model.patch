diff --git a/model/gen_cases.py b/model/gen_cases.py
index f541756..db2e623 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -9,13 +9,14 @@ import os
 import random
 import sys
 
-from irc_model import (ACCESS_FINISH_MAX, ACCESS_KINDS, ACCESS_LANDING_MAX, ADDRESS, BLOCK_ID, CANDIDATE_SPACING,
-                       CORE_READY_CYCLES, CORE_RESET_ASSERT_EDGES, CORE_RESET_RELEASE_EDGES, FABRIC_GUARD_CYCLES,
-                       FABRIC_RESET_RELEASE_EDGES, FABRIC_SYNC_EDGES, LATENCY, OP_ARG_BACK_TO_BACK, OP_ARG_BACKGROUND,
-                       OP_CORE_RESET, OP_END, OP_FABRIC_RESET, OP_FIRST_READ, OP_FIRST_WRITE, OP_READ, OP_READ_ANY,
-                       OP_READ_ERROR, OP_WRITE, OP_WRITE_ERROR, QUEUE_DEPTH, QUEUE_HOLD_CYCLES, SLICES, TIMING_SLACK,
-                       WINDOW_BASE, WINDOWS, Op, Schedule, Timing, check_independent, hclk_to_core, irq_intervals,
-                       make_tag, statuses, tag_fields, window_fields, window_word)
+from irc_model import (ACCESS_FINISH_MAX, ACCESS_KINDS, ACCESS_LANDING_MAX, ACTIVITY_COUNTERS, ADDRESS, BLOCK_ID,
+                       CANDIDATE_SPACING, CORE_READY_CYCLES, CORE_RESET_ASSERT_EDGES, CORE_RESET_RELEASE_EDGES,
+                       COUNT_DELAY, FABRIC_GUARD_CYCLES, FABRIC_RESET_RELEASE_EDGES, FABRIC_SYNC_EDGES, LATENCY,
+                       OP_ARG_BACK_TO_BACK, OP_ARG_BACKGROUND, OP_ARG_BUSY, OP_CORE_RESET, OP_END, OP_FABRIC_RESET,
+                       OP_FIRST_READ, OP_FIRST_WRITE, OP_IDLE, OP_READ, OP_READ_ANY, OP_READ_ERROR, OP_WRITE,
+                       OP_WRITE_ERROR, QUEUE_DEPTH, QUEUE_HOLD_CYCLES, SLICES, TIMING_SLACK, WINDOW_BASE, WINDOWS, Op,
+                       Schedule, Timing, check_independent, hclk_to_core, irq_intervals, make_tag, run, statuses,
+                       tag_fields, window_fields, window_word)
 from irc_engine_model import pack_bin
 
 CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "tests", "cases")
@@ -97,7 +98,7 @@ class Case:
             raise ValueError(f"{self.name}: operation at {at} before the previous one at {self.ops[-1].at}")
         if at < FIRST_OP:
             raise ValueError(f"{self.name}: operation at {at} before cycle {FIRST_OP}")
-        self.ops.append(Op(at, kind, address, data, size if kind in ACCESS_KINDS else 0, arg))
+        self.ops.append(Op(at, kind, address, data, size if kind in ACCESS_KINDS or kind == OP_IDLE else 0, arg))
 
         # Track the latest finish under the slowest timing
         schedule = Schedule(self.ops, Timing("late"), classify=False)
@@ -190,6 +191,36 @@ class Case:
                 return at
             at = cycles[position] + before + 1
 
+    def counted(self):
+        """Return the count cycles of each activity counter under the operations so far."""
+        ops = self.ops + [Op(self.ops[-1].at, OP_END)]
+        return run(self.bins, ops, Timing("early")).core.counted
+
+    def quiet_counts(self, after, span, registers, before=GUARD_BEFORE):
+        """Return the first cycle from after whose access window meets no count of the registers."""
+        counted = self.counted()
+        cycles = sorted(cycle for register in registers for cycle in counted[register])
+        at = max(after, self.free_at)
+        while True:
+            position = bisect.bisect_left(cycles, at - before)
+            if position == len(cycles) or cycles[position] > at + span:
+                return at
+            at = cycles[position] + before + 1
+
+    def meet(self, after, register, gap_after=2 * ACCESS_SPAN):
+        """Return a write cycle and the count it meets at the last cycle of the write's landing window.
+
+        The count is the only one of the register in that window, so every landing keeps it, and the latest
+        landing falls in its very cycle. No other count follows for gap_after cycles.
+        """
+        counted = self.counted()[register]
+        reach = ACCESS_LANDING_MAX + TIMING_SLACK
+        for previous, cycle, following in zip(counted, counted[1:], counted[2:]):
+            at = cycle - reach
+            if at >= max(after, self.free_at) and previous < at - GUARD_BEFORE and following > cycle + gap_after:
+                return at, cycle
+        raise ValueError(f"{self.name}: no lone {register} count after cycle {after}")
+
     def in_windows(self, words=None):
         """Return a predicate for bins that any of the words (default: every window used) matches."""
         fields = [window_fields(word) for word in (self.windows if words is None else words)]
@@ -231,6 +262,13 @@ def ready_after(at, duration):
         + TIMING_SLACK + READY_MARGIN
 
 
+def read_counts(case):
+    """Read both activity counters once the last bin's count is in."""
+    at = case.bins[-1][0] + LATENCY + COUNT_DELAY + GUARD_BEFORE + 1
+    for register in ACTIVITY_COUNTERS.values():
+        case.read(max(at, case.ops[-1].at), register)
+
+
 def fabric_span(duration):
     """Return the landing span of an access started right after a fabric reset of duration hclk cycles."""
     return hclk_to_core(duration + 1) + 2 + FABRIC_WAIT + ACCESS_SPAN
@@ -563,7 +601,7 @@ def ahb_errors():
     for address in (0x009, 0x00A, 0x00B, 0x101, 0x1FE):
         case.write(at, address, 0xFFFFFFFF, kind=OP_WRITE_ERROR)
         case.read(at, address, kind=OP_READ_ERROR)
-    for address in (0x01C, 0x038, 0x03C, 0x0FC, 0x200, 0x204, 0x800, 0xFFC):
+    for address in (0x01C, 0x040, 0x044, 0x0FC, 0x200, 0x204, 0x800, 0xFFC):
         case.write(at, address, 0xFFFFFFFF, kind=OP_WRITE_ERROR)
         case.read(at, address, kind=OP_READ_ERROR)
 
@@ -729,8 +767,8 @@ def sweep_round(layout, round_index, offsets=range(32)):
 
 
 def window_sweep():
-    case = Case("window_sweep", 1111, "all 64 windows enabled, each cleared alone, every slot of every slice "
-                "probed after each clear, then all disabled")
+    case = Case("window_sweep", 1111, "all 64 windows enabled and read back, each cleared alone, every slot of "
+                "every slice probed after each clear, then all disabled and reset")
     layout = sweep_layout()
     enabled = set(range(WINDOWS))
 
@@ -741,8 +779,11 @@ def window_sweep():
     writes = [("FLAG_RATIO", 0), ("ERASE_RATIO", 0)]
     writes += [(("WINDOW", index), window_word(first, 32, carrier)) for index, (carrier, first) in enumerate(layout)]
     ready = case.configure(FIRST_OP, writes)
-    case.read(ready, ("WINDOW", 42))
-    case.read(ready, ("WINDOW", 21))
+
+    # Read every entry twice, because a read must leave the entry it reads
+    for index in range(WINDOWS):
+        case.read(ready, ("WINDOW", index))
+        case.read(ready, ("WINDOW", index))
 
     # Seed every slot
     end = case.pace(sweep_round(layout, 0), case.free_at + TIMING_SLACK + 8, candidate)
@@ -771,6 +812,13 @@ def window_sweep():
 
     for register in ("CANDIDATE_COUNT", "ORDER_COUNT", "REDIRECT_COUNT", "STATUS"):
         case.read(end + 16, register)
+
+    # Reset the core once every bin is out, then read every entry back as 0
+    read_counts(case)
+    at = max(case.free_at, end + LATENCY + 16)
+    case.op(at, OP_CORE_RESET, data=24)
+    for index in range(WINDOWS):
+        case.read(ready_after(at, 24), ("WINDOW", index), data=0)
     return case
 
 
@@ -800,8 +848,93 @@ def quiet_floor():
     return case
 
 
+def activity_counters():
+    case = reset_stream_case("activity_counters", 1313, "nulled and erased counts: clearing writes that meet a "
+                             "count, reads in traffic, a core and a fabric reset around counter reads")
+    radio = case.radio
+    radio.interferer(2, 110, 20, width=3)
+    radio.interferer(7, 664, 12, width=1, rounds=range(1, 64, 2))
+    radio.interferer(9, 20, 30, width=1, rounds=range(2, 64, 2))
+    case.plan = [(2, 88, 48), (5, 400, 48), (7, 640, 48), (9, 0, 48)]
+
+    # Give single-bin windows a lone nulled bin in odd rounds and a lone erased bin in even ones
+    case.setup = [("SHIFTS", 0x232), ("ERASE_RATIO", 0x200), ("IRQ_ENABLE", 0x4),
+                  (("WINDOW", 4), window_word(96, 32, 2)), (("WINDOW", 10), window_word(408, 24, 5)),
+                  (("WINDOW", 20), window_word(664, 1, 7)), (("WINDOW", 21), window_word(20, 1, 9))]
+    rounds = 16
+    length = len(list(bands([0], case.plan))) * SPACING
+    both = tuple(ACTIVITY_COUNTERS.values())
+
+    # Check the answers before traffic
+    case.read(FIRST_OP, "NULLED_COUNT", data=0)
+    case.read(FIRST_OP, "ERASED_COUNT", data=0)
+    for register in both:
+        case.write(FIRST_OP, register, 0x1, kind=OP_WRITE_ERROR, size=1)
+        case.read(FIRST_OP, register, kind=OP_READ_ERROR, size=0)
+    case.write(FIRST_OP, 0x040, 0xFFFFFFFF, kind=OP_WRITE_ERROR)
+    case.read(FIRST_OP, 0x040, kind=OP_READ_ERROR)
+
+    # Offer write data in an IDLE and a BUSY transfer, which must take no wait state and change nothing
+    case.op(FIRST_OP, OP_IDLE, ADDRESS["FLAG_RATIO"], 0xFFF)
+    case.op(FIRST_OP, OP_IDLE, ADDRESS["SHIFTS"], 0x000, arg=OP_ARG_BUSY)
+    case.read(FIRST_OP, "FLAG_RATIO", data=0x040)
+    case.read(FIRST_OP, "SHIFTS", data=0x444)
+
+    # Write both counters, which leaves the windows of the same low address bits alone
+    for register in both:
+        case.write(FIRST_OP, register, 0xFFFFFFFF)
+    for register in both:
+        case.read(FIRST_OP, ("WINDOW", (ADDRESS[register] >> 2) & 0x3F), data=0)
+    ready = case.configure(case.free_at, case.setup)
+
+    # Lay the stream around one core reset
+    start = ready + 8
+    reset_at, reset_length = start + 9 * length + 100, 40
+    end = case.lay(bands(range(rounds), case.plan), start, core_reset_holes(reset_at, reset_length))
+
+    # Read both counters in traffic, once while they count and once between counts
+    case.read(start + length, "NULLED_COUNT", kind=OP_READ_ANY)
+    case.read(case.free_at, "ERASED_COUNT", kind=OP_READ_ANY)
+    at = case.quiet_counts(start + 2 * length, ACCESS_SPAN + ACCESS_FINISH_MAX + 8, both)
+    case.read(at, "NULLED_COUNT")
+    case.read(at, "ERASED_COUNT")
+
+    # Clear each counter as a count arrives, which the latest landing meets in its cycle
+    for register, data in (("NULLED_COUNT", 0xFFFFFFFF), ("ERASED_COUNT", 0x00000000)):
+        at, cycle = case.meet(case.free_at + length, register)
+        write = case.write(at, register, data)
+        late = Schedule(case.ops, Timing("late"), classify=False)
+        if late.landing[case.ops.index(write)] != cycle:
+            raise ValueError(f"{case.name}: the latest landing of the {register} write misses cycle {cycle}")
+        case.read(case.free_at, register, data=1)
+    if case.free_at > reset_at - 2 * ACCESS_FINISH_MAX:
+        raise ValueError(f"{case.name}: accesses run into the core reset at {reset_at}")
+
+    # Reset the core under a counter read, then read both counters, which no bin has counted since
+    case.read(reset_at, "NULLED_COUNT", kind=OP_READ_ERROR, arg=OP_ARG_BACKGROUND)
+    case.op(reset_at, OP_CORE_RESET, data=reset_length)
+    case.read(ready_after(reset_at, reset_length), "ERASED_COUNT", data=0)
+    case.read(case.free_at, "NULLED_COUNT", data=0)
+    case.read(case.free_at, "IRQ_ENABLE", data=0)
+    reconfigure(case, case.free_at)
+
+    # Reset the fabric under a counter read, then read both counters
+    duration = 2
+    span = fabric_span(duration) + ACCESS_FINISH_MAX + ACCESS_SPAN
+    at = case.quiet_counts(case.free_at + 2 * length, span, both)
+    case.read(at, "NULLED_COUNT", kind=OP_READ_ANY, arg=OP_ARG_BACKGROUND)
+    case.op(at + 6, OP_FABRIC_RESET, data=duration)
+    case.read(at + 6, "ERASED_COUNT", kind=OP_FIRST_READ)
+    case.read(case.free_at, "NULLED_COUNT")
+
+    for register in ("CANDIDATE_COUNT", "STATUS"):
+        case.read(end + 16, register)
+    return case
+
+
 SCENARIOS = [workload, core_reset, fabric_reset, short_symbol, overrun_overlap, window_rewrite, config_writes,
-             ahb_errors, reset_first_access, short_fabric_reset, window_sweep, quiet_floor]
+             ahb_errors, reset_first_access, short_fabric_reset, window_sweep, quiet_floor, activity_counters]
+
 
 
 # Output
@@ -872,7 +1005,7 @@ def write_case(case, folder):
             handle.write(f"{label:22} {value}\n")
         names = {OP_WRITE: "write", OP_READ: "read", OP_WRITE_ERROR: "write, ERROR", OP_READ_ERROR: "read, ERROR",
                  OP_CORE_RESET: "core reset", OP_FABRIC_RESET: "fabric reset", OP_FIRST_WRITE: "first write",
-                 OP_FIRST_READ: "first read", OP_READ_ANY: "read, any value"}
+                 OP_FIRST_READ: "first read", OP_READ_ANY: "read, any value", OP_IDLE: "idle or busy"}
         for kind in sorted(kinds):
             handle.write(f"  {names[kind]:20} {kinds[kind]}\n")
     return counts
@@ -891,6 +1024,7 @@ def main():
         return 1
     for scenario in selected:
         case = scenario()
+        read_counts(case)
         counts = write_case(case, os.path.join(arguments.out, case.name))
         print(f"{case.name}: {counts['bins in']} bins in, {counts['bins out']} out, {counts['candidates']} candidates, "
               f"{counts['nulled']} nulled, {counts['erased']} erased, {counts['dropped']} dropped, "
diff --git a/model/irc_model.py b/model/irc_model.py
index 2a501d0..27b9357 100644
--- a/model/irc_model.py
+++ b/model/irc_model.py
@@ -1,5 +1,6 @@
 # Jizera-IRC block model
 
+import heapq
 import math
 import random
 
@@ -37,12 +38,16 @@ QUEUE_DEPTH = 6
 # A queue place is held from the deal through one edge past the bin's slice output capture
 QUEUE_HOLD_CYCLES = SLICE_LATENCY + 1
 
+# Edges from the output register's capture to the nulled or erased count (taps B and A, then the counter)
+COUNT_DELAY = 3
+
 # Registers
 BLOCK_ID = 0x49524301
 ADDRESS = {
     "ID": 0x000, "CLEAR": 0x004, "FLAG_RATIO": 0x008, "ERASE_RATIO": 0x00C, "LOADING": 0x010,
     "PIVOT_MIN": 0x014, "SHIFTS": 0x018, "STATUS": 0x020, "IRQ_ENABLE": 0x024, "OVERRUN_COUNT": 0x028,
-    "ORDER_COUNT": 0x02C, "REDIRECT_COUNT": 0x030, "CANDIDATE_COUNT": 0x034,
+    "ORDER_COUNT": 0x02C, "REDIRECT_COUNT": 0x030, "CANDIDATE_COUNT": 0x034, "NULLED_COUNT": 0x038,
+    "ERASED_COUNT": 0x03C,
 }
 WINDOW_BASE = 0x100
 FIELD_MASK = {
@@ -58,6 +63,7 @@ STATUS_OVERRUN = 1
 STATUS_ORDER = 2
 STATUS_REDIRECT = 4
 COUNTERS = ("OVERRUN_COUNT", "ORDER_COUNT", "REDIRECT_COUNT")
+ACTIVITY_COUNTERS = {STATUS_NULLED: "NULLED_COUNT", STATUS_ERASED: "ERASED_COUNT"}
 
 # Operation kinds of the vector files
 OP_END = 0
@@ -71,8 +77,10 @@ OP_FIRST_WRITE = 7
 OP_FIRST_READ = 8
 OP_WAIT = 9
 OP_READ_ANY = 10
+OP_IDLE = 11
 OP_ARG_BACK_TO_BACK = 1
 OP_ARG_BACKGROUND = 2
+OP_ARG_BUSY = 4
 ACCESS_KINDS = (OP_WRITE, OP_READ, OP_WRITE_ERROR, OP_READ_ERROR, OP_FIRST_WRITE, OP_FIRST_READ, OP_READ_ANY)
 WRITE_KINDS = (OP_WRITE, OP_WRITE_ERROR, OP_FIRST_WRITE)
 ERROR_KINDS = (OP_WRITE_ERROR, OP_READ_ERROR)
@@ -126,6 +134,7 @@ class Registers:
         self.status = 0
         self.counter = {name: 0 for name in COUNTERS}
         self.candidate_count = 0
+        self.activity = {name: 0 for name in ACTIVITY_COUNTERS.values()}
         self.window = [0] * WINDOWS
 
     def slice_config(self):
@@ -145,6 +154,8 @@ class Registers:
             return self.counter[name]
         if name == "CANDIDATE_COUNT":
             return self.candidate_count
+        if name in self.activity:
+            return self.activity[name]
         if name == "WINDOW":
             return self.window[(address - WINDOW_BASE) >> 2]
         return self.value[name]
@@ -164,6 +175,8 @@ class Registers:
             self.counter[name] = 0
         elif name == "CANDIDATE_COUNT":
             self.candidate_count = 0
+        elif name in self.activity:
+            self.activity[name] = 0
         elif name == "WINDOW":
             index = (address - WINDOW_BASE) >> 2
             self.window[index] = data & WINDOW_MASK
@@ -176,6 +189,10 @@ class Registers:
         self.counter[name] = min(self.counter[name] + 1, 0xFFFF)
         self.status |= status_bit
 
+    def count_activity(self, status):
+        name = ACTIVITY_COUNTERS[status]
+        self.activity[name] = (self.activity[name] + 1) & 0xFFFFFFFF
+
     def match(self, carrier, bin_index):
         """Return the slot of the lowest-numbered matching window, or None."""
         for index, word in enumerate(self.window):
@@ -216,6 +233,8 @@ class Core:
         self.totals = {"order": 0, "redirect": 0, "candidate": 0}
         self.irq_level = 0
         self.irq_changes = []
+        self.resets = 0
+        self.counted = {name: [] for name in ACTIVITY_COUNTERS.values()}
         self.reset_pipeline()
 
     def note_irq(self, cycle):
@@ -233,6 +252,7 @@ class Core:
 
     def reset_assert(self, cycle):
         self.in_reset = True
+        self.resets += 1
         kept = [out for out in self.outputs if out.cycle + LATENCY < cycle]
         self.dropped_reset += len(self.outputs) - len(kept)
         self.outputs = kept
@@ -260,6 +280,13 @@ class Core:
             raise ModelError(f"read of 0x{address:03x} lands in the core reset at cycle {cycle}")
         return self.registers.read(address)
 
+    def count(self, cycle, output, resets):
+        """Count a nulled or erased bin unless a core reset has started since it entered."""
+        if self.in_reset or resets != self.resets:
+            return
+        self.registers.count_activity(output.status)
+        self.counted[ACTIVITY_COUNTERS[output.status]].append(cycle)
+
     def bin(self, cycle, tag, data):
         registers = self.registers
 
@@ -427,6 +454,8 @@ class Schedule:
                         self.finish[earlier] = low
             elif op.kind == OP_WAIT:
                 finish = start + hclk_to_core(op.data) + timing.pick(0, 2)
+            elif op.kind == OP_IDLE:
+                finish = start + hclk_to_core(3)
             else:
                 raise ModelError(f"operation {index}: unknown kind {op.kind}")
             self.start[index] = start
@@ -505,12 +534,20 @@ def run(bins, ops, timing):
     events = schedule.events()
     for order, (cycle, tag, data) in enumerate(bins):
         events.append((cycle, 3, "bin", (tag, data, order)))
-    events.sort(key=lambda event: (event[0], event[1], event[3][-1] if event[3] else 0))
+
+    # Order by cycle, then resets, accesses, bins and counts, so that a write clears before a count of its cycle
+    queue = [(cycle, order, arguments[-1] if arguments else 0, index, action, arguments)
+             for index, (cycle, order, action, arguments) in enumerate(events)]
+    heapq.heapify(queue)
+    serial = len(queue)
 
     core = Core()
     reads = {}
-    for cycle, _, action, arguments in events:
-        if action == "reset_assert":
+    while queue:
+        cycle, _, _, _, action, arguments = heapq.heappop(queue)
+        if action == "count":
+            core.count(cycle, *arguments)
+        elif action == "reset_assert":
             core.reset_assert(cycle)
         elif action == "reset_release":
             core.reset_release(cycle)
@@ -521,7 +558,11 @@ def run(bins, ops, timing):
             op = ops[arguments[0]]
             reads[arguments[0]] = core.read(cycle, op.address)
         else:
-            core.bin(cycle, arguments[0], arguments[1])
+            output = core.bin(cycle, arguments[0], arguments[1])
+            if output is not None and output.status in ACTIVITY_COUNTERS:
+                counted = cycle + LATENCY + COUNT_DELAY
+                heapq.heappush(queue, (counted, 4, 0, serial, "count", (output, core.resets)))
+                serial += 1
     return Result(core.outputs, reads, schedule.response, core, schedule)
 
 
