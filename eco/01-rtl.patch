diff --git a/rtl/irc_cfg_pkg.sv b/rtl/irc_cfg_pkg.sv
index aff99a6..d1a7ef9 100644
--- a/rtl/irc_cfg_pkg.sv
+++ b/rtl/irc_cfg_pkg.sv
@@ -15,6 +15,8 @@ package irc_cfg_pkg;
   localparam logic [9:0] ADDRESS_ORDER_COUNT = 10'd11;
   localparam logic [9:0] ADDRESS_REDIRECT_COUNT = 10'd12;
   localparam logic [9:0] ADDRESS_CANDIDATE_COUNT = 10'd13;
+  localparam logic [9:0] ADDRESS_NULLED_COUNT = 10'd14;
+  localparam logic [9:0] ADDRESS_ERASED_COUNT = 10'd15;
 
   // Place the window table at words 64 to 127
   localparam logic [3:0] WINDOW_PAGE = 4'd1;
@@ -30,7 +32,7 @@ package irc_cfg_pkg;
   function automatic logic address_mapped(input logic [9:0] address);
     return (address[9:6] == WINDOW_PAGE)
         || (address <= ADDRESS_SHIFTS)
-        || (address >= ADDRESS_STATUS && address <= ADDRESS_CANDIDATE_COUNT);
+        || (address >= ADDRESS_STATUS && address <= ADDRESS_ERASED_COUNT);
   endfunction
 
 endpackage
diff --git a/rtl/irc_cfg_regs.sv b/rtl/irc_cfg_regs.sv
index 31acca8..5c3ce70 100644
--- a/rtl/irc_cfg_regs.sv
+++ b/rtl/irc_cfg_regs.sv
@@ -19,6 +19,8 @@ module irc_cfg_regs
   input  logic                     event_order,
   input  logic                     event_redirect,
   input  logic                     event_candidate,
+  input  logic                     event_nulled,
+  input  logic                     event_erased,
   output logic [WINDOWS-1:0]       window_enable,
   output logic [WINDOWS-1:0][3:0]  window_carrier,
   output logic [WINDOWS-1:0][10:0] window_first,
@@ -49,6 +51,8 @@ module irc_cfg_regs
   logic write_order_count;
   logic write_redirect_count;
   logic write_candidate_count;
+  logic write_nulled_count;
+  logic write_erased_count;
   logic write_window;
   logic [WINDOWS-1:0] window_strobe;
   logic clear_request;
@@ -66,6 +70,8 @@ module irc_cfg_regs
   logic [15:0] order_count;
   logic [15:0] redirect_count;
   logic [31:0] candidate_count;
+  logic [31:0] nulled_count;
+  logic [31:0] erased_count;
 
   logic [27:0] window_update;
   logic [11:0] new_last;
@@ -91,6 +97,8 @@ module irc_cfg_regs
   assign write_order_count = write && (command_address == ADDRESS_ORDER_COUNT);
   assign write_redirect_count = write && (command_address == ADDRESS_REDIRECT_COUNT);
   assign write_candidate_count = write && (command_address == ADDRESS_CANDIDATE_COUNT);
+  assign write_nulled_count = write && (command_address == ADDRESS_NULLED_COUNT);
+  assign write_erased_count = write && (command_address == ADDRESS_ERASED_COUNT);
   assign write_window = write && (command_address[9:6] == WINDOW_PAGE);
 
   always_comb begin
@@ -284,6 +292,23 @@ module irc_cfg_regs
     end
   end
 
+  // Count the bins that leave nulled or erased
+  irc_event_counter u_nulled_counter (
+    .clk(clk),
+    .rst_n(rst_n),
+    .clear(write_nulled_count),
+    .step(event_nulled),
+    .count(nulled_count)
+  );
+
+  irc_event_counter u_erased_counter (
+    .clk(clk),
+    .rst_n(rst_n),
+    .clear(write_erased_count),
+    .step(event_erased),
+    .count(erased_count)
+  );
+
   // Select the read word
   assign read_index = command_address[5:0];
 
@@ -305,6 +330,8 @@ module irc_cfg_regs
         ADDRESS_ORDER_COUNT: read_select = {16'd0, order_count};
         ADDRESS_REDIRECT_COUNT: read_select = {16'd0, redirect_count};
         ADDRESS_CANDIDATE_COUNT: read_select = candidate_count;
+        ADDRESS_NULLED_COUNT: read_select = nulled_count;
+        ADDRESS_ERASED_COUNT: read_select = erased_count;
         default: read_select = '0;
       endcase
     end
diff --git a/rtl/irc_event_counter.sv b/rtl/irc_event_counter.sv
new file mode 100644
index 0000000..58b7938
--- /dev/null
+++ b/rtl/irc_event_counter.sv
@@ -0,0 +1,26 @@
+// Wrapping event counter
+module irc_event_counter (
+  input  logic        clk,
+  input  logic        rst_n,
+  input  logic        clear,
+  input  logic        step,
+  output logic [31:0] count
+);
+
+  logic [31:0] incremented;
+
+  // Count, an event in the cycle of a clearing write counts
+  // The event only selects the incremented count, because it arrives late from the spine.
+  assign incremented = count + 32'd1;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      count <= '0;
+    end else if (clear) begin
+      count <= {31'd0, step};
+    end else if (step) begin
+      count <= incremented;
+    end
+  end
+
+endmodule
diff --git a/rtl/irc_event_stage.sv b/rtl/irc_event_stage.sv
new file mode 100644
index 0000000..b9a7fe9
--- /dev/null
+++ b/rtl/irc_event_stage.sv
@@ -0,0 +1,18 @@
+// Event register on the spine
+module irc_event_stage (
+  input  logic       clk,
+  input  logic       rst_n,
+  input  logic [1:0] in_event,
+  output logic [1:0] out_event
+);
+
+  // Register the events
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      out_event <= '0;
+    end else begin
+      out_event <= in_event;
+    end
+  end
+
+endmodule
diff --git a/rtl/irc_top.sv b/rtl/irc_top.sv
index 3b63a7a..7a208d7 100644
--- a/rtl/irc_top.sv
+++ b/rtl/irc_top.sv
@@ -74,6 +74,9 @@ module irc_top
   logic                                 event_order;
   logic                                 event_redirect;
   logic                                 event_candidate;
+  logic [1:0]                           egress_event;
+  logic [1:0]                           tap_b_event;
+  logic [1:0]                           tap_a_event;
   logic [11:0]                          cfg_flag_ratio;
   logic [11:0]                          cfg_erase_ratio;
   logic [15:0]                          cfg_sigma2;
@@ -219,6 +222,8 @@ module irc_top
     .event_order(event_order),
     .event_redirect(event_redirect),
     .event_candidate(event_candidate),
+    .event_nulled(tap_a_event[0]),
+    .event_erased(tap_a_event[1]),
     .window_enable(window_enable),
     .window_carrier(window_carrier),
     .window_first(window_first),
@@ -575,6 +580,23 @@ module irc_top
     .out_status(bin_out_status)
   );
 
+  // Carry the nulled and erased events west to the counters, registered at taps B and A
+  assign egress_event = {bin_out_valid && (bin_out_status == 2'd2), bin_out_valid && (bin_out_status == 2'd1)};
+
+  irc_event_stage u_tap_b_event (
+    .clk(core_clk),
+    .rst_n(core_reset_n),
+    .in_event(egress_event),
+    .out_event(tap_b_event)
+  );
+
+  irc_event_stage u_tap_a_event (
+    .clk(core_clk),
+    .rst_n(core_reset_n),
+    .in_event(tap_b_event),
+    .out_event(tap_a_event)
+  );
+
   assign scan_out = '0;
 
 endmodule
