diff --git a/tb/irc_top_tb.sv b/tb/irc_top_tb.sv
index 87819c9..bf4cc4a 100644
--- a/tb/irc_top_tb.sv
+++ b/tb/irc_top_tb.sv
@@ -39,6 +39,8 @@ module irc_top_tb;
   localparam logic [3:0] OP_FIRST_READ = 4'd8;
   localparam logic [3:0] OP_WAIT = 4'd9;
   localparam logic [3:0] OP_READ_ANY = 4'd10;
+  localparam logic [3:0] OP_IDLE = 4'd11;
+  localparam logic [3:0] OP_ARG_BUSY = 4'd4;
 
   // Declare the block ports
   logic core_clk = 1'b0;
@@ -110,8 +112,12 @@ module irc_top_tb;
   int expected_count = 0;
   int op_count = 0;
   int irq_count = 0;
+  string tests[$];
+  int test_index = 0;
   string test_name = "";
-  string case_folder = "tests/cases";
+  int watchdog_generation = 0;
+  // The patched copy stands in the build folder, and the bench runs from the project root
+  string case_folder = "build/eco/copy/tests/cases";
   real core_period_ns = 1.143;
 
   // Track the core side
@@ -199,7 +205,7 @@ module irc_top_tb;
 
   function automatic bit op_is_bus(input logic [3:0] kind);
     return kind inside {OP_WRITE, OP_READ, OP_WRITE_ERROR, OP_READ_ERROR, OP_FIRST_WRITE, OP_FIRST_READ,
-                        OP_READ_ANY};
+                        OP_READ_ANY, OP_IDLE};
   endfunction
 
   function automatic bit op_is_write(input logic [3:0] kind);
@@ -231,6 +237,20 @@ module irc_top_tb;
     return 1'b1;
   endfunction
 
+  // Split the +test list at its commas
+  function automatic void split_tests(input string list);
+    int first;
+
+    first = 0;
+    for (int i = 0; i <= list.len(); i++) begin
+      if (i == list.len() || list[i] == ",") begin
+        if (i > first)
+          tests.push_back(list.substr(first, i - 1));
+        first = i + 1;
+      end
+    end
+  endfunction
+
   // Load and check the scenario
   task automatic load_vectors();
     string folder;
@@ -238,10 +258,9 @@ module irc_top_tb;
     int last_at;
     int hold_cycles;
     int input_index;
+    int generation;
 
-    if (!$value$plusargs("test=%s", test_name))
-      fail("no +test=NAME given");
-    void'($value$plusargs("cases=%s", case_folder));
+    test_name = tests[test_index];
     folder = {case_folder, "/", test_name};
 
     require_file({folder, "/bins.hex"});
@@ -322,7 +341,7 @@ module irc_top_tb;
     last_at = 0;
     hold_cycles = 0;
     for (int i = 0; i < op_count; i++) begin
-      if (op_kind(i) > OP_READ_ANY)
+      if (op_kind(i) > OP_IDLE)
         fail($sformatf("ops.hex word %0d has unknown kind %0d", i, op_kind(i)));
       if ((op_kind(i) == OP_FIRST_WRITE || op_kind(i) == OP_FIRST_READ)
           && (i == 0 || op_kind(i - 1) != OP_FABRIC_RESET))
@@ -340,16 +359,85 @@ module irc_top_tb;
     $display("irc_top_tb: test %s, %0d bins in, %0d expected out, %0d operations, %0d interrupt intervals",
              test_name, bin_count, expected_count, op_count, irq_count);
 
-    // Arm the watchdog
+    // Arm the watchdog for this test alone
+    watchdog_generation++;
+    generation = watchdog_generation;
     fork
       begin
         #((end_cycle + hold_cycles + 20000) * core_period_ns);
-        fail($sformatf("watchdog at core cycle %0d: %0d of %0d bins out, %0d of %0d operations done", core_edge,
-                       expected_index, expected_count, ops_passed, op_count));
+        if (generation == watchdog_generation)
+          fail($sformatf("watchdog at core cycle %0d: %0d of %0d bins out, %0d of %0d operations done", core_edge,
+                         expected_index, expected_count, ops_passed, op_count));
       end
     join_none
   endtask
 
+  // Drive a bin due at the first edge
+  task automatic drive_first_bin();
+    if (bin_count > 0 && bin_cycle(0) == 0) begin
+      bin_in_valid = 1'b1;
+      bin_in_tag = bin_words[0][147:128];
+      bin_in_data = bin_words[0][127:0];
+      bin_index = 1;
+    end
+  endtask
+
+  // Start the next test of the list from both resets, as at power-up
+  // The cycle count restarts at the current falling edge, and the fabric side is released after the core side
+  // again, so each test sees the block as a lone run would.
+  task automatic start_next_test();
+    core_rst_n = 1'b0;
+    hresetn = 1'b0;
+    fabric_started = 1'b0;
+    core_reset_active = 1'b1;
+    core_reset_remaining = RESET_RELEASE_CYCLE;
+    core_reset_fall_ns = $realtime;
+    core_reset_rise_ns = -1.0e9;
+    core_resets_taken = 0;
+    core_resets_released = 0;
+    core_resets_posted = 0;
+    core_reset_op = -1;
+    core_reset_at = 0;
+    core_reset_length = 0;
+
+    // Clear the tables and the tracking
+    bin_count = 0;
+    expected_count = 0;
+    op_count = 0;
+    irq_count = 0;
+    core_edge = -1;
+    bin_index = 0;
+    expected_index = 0;
+    irq_index = 0;
+    first_out_cycle = -1;
+    last_out_cycle = -1;
+    max_latency = 0;
+    end_cycle = 0;
+    nulled_seen = 0;
+    erased_seen = 0;
+    ops_finished = 1'b0;
+    ops_finished_cycle = 0;
+    op_next = 0;
+    address_op = -1;
+    data_op = -1;
+    address_waits = 0;
+    error_first = 1'b0;
+    wait_states = 0;
+    fabric_reset_op = -1;
+    fabric_reset_remaining = 0;
+    hold_op = -1;
+    hold_remaining = 0;
+    ops_passed = 0;
+    sampled_ready = 1'b1;
+    sampled_response = 1'b0;
+    bin_in_valid = 1'b0;
+    bin_in_tag = '0;
+    bin_in_data = '0;
+
+    load_vectors();
+    drive_first_bin();
+  endtask
+
   // Generate clocks
   task automatic run_core_clock();
     int period_ps;
@@ -479,6 +567,12 @@ module irc_top_tb;
       $display("FIGURE cycles_per_bin %0.3f", cycles_per_bin);
       $display("FIGURE latency_cycles %0d", max_latency);
     end
+    if (test_index + 1 < tests.size()) begin
+      $display("irc_top_tb: test %s passed", test_name);
+      test_index++;
+      start_next_test();
+      return;
+    end
     $display("BENCH PASS");
     $finish;
   endtask
@@ -545,7 +639,10 @@ module irc_top_tb;
                      want_error ? string'("ERROR") : string'("OKAY")));
     if ((kind == OP_READ || kind == OP_FIRST_READ) && read_data !== op_data(index))
       fail($sformatf("%s read 0x%08h at cycle %0d", op_text(index), read_data, core_edge));
-    if (op_is_write(kind))
+    if (kind == OP_IDLE)
+      $display("irc_top_tb: cycle %0d: %s transfer to 0x%03h %s", core_edge,
+               (op_arg(index) & OP_ARG_BUSY) != 0 ? string'("BUSY") : string'("IDLE"), op_address(index), result);
+    else if (op_is_write(kind))
       $display("irc_top_tb: cycle %0d: write 0x%03h = 0x%08h %s", core_edge, op_address(index),
                op_data(index), result);
     else
@@ -590,6 +687,8 @@ module irc_top_tb;
       if (response)
         fail($sformatf("ahb_hresp ERROR outside a transfer at cycle %0d", core_edge));
     end else if (!ready) begin
+      if (op_kind(data_op) == OP_IDLE)
+        fail($sformatf("%s: IDLE or BUSY transfer given a wait state at cycle %0d", op_text(data_op), core_edge));
       if (error_first)
         fail($sformatf("%s: ERROR response longer than two cycles at cycle %0d", op_text(data_op),
                        core_edge));
@@ -728,8 +827,10 @@ module irc_top_tb;
     if (address_op >= 0 && fabric_reset_op < 0) begin
       ahb_hsel = 1'b1;
       ahb_htrans = 2'b10;
+      if (op_kind(address_op) == OP_IDLE)
+        ahb_htrans = (op_arg(address_op) & OP_ARG_BUSY) != 0 ? 2'b01 : 2'b00;
       ahb_haddr = op_address(address_op);
-      ahb_hwrite = op_is_write(op_kind(address_op));
+      ahb_hwrite = op_is_write(op_kind(address_op)) || op_kind(address_op) == OP_IDLE;
       ahb_hsize = op_size(address_op);
     end else begin
       ahb_hsel = 1'b0;
@@ -738,7 +839,7 @@ module irc_top_tb;
       ahb_hwrite = 1'b0;
       ahb_hsize = 3'd2;
     end
-    if (data_op >= 0 && op_is_write(op_kind(data_op)))
+    if (data_op >= 0 && (op_is_write(op_kind(data_op)) || op_kind(data_op) == OP_IDLE))
       ahb_hwdata = op_data(data_op);
     else
       ahb_hwdata = '0;
@@ -792,16 +893,19 @@ module irc_top_tb;
     end
   endtask
 
-  // Load the scenario and start both sides
+  // Load the first scenario and start both sides
   initial begin
+    string list;
+
     void'($value$plusargs("period_ns=%f", core_period_ns));
+    void'($value$plusargs("cases=%s", case_folder));
+    if (!$value$plusargs("test=%s", list))
+      fail("no +test=NAME given");
+    split_tests(list);
+    if (tests.size() == 0)
+      fail("+test names no scenario");
     load_vectors();
-    if (bin_count > 0 && bin_cycle(0) == 0) begin
-      bin_in_valid = 1'b1;
-      bin_in_tag = bin_words[0][147:128];
-      bin_in_data = bin_words[0][127:0];
-      bin_index = 1;
-    end
+    drive_first_bin();
     fork
       run_core_clock();
       run_fabric_clock();
