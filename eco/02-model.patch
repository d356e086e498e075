--- a/model/irc_model.py
+++ b/model/irc_model.py
@@ -42,7 +42,7 @@
 COUNT_DELAY = 3
 
 # Registers
-BLOCK_ID = 0x49524301
+BLOCK_ID = 0x49524302
 ADDRESS = {
     "ID": 0x000, "CLEAR": 0x004, "FLAG_RATIO": 0x008, "ERASE_RATIO": 0x00C, "LOADING": 0x010,
     "PIVOT_MIN": 0x014, "SHIFTS": 0x018, "STATUS": 0x020, "IRQ_ENABLE": 0x024, "OVERRUN_COUNT": 0x028,
@@ -52,7 +52,7 @@
 WINDOW_BASE = 0x100
 FIELD_MASK = {
     "FLAG_RATIO": 0xFFF, "ERASE_RATIO": 0xFFF, "LOADING": 0xFFFF, "PIVOT_MIN": 0xFFFF, "SHIFTS": 0xFFF,
-    "IRQ_ENABLE": 0x7,
+    "IRQ_ENABLE": 0xF,
 }
 RESET_VALUE = {
     "FLAG_RATIO": 0x040, "ERASE_RATIO": 0x640, "LOADING": 0x0010, "PIVOT_MIN": 0x0000, "SHIFTS": 0x444,
@@ -62,6 +62,8 @@
 STATUS_OVERRUN = 1
 STATUS_ORDER = 2
 STATUS_REDIRECT = 4
+STATUS_ERASE_ALARM = 8
+STATUS_MASK = 0xF
 COUNTERS = ("OVERRUN_COUNT", "ORDER_COUNT", "REDIRECT_COUNT")
 ACTIVITY_COUNTERS = {STATUS_NULLED: "NULLED_COUNT", STATUS_ERASED: "ERASED_COUNT"}
 
@@ -170,7 +172,7 @@
                 return False, data & 0x3F
             return None
         if name == "STATUS":
-            self.status &= ~data & 0x7
+            self.status &= ~data & STATUS_MASK
         elif name in COUNTERS:
             self.counter[name] = 0
         elif name == "CANDIDATE_COUNT":
@@ -281,11 +283,17 @@
         return self.registers.read(address)
 
     def count(self, cycle, output, resets):
-        """Count a nulled or erased bin unless a core reset has started since it entered."""
+        """Count a nulled or erased bin unless a core reset has started since it entered.
+
+        An erased bin also sets the erase alarm, STATUS bit 3, in the cycle of its count.
+        """
         if self.in_reset or resets != self.resets:
             return
         self.registers.count_activity(output.status)
         self.counted[ACTIVITY_COUNTERS[output.status]].append(cycle)
+        if output.status == STATUS_ERASED:
+            self.registers.status |= STATUS_ERASE_ALARM
+            self.note_irq(cycle)
 
     def bin(self, cycle, tag, data):
         registers = self.registers
