diff --git a/rtl/me_apb_registers.v b/rtl/me_apb_registers.v
index f02bafa..ef74497 100644
--- a/rtl/me_apb_registers.v
+++ b/rtl/me_apb_registers.v
@@ -153,13 +153,16 @@ module me_apb_registers (
   // ==========================================================================
 
   // A transfer is answered once, in the cycle after its setup phase is seen
-  // here, or after its access phase if the setup fell in reset.
-  wire       answer    = psel_q & (~penable_q | ~psel_last);
+  // here. A transfer held over the APB reset, whose access phase is seen
+  // without its setup phase, is answered once with PSLVERR and has no effect.
+  wire       setup     = psel_q & ~penable_q;
+  wire       held_over = psel_q & penable_q & ~psel_last;
+  wire       answer    = setup | held_over;
   wire [2:0] word      = paddr_q[4:2];
   wire       page_zero = (paddr_q[11:5] == 7'd0) & (paddr_q[1:0] == 2'd0);
   wire       mapped    = page_zero & (word <= ADDRESS_STATUS);
-  wire       write     = answer & pwrite_q & mapped;
-  wire       read      = answer & ~pwrite_q & mapped;
+  wire       write     = setup & pwrite_q & mapped;
+  wire       read      = setup & ~pwrite_q & mapped;
 
   // ==========================================================================
   // Registers
@@ -234,24 +237,31 @@ module me_apb_registers (
   wire hold_rst_n = scan_mode ? apb_rst_n : hold_reset[2];
 
   // A write to LAMBDA or CONTROL, of any value, leaves a transfer pending.
-  // The held copy changes only after the core has acknowledged the previous
-  // one and while the core is out of reset. This keeps it stable whenever
-  // the core may sample it. A write in the cycle of a transfer stays pending
-  // for the next one.
+  // The pending flag is reset by the APB reset itself, so a write answered in
+  // any cycle after that reset is kept. The held copy changes only after the
+  // core has acknowledged the previous one, while the core is out of reset
+  // and once the held copy's own reset has ended. This keeps it stable
+  // whenever the core may sample it. A write in the cycle of a transfer
+  // stays pending for the next one.
   reg config_pending;
 
   wire config_write = write & ((word == ADDRESS_CONTROL) | (word == ADDRESS_LAMBDA));
-  wire config_idle  = (config_toggle == ack_delay_2) & core_alive;
+  wire config_idle  = (config_toggle == ack_delay_2) & core_alive & hold_reset[2];
   wire config_send  = config_idle & config_pending;
 
+  always @(posedge pclk or negedge apb_rst_n) begin
+    if (!apb_rst_n)
+      config_pending <= 1'b0;
+    else
+      config_pending <= config_write | (config_pending & ~config_send);
+  end
+
   always @(posedge pclk or negedge hold_rst_n) begin
     if (!hold_rst_n) begin
       config_toggle     <= 1'b0;
       config_lambda     <= LAMBDA_RESET;
       config_edge_clamp <= 1'b0;
-      config_pending    <= 1'b0;
     end else begin
-      config_pending <= config_write | (config_pending & ~config_send);
       if (config_send) begin
         config_toggle     <= ~config_toggle;
         config_lambda     <= lambda;
@@ -284,7 +294,7 @@ module me_apb_registers (
       apb_prdata  <= 32'd0;
     end else begin
       apb_pready  <= answer;
-      apb_pslverr <= answer & (~mapped | (start_request & start_refused));
+      apb_pslverr <= held_over | (setup & (~mapped | (start_request & start_refused)));
       apb_prdata  <= read ? read_value : 32'd0;
     end
   end
