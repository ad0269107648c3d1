// ============================================================================
// reset_sync.v  Reset synchronizer with scan bypass
// ============================================================================

module reset_sync (
  input  clk,
  input  rst_n,
  input  scan_mode,
  output sync_rst_n
);

  wire released;

  sync_2ff u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (released)
  );

  // Scan drives the reset straight from the port
  assign sync_rst_n = scan_mode ? rst_n : released;

endmodule
