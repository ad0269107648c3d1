// ============================================================================
// sram_macro_model.v  Proof model of the above-row memory macro
// ============================================================================

// Read data changes only on a read and holds through writes and idle cycles,
// as the kit's functional model does. The BIST port is left out because
// sram_1p_256x64 ties it off.
module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [63:0] A_DIN,
  input         A_DLY,
  output [63:0] A_DOUT,
  input  [63:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [63:0] A_BIST_DIN,
  input  [63:0] A_BIST_BM
);

  reg [63:0] memory [0:255];
  reg [63:0] read_data;
  integer    word;

  // Both copies must start from the same contents, as the proofs start from
  // zeros.
  initial begin
    for (word = 0; word < 256; word = word + 1)
      memory[word] = 64'd0;
  end
  wire [63:0] merged = (memory[A_ADDR] & ~A_BM) | (A_DIN & A_BM);

  always @(posedge A_CLK) begin
    if (A_MEN && A_WEN) begin
      memory[A_ADDR] <= merged;
      if (A_REN)
        read_data <= merged;
    end else if (A_MEN && A_REN) begin
      read_data <= memory[A_ADDR];
    end
  end

  assign A_DOUT = read_data;

endmodule
