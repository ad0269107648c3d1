// ============================================================================
// sram_2p_256x16.v  Two-port 256x16 SRAM with read capture
// ============================================================================

module sram_2p_256x16 (
  input         clk,
  input         test_enable,
  input         wr_en,
  input  [7:0]  wr_addr,
  input  [15:0] wr_data,
  input         rd_en,
  input  [7:0]  rd_addr,
  output [15:0] rd_data
);

  wire [15:0] macro_data;
  reg  [15:0] capture;

  // Port A writes, port B reads
  /* verilator lint_off PINCONNECTEMPTY */
  RM_IHPSG13_2P_256x16_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (wr_en),
    .A_WEN       (wr_en),
    .A_REN       (1'b0),
    .A_ADDR      (wr_addr),
    .A_DIN       (wr_data),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        ({16{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (16'd0),
    .A_BIST_BM   (16'd0),
    .B_CLK       (clk),
    .B_MEN       (rd_en),
    .B_WEN       (1'b0),
    .B_REN       (rd_en),
    .B_ADDR      (rd_addr),
    .B_DIN       (16'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (macro_data),
    .B_BM        ({16{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'd0),
    .B_BIST_DIN  (16'd0),
    .B_BIST_BM   (16'd0)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // The macro output changes only on the edge of a read, so the capture
  // register is clocked only in the cycle after one. Its value is the same
  // as with a free clock. The macro output goes straight into this register,
  // because its clock-to-output leaves little more than a flop setup.
  reg  read_done;
  wire capture_clk;

  always @(posedge clk)
    read_done <= rd_en;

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
