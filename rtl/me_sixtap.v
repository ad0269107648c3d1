// ============================================================================
// me_sixtap.v  One VP8 six-tap filter output, two stages
// ============================================================================

module me_sixtap (
  input            term_clk,
  input            result_clk,
  input  [47:0]    samples,
  input  [1:0]     filter,
  output reg [7:0] result
);

  // ==========================================================================
  // Tap inputs
  // ==========================================================================

  wire [7:0] a = samples[7:0];
  wire [7:0] b = samples[15:8];
  wire [7:0] c = samples[23:16];
  wire [7:0] d = samples[31:24];
  wire [7:0] e = samples[39:32];
  wire [7:0] f = samples[47:40];

  wire pass    = filter == 2'd0;
  wire half    = filter == 2'd2;
  wire quarter = filter[0];

  // Symmetric pairs
  wire [8:0] outer_pair  = {1'b0, a} + {1'b0, f};
  wire [8:0] middle_pair = {1'b0, b} + {1'b0, e};
  wire [8:0] inner_pair  = {1'b0, c} + {1'b0, d};

  // Filter 3 is filter 1 reversed. Only the asymmetric part of the quarter
  // filters takes its samples mirrored.
  wire       mirror      = filter == 2'd3;
  wire [7:0] outer_edge  = mirror ? f : a;
  wire [7:0] middle_edge = mirror ? e : b;
  wire [7:0] inner_edge  = mirror ? d : c;

  // ==========================================================================
  // Products by shift and add
  // ==========================================================================

  // Filter 1: 2a - 11b + 108c + 36d - 8e + f
  //   = (a+f) + a - 8(b+e) - 3b + 36(c+d) + 72c
  // Filter 2: 3a - 16b + 77c + 77d - 16e + 3f
  //   = 3(a+f) - 16(b+e) + 77(c+d)
  wire [9:0]  outer_base   = pass ? 10'd0 : {1'b0, outer_pair};
  wire [9:0]  outer_extra  = half ? {outer_pair, 1'b0} : (quarter ? {2'b00, outer_edge} : 10'd0);
  wire [12:0] middle_major = half ? {middle_pair, 4'd0} : (quarter ? {1'b0, middle_pair, 3'd0} : 13'd0);
  wire [8:0]  middle_minor = quarter ? {middle_edge, 1'b0} : 9'd0;
  wire [7:0]  middle_least = quarter ? middle_edge : 8'd0;

  wire [15:0] inner_major  = pass ? {1'b0, inner_edge, 7'd0} : (quarter ? {2'b00, inner_pair, 5'd0} : {1'b0, inner_pair, 6'd0});
  wire [10:0] inner_second = pass ? 11'd0 : {inner_pair, 2'd0};
  wire [14:0] inner_third  = quarter ? {1'b0, inner_edge, 6'd0} : (half ? {3'd0, inner_pair, 3'd0} : 15'd0);
  wire [10:0] inner_fourth = quarter ? {inner_edge, 3'd0} : (half ? {2'd0, inner_pair} : 11'd0);

  reg [13:0] outer_term;
  reg [15:0] inner_term;

  always @(posedge term_clk) begin
    outer_term <= {4'd0, outer_base} + {4'd0, outer_extra} - {1'b0, middle_major} - {5'd0, middle_minor} - {6'd0, middle_least};
    inner_term <= inner_major + {5'd0, inner_second} + {1'b0, inner_third} + {5'd0, inner_fourth};
  end

  // ==========================================================================
  // Round and clamp
  // ==========================================================================

  // Shift by 7 after adding 64, then clamp to 0..255. The fraction bits
  // only serve the rounding carry.
  /* verilator lint_off UNUSEDSIGNAL */
  function [7:0] round_clamp;
    input [16:0] total;
    begin
      if (total[16])
        round_clamp = 8'd0;
      else if (total[15])
        round_clamp = 8'd255;
      else
        round_clamp = total[14:7];
    end
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  wire [16:0] total = {{3{outer_term[13]}}, outer_term} + {1'b0, inner_term} + 17'd64;

  always @(posedge result_clk) begin
    result <= round_clamp(total);
  end

endmodule
