// ============================================================================
// me_interp.v  Six-tap interpolator, eight samples per cycle
// ============================================================================

module me_interp (
  input             clk,
  input             rst_n,
  input             scan_mode,

  input             ss_valid,
  input      [4:0]  ss_row,
  input             ss_half,
  input      [103:0] ss_ref,
  input      [63:0] ss_cur,
  input      [1:0]  ss_frac_x,
  input      [1:0]  ss_frac_y,

  output reg        ip_valid,
  output     [63:0] ip_pred,
  output reg [63:0] ip_cur,
  output reg        ip_last
);

  // ==========================================================================
  // Stage clocks
  // ==========================================================================

  // Each pipeline stage is clocked only when it takes a valid half row, so
  // outside the sub-sample phase the interpolator holds still. Stage n's
  // clock follows the valid flag of stage n - 1.
  reg        first_valid;
  reg        second_valid;
  reg        third_valid;
  wire       first_clk;
  wire       second_clk;
  wire       third_clk;
  wire       output_clk;

  clock_gate u_first_gate (
    .clk         (clk),
    .enable      (ss_valid),
    .test_enable (scan_mode),
    .gated_clk   (first_clk)
  );

  clock_gate u_second_gate (
    .clk         (clk),
    .enable      (first_valid),
    .test_enable (scan_mode),
    .gated_clk   (second_clk)
  );

  clock_gate u_third_gate (
    .clk         (clk),
    .enable      (second_valid),
    .test_enable (scan_mode),
    .gated_clk   (third_clk)
  );

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (third_valid),
    .test_enable (scan_mode),
    .gated_clk   (output_clk)
  );

  // ==========================================================================
  // Horizontal pass
  // ==========================================================================

  wire [63:0] filtered;

  genvar k;
  generate
    for (k = 0; k < 8; k = k + 1) begin : g_horizontal
      me_sixtap u_tap (
        .term_clk   (first_clk),
        .result_clk (second_clk),
        .samples    (ss_ref[8*k +: 48]),
        .filter     (ss_frac_x),
        .result     (filtered[8*k +: 8])
      );
    end
  endgenerate

  // Row pipeline
  reg [4:0]  first_row;
  reg        first_half;
  reg [1:0]  first_frac_y;
  reg [63:0] first_cur;

  reg [4:0]  second_row;
  reg        second_half;
  reg [1:0]  second_frac_y;
  reg [63:0] second_cur;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_valid  <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      first_valid  <= ss_valid;
      second_valid <= first_valid;
    end
  end

  always @(posedge first_clk) begin
    first_row    <= ss_row;
    first_half   <= ss_half;
    first_frac_y <= ss_frac_y;
    first_cur    <= ss_cur;
  end

  always @(posedge second_clk) begin
    second_row    <= first_row;
    second_half   <= first_half;
    second_frac_y <= first_frac_y;
    second_cur    <= first_cur;
  end

  // ==========================================================================
  // Line buffer
  // ==========================================================================

  // Half rows are kept in arrival order. Both halves of a row then find the
  // five rows above their own at the odd entries 1, 3, 5, 7 and 9. A new
  // candidate's rows 0 to 4 push the previous candidate out before its row 5
  // is filtered, so candidates never mix.
  reg [63:0] line [0:9];

  integer entry;
  always @(posedge third_clk) begin
    line[0] <= filtered;
    for (entry = 1; entry < 10; entry = entry + 1)
      line[entry] <= line[entry-1];
  end

  // ==========================================================================
  // Vertical pass
  // ==========================================================================

  generate
    for (k = 0; k < 8; k = k + 1) begin : g_vertical
      wire [47:0] column = {filtered[8*k +: 8], line[1][8*k +: 8], line[3][8*k +: 8],
                            line[5][8*k +: 8], line[7][8*k +: 8], line[9][8*k +: 8]};

      me_sixtap u_tap (
        .term_clk   (third_clk),
        .result_clk (output_clk),
        .samples    (column),
        .filter     (second_frac_y),
        .result     (ip_pred[8*k +: 8])
      );
    end
  endgenerate

  // Output pipeline
  reg        third_last;
  reg [63:0] third_cur;

  wire       output_row = second_row >= 5'd5;
  wire       final_half = (second_row == 5'd20) & second_half;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      third_valid <= 1'b0;
      ip_valid    <= 1'b0;
    end else begin
      third_valid <= second_valid & output_row;
      ip_valid    <= third_valid;
    end
  end

  always @(posedge clk) begin
    third_last <= second_valid & final_half;
    ip_last    <= third_last;
  end

  always @(posedge third_clk)
    third_cur <= second_cur;

  always @(posedge output_clk)
    ip_cur <= third_cur;

endmodule
