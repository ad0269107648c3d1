# ==============================================================================
# edge_clamp.patch  Clamp window reads to the frame rows
# ==============================================================================

--- a/rtl/me_window.v
+++ b/rtl/me_window.v
@@ -266,6 +266,7 @@
 
   wire        coarse_read;
   wire [7:0]  coarse_read_address;
+  wire [3:0]  coarse_read_row;
   wire [15:0] coarse_read_data;
   wire        hit_valid;
   wire [4:0]  hit1_x;
@@ -280,7 +281,7 @@
     .wr_addr     (coarse_address),
     .wr_data     (coarse_data),
     .rd_en       (coarse_read),
-    .rd_addr     (coarse_read_address),
+    .rd_addr     ({coarse_read_row, coarse_read_address[3:0]}),
     .rd_data     (coarse_read_data)
   );
 
@@ -362,21 +363,47 @@
     .read_tag      (read_tag)
   );
 
-  // Row limits for reads beyond the frame, unused in this revision
-  /* verilator lint_off UNUSEDSIGNAL */
-  reg  [7:0]  search_mb_y;
-  reg  [7:0]  search_height_mb;
-  reg         search_edge_clamp;
-  /* verilator lint_on UNUSEDSIGNAL */
+  // ==========================================================================
+  // Edge clamp of window reads
+  // ==========================================================================
+
+  // Frame edges near the macroblock row
+  wire [7:0]  rows_below = frame_height_mb - mb_y;
+  wire [3:0]  frame_edges;
+
+  assign frame_edges[0] = mb_edge_clamp && (mb_y == 8'd0);
+  assign frame_edges[1] = mb_edge_clamp && (mb_y == 8'd1);
+  assign frame_edges[2] = mb_edge_clamp && (rows_below == 8'd1);
+  assign frame_edges[3] = mb_edge_clamp && (rows_below == 8'd2);
+
+  // The coarse search of the next macroblock starts while the sub-sample
+  // reads of this one still run, so each read path keeps its own copy.
+  reg  [3:0]  coarse_edges;
+  reg  [3:0]  search_edges;
 
   always @(posedge clk) begin
-    if (phase_start) begin
-      search_mb_y       <= mb_y;
-      search_height_mb  <= frame_height_mb;
-      search_edge_clamp <= mb_edge_clamp;
-    end
+    if (mb_start)
+      coarse_edges <= frame_edges;
+    if (phase_start)
+      search_edges <= coarse_edges;
   end
 
+  // Frame row 0 is window row 24 or 8, the last frame row window row 39 or 55
+  wire [5:0]  window_row;
+  wire [3:0]  coarse_row = coarse_read_address[7:4];
+
+  assign window_row = (search_edges[0] && (read_row < 6'd24)) ? 6'd24
+                    : (search_edges[1] && (read_row < 6'd8))  ? 6'd8
+                    : (search_edges[2] && (read_row > 6'd39)) ? 6'd39
+                    : (search_edges[3] && (read_row > 6'd55)) ? 6'd55
+                    : read_row;
+
+  assign coarse_read_row = (coarse_edges[0] && (coarse_row < 4'd6))  ? 4'd6
+                         : (coarse_edges[1] && (coarse_row < 4'd2))  ? 4'd2
+                         : (coarse_edges[2] && (coarse_row > 4'd9))  ? 4'd9
+                         : (coarse_edges[3] && (coarse_row > 4'd13)) ? 4'd13
+                         : coarse_row;
+
   // ==========================================================================
   // Window banks
   // ==========================================================================
@@ -390,7 +417,7 @@
     .wr_addr     (bank_address),
     .wr_data     (bank_data[31:0]),
     .rd_en       (read_banks[0]),
-    .rd_addr     ({read_row, read_group[1:0]}),
+    .rd_addr     ({window_row, read_group[1:0]}),
     .rd_data     (window_data[31:0])
   );
 
@@ -401,7 +428,7 @@
     .wr_addr     (bank_address),
     .wr_data     (bank_data[63:32]),
     .rd_en       (read_banks[1]),
-    .rd_addr     ({read_row, read_group[3:2]}),
+    .rd_addr     ({window_row, read_group[3:2]}),
     .rd_data     (window_data[63:32])
   );
 
@@ -412,7 +439,7 @@
     .wr_addr     (bank_address),
     .wr_data     (bank_data[31:0]),
     .rd_en       (read_banks[2]),
-    .rd_addr     ({read_row, read_group[5:4]}),
+    .rd_addr     ({window_row, read_group[5:4]}),
     .rd_data     (window_data[95:64])
   );
 
@@ -423,7 +450,7 @@
     .wr_addr     (bank_address),
     .wr_data     (bank_data[63:32]),
     .rd_en       (read_banks[3]),
-    .rd_addr     ({read_row, read_group[7:6]}),
+    .rd_addr     ({window_row, read_group[7:6]}),
     .rd_data     (window_data[127:96])
   );
 
@@ -434,7 +461,7 @@
     .wr_addr     (bank_address),
     .wr_data     (bank_data[31:0]),
     .rd_en       (read_banks[4]),
-    .rd_addr     ({read_row, read_group[9:8]}),
+    .rd_addr     ({window_row, read_group[9:8]}),
     .rd_data     (window_data[159:128])
   );
 
@@ -445,7 +472,7 @@
     .wr_addr     (bank_address),
     .wr_data     (bank_data[63:32]),
     .rd_en       (read_banks[5]),
-    .rd_addr     ({read_row, read_group[11:10]}),
+    .rd_addr     ({window_row, read_group[11:10]}),
     .rd_data     (window_data[191:160])
   );
 
@@ -456,7 +483,7 @@
     .wr_addr     (bank_address),
     .wr_data     (bank_data[31:0]),
     .rd_en       (read_banks[6]),
-    .rd_addr     ({read_row, read_group[13:12]}),
+    .rd_addr     ({window_row, read_group[13:12]}),
     .rd_data     (window_data[223:192])
   );
 
@@ -467,7 +494,7 @@
     .wr_addr     (bank_address),
     .wr_data     (bank_data[63:32]),
     .rd_en       (read_banks[7]),
-    .rd_addr     ({read_row, read_group[15:14]}),
+    .rd_addr     ({window_row, read_group[15:14]}),
     .rd_data     (window_data[255:224])
   );
 
