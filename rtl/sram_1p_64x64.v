// ============================================================================
// sram_1p_64x64.v  Single-port 64x64 SRAM with read capture
// ============================================================================

module sram_1p_64x64 (
  input         clk,
  input         test_enable,
  input         enable,
  input         write,
  input  [5:0]  address,
  input  [63:0] wr_data,
  output [63:0] rd_data
);

  wire [63:0] macro_data;
  reg  [63:0] capture;

  RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (~write),
    .A_ADDR      (address),
    .A_DIN       (wr_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_data),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (6'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // The macro output changes only on the edge of a read, so the capture
  // register is clocked only in the cycle after one. Its value is the same
  // as with a free clock. The macro output goes straight into this register,
  // because its clock-to-output leaves little more than a flop setup.
  reg  read_done;
  wire capture_clk;

  always @(posedge clk)
    read_done <= enable;

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_done),
    .test_enable (test_enable),
    .gated_clk   (capture_clk)
  );

  always @(posedge capture_clk)
    capture <= macro_data;

  assign rd_data = capture;

endmodule
