diff --git a/rtl/me_apb_registers.v b/rtl/me_apb_registers.v
index 3d72c10..f02bafa 100644
--- a/rtl/me_apb_registers.v
+++ b/rtl/me_apb_registers.v
@@ -6,6 +6,7 @@ module me_apb_registers (
   input             pclk,
   input             apb_rst_n,
   input             core_rst_n,
+  input             scan_mode,
   input             apb_psel,
   input             apb_penable,
   input             apb_pwrite,
@@ -74,23 +75,23 @@ module me_apb_registers (
   // Core state seen from pclk
   // ==========================================================================
 
+  // The core reset level passes a two-flop synchronizer like any other clk
+  // signal, so CORE_RESET changes only at pclk edges. The chain has no reset
+  // and follows its input through both resets.
   wire core_alive_sync;
   reg  core_alive;
 
   sync_2ff u_core_alive_sync (
     .clk   (pclk),
-    .rst_n (core_rst_n),
-    .d     (1'b1),
+    .rst_n (1'b1),
+    .d     (core_rst_n),
     .q     (core_alive_sync)
   );
 
   // A third flop keeps CORE_RESET set one pclk cycle longer, to refuse a
   // START set up in the first pclk cycle after rst_n rises.
-  always @(posedge pclk or negedge core_rst_n) begin
-    if (!core_rst_n)
-      core_alive <= 1'b0;
-    else
-      core_alive <= core_alive_sync;
+  always @(posedge pclk) begin
+    core_alive <= core_alive_sync;
   end
 
   wire core_in_reset = ~core_alive;
@@ -219,21 +220,43 @@ module me_apb_registers (
   // Configuration transfer
   // ==========================================================================
 
+  // The held copy and its toggle are reset by the APB reset only at the
+  // third pclk edge after it asserts, when the core has stopped taking
+  // configuration: its flag of the APB reset falls by the third clk edge.
+  // So the held copy never changes while the core may take it. The delay
+  // chain has no reset; scan_mode drives the reset straight from the port.
+  reg [2:0] hold_reset;
+
+  always @(posedge pclk) begin
+    hold_reset <= {hold_reset[1:0], apb_rst_n};
+  end
+
+  wire hold_rst_n = scan_mode ? apb_rst_n : hold_reset[2];
+
+  // A write to LAMBDA or CONTROL, of any value, leaves a transfer pending.
   // The held copy changes only after the core has acknowledged the previous
   // one and while the core is out of reset. This keeps it stable whenever
-  // the core may sample it.
-  wire config_idle    = (config_toggle == ack_delay_2) & core_alive;
-  wire config_changed = (config_lambda != lambda) | (config_edge_clamp != edge_clamp);
+  // the core may sample it. A write in the cycle of a transfer stays pending
+  // for the next one.
+  reg config_pending;
 
-  always @(posedge pclk or negedge apb_rst_n) begin
-    if (!apb_rst_n) begin
+  wire config_write = write & ((word == ADDRESS_CONTROL) | (word == ADDRESS_LAMBDA));
+  wire config_idle  = (config_toggle == ack_delay_2) & core_alive;
+  wire config_send  = config_idle & config_pending;
+
+  always @(posedge pclk or negedge hold_rst_n) begin
+    if (!hold_rst_n) begin
       config_toggle     <= 1'b0;
       config_lambda     <= LAMBDA_RESET;
       config_edge_clamp <= 1'b0;
-    end else if (config_idle & config_changed) begin
-      config_toggle     <= ~config_toggle;
-      config_lambda     <= lambda;
-      config_edge_clamp <= edge_clamp;
+      config_pending    <= 1'b0;
+    end else begin
+      config_pending <= config_write | (config_pending & ~config_send);
+      if (config_send) begin
+        config_toggle     <= ~config_toggle;
+        config_lambda     <= lambda;
+        config_edge_clamp <= edge_clamp;
+      end
     end
   end
 
diff --git a/rtl/me_command_receiver.v b/rtl/me_command_receiver.v
index 6b94797..49b227c 100644
--- a/rtl/me_command_receiver.v
+++ b/rtl/me_command_receiver.v
@@ -23,12 +23,16 @@ module me_command_receiver (
   // APB state seen from clk
   // ==========================================================================
 
+  // The APB reset level passes a two-flop synchronizer like any other pclk
+  // signal, so the flag changes only at clk edges: it falls at the second or
+  // third clk edge after presetn falls. The chain has no reset and follows
+  // its input through both resets.
   wire apb_alive;
 
   sync_2ff u_apb_alive_sync (
     .clk   (clk),
-    .rst_n (apb_rst_n),
-    .d     (1'b1),
+    .rst_n (1'b1),
+    .d     (apb_rst_n),
     .q     (apb_alive)
   );
 
@@ -55,8 +59,8 @@ module me_command_receiver (
     .q     (config_sync)
   );
 
-  // Two more flops let the in-reset flag, asserted at once, lead any
-  // toggle edge that a presetn assertion makes.
+  // Two more flops let the in-reset flag lead any toggle edge that a presetn
+  // assertion makes.
   reg start_delay_1;
   reg start_delay_2;
   reg config_delay_1;
@@ -100,12 +104,14 @@ module me_command_receiver (
   // Core configuration
   // ==========================================================================
 
-  // The held configuration is taken again in the first cycle after reset.
+  // The held configuration is taken again in the first cycle after reset,
+  // unless the APB side is in reset then: the core keeps the reset values,
+  // and the APB side sends its registers once it leaves reset.
   always @(posedge clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
       lambda     <= 8'h10;
       edge_clamp <= 1'b0;
-    end else if (~running | config_new) begin
+    end else if ((~running & apb_alive) | config_new) begin
       lambda     <= config_lambda;
       edge_clamp <= config_edge_clamp;
     end
diff --git a/rtl/me_sequencer.v b/rtl/me_sequencer.v
index cd15b3f..717ebcc 100644
--- a/rtl/me_sequencer.v
+++ b/rtl/me_sequencer.v
@@ -84,6 +84,7 @@ module me_sequencer #(
     .pclk              (pclk),
     .apb_rst_n         (apb_rst_n),
     .core_rst_n        (core_rst_n),
+    .scan_mode         (scan_mode),
     .apb_psel          (apb_psel),
     .apb_penable       (apb_penable),
     .apb_pwrite        (apb_pwrite),
