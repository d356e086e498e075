--- a/rtl/irc_pkg.sv
+++ b/rtl/irc_pkg.sv
@@ -16,6 +16,6 @@
   localparam logic [1:0] STATUS_ERASED = 2'd2;
 
   // Identify the block
-  localparam logic [31:0] BLOCK_ID = 32'h4952_4301;
+  localparam logic [31:0] BLOCK_ID = 32'h4952_4302;
 
 endpackage
--- a/rtl/irc_cfg_regs.sv
+++ b/rtl/irc_cfg_regs.sv
@@ -64,8 +64,8 @@
   logic shifts_clk;
   logic irq_enable_clk;
   logic [11:0] shifts;
-  logic [2:0] irq_enable;
-  logic [2:0] status;
+  logic [3:0] irq_enable;
+  logic [3:0] status;
   logic [15:0] overrun_count;
   logic [15:0] order_count;
   logic [15:0] redirect_count;
@@ -201,7 +201,7 @@
     if (!rst_n) begin
       irq_enable <= '0;
     end else begin
-      irq_enable <= command_data[2:0];
+      irq_enable <= command_data[3:0];
     end
   end
 
@@ -255,11 +255,13 @@
   end
 
   // Collect sticky status, events win over a clearing write
+  // Bit 3, the erase alarm, is set by the step of the erased counter, in the cycle in which it counts.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       status <= '0;
     end else begin
-      status <= (status & ~(write_status ? command_data[2:0] : 3'b000)) | {event_redirect, event_order, event_overrun};
+      status <= (status & ~(write_status ? command_data[3:0] : 4'b0000))
+          | {event_erased, event_redirect, event_order, event_overrun};
     end
   end
 
@@ -324,8 +326,8 @@
         ADDRESS_LOADING: read_select = {16'd0, cfg_sigma2};
         ADDRESS_PIVOT_MIN: read_select = {16'd0, cfg_pivot_min};
         ADDRESS_SHIFTS: read_select = {20'd0, shifts};
-        ADDRESS_STATUS: read_select = {29'd0, status};
-        ADDRESS_IRQ_ENABLE: read_select = {29'd0, irq_enable};
+        ADDRESS_STATUS: read_select = {28'd0, status};
+        ADDRESS_IRQ_ENABLE: read_select = {28'd0, irq_enable};
         ADDRESS_OVERRUN_COUNT: read_select = {16'd0, overrun_count};
         ADDRESS_ORDER_COUNT: read_select = {16'd0, order_count};
         ADDRESS_REDIRECT_COUNT: read_select = {16'd0, redirect_count};
