// ============================================================================
// me_window_decimator.v  Rounded 4x4 block means of a beat stream
// ============================================================================

module me_window_decimator (
  input         clk,
  input         enable,
  input         first_row,
  input         half,
  input  [9:0]  sum_low,
  input  [9:0]  sum_high,
  output [7:0]  mean_low,
  output [7:0]  mean_high
);

  reg  [11:0] total_0;
  reg  [11:0] total_1;
  reg  [11:0] total_2;
  reg  [11:0] total_3;

  wire [11:0] partial_low  = half ? total_2 : total_0;
  wire [11:0] partial_high = half ? total_3 : total_1;

  // The rounding constant is loaded with the first row of a band, so the
  // final row needs a two-input add only.
  wire [11:0] base_low  = first_row ? 12'd8 : partial_low;
  wire [11:0] base_high = first_row ? 12'd8 : partial_high;
  wire [11:0] next_low  = base_low + {2'b00, sum_low};
  wire [11:0] next_high = base_high + {2'b00, sum_high};

  always @(posedge clk) begin
    if (enable && !half) begin
      total_0 <= next_low;
      total_1 <= next_high;
    end
    if (enable && half) begin
      total_2 <= next_low;
      total_3 <= next_high;
    end
  end

  assign mean_low  = next_low[11:4];
  assign mean_high = next_high[11:4];

endmodule
