// ============================================================================
// me_rate_constants.v  Lambda-weighted mode and option rates
// ============================================================================

module me_rate_constants (
  input             clk,
  input             rst_n,
  input             scan_mode,
  input             start,
  input      [7:0]  rate_zero,
  input      [7:0]  rate_nearest,
  input      [7:0]  rate_near,
  input      [7:0]  rate_new,
  input      [7:0]  rate_split,
  input      [14:0] product,
  output            constant_valid,
  output reg [8:0]  constant_rate,
  output     [9:0]  weight_zero,
  output     [9:0]  weight_nearest,
  output     [9:0]  weight_near,
  output     [14:0] weight_new,
  output     [39:0] split_weight,
  output     [49:0] left_weight,
  output     [49:0] above_weight,
  output     [49:0] zero_weight,
  output     [74:0] new_weight
);

  // --------------------------------------------------------------------------
  // Sub-vector reference and split type bit costs
  // --------------------------------------------------------------------------

  function [8:0] cost;
    input       one;
    input [7:0] p;
    begin
      case (p)
        8'd1  : cost = one ? 9'd0  : 9'd64;
        8'd18 : cost = one ? 9'd1  : 9'd31;
        8'd34 : cost = one ? 9'd2  : 9'd23;
        8'd106: cost = one ? 9'd6  : 9'd10;
        8'd110: cost = one ? 9'd6  : 9'd10;
        8'd111: cost = one ? 9'd7  : 9'd10;
        8'd121: cost = one ? 9'd7  : 9'd9;
        8'd136: cost = one ? 9'd9  : 9'd7;
        8'd145: cost = one ? 9'd10 : 9'd7;
        8'd147: cost = one ? 9'd10 : 9'd6;
        8'd150: cost = one ? 9'd10 : 9'd6;
        8'd179: cost = one ? 9'd14 : 9'd4;
        8'd208: cost = one ? 9'd19 : 9'd2;
        8'd223: cost = one ? 9'd24 : 9'd2;
        default: cost = 9'd0;
      endcase
    end
  endfunction

  // Contexts: 0 normal, 1 left zero, 2 above zero, 3 left and above equal,
  // 4 left and above zero
  function [23:0] context_probs;
    input [2:0] sub_context;
    begin
      case (sub_context)
        3'd0:    context_probs = {8'd147, 8'd136, 8'd18};
        3'd1:    context_probs = {8'd106, 8'd145, 8'd1};
        3'd2:    context_probs = {8'd179, 8'd121, 8'd1};
        3'd3:    context_probs = {8'd223, 8'd1, 8'd34};
        default: context_probs = {8'd208, 8'd1, 8'd1};
      endcase
    end
  endfunction

  function [8:0] option_rate;
    input [1:0] option;
    input [2:0] sub_context;
    reg   [23:0] probs;
    begin
      probs = context_probs(sub_context);
      case (option)
        2'd0:    option_rate = cost(1'b0, probs[23:16]);
        2'd1:    option_rate = cost(1'b1, probs[23:16]) + cost(1'b0, probs[15:8]);
        2'd2:    option_rate = cost(1'b1, probs[23:16]) + cost(1'b1, probs[15:8]) + cost(1'b0, probs[7:0]);
        default: option_rate = cost(1'b1, probs[23:16]) + cost(1'b1, probs[15:8]) + cost(1'b1, probs[7:0]);
      endcase
    end
  endfunction

  function [8:0] type_rate;
    input [1:0] split;
    begin
      case (split)
        2'd0:    type_rate = cost(1'b1, 8'd110) + cost(1'b1, 8'd111) + cost(1'b0, 8'd150);
        2'd1:    type_rate = cost(1'b1, 8'd110) + cost(1'b1, 8'd111) + cost(1'b1, 8'd150);
        2'd2:    type_rate = cost(1'b1, 8'd110) + cost(1'b0, 8'd111);
        default: type_rate = cost(1'b0, 8'd110);
      endcase
    end
  endfunction

  // --------------------------------------------------------------------------
  // Sequence through the lane 0 multiplier
  // --------------------------------------------------------------------------

  reg       busy;
  reg [4:0] index;
  reg       launched;
  reg       launched_full;
  reg       capture;
  reg       capture_full;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      index <= 5'd0;
      launched <= 1'b0;
      launched_full <= 1'b0;
      capture <= 1'b0;
      capture_full <= 1'b0;
    end else begin
      launched <= busy;
      launched_full <= busy & (index >= 5'd22);
      capture <= launched;
      capture_full <= launched_full;
      if (start) begin
        busy <= 1'b1;
        index <= 5'd0;
      end else if (busy) begin
        if (index == 5'd27)
          busy <= 1'b0;
        index <= index + 5'd1;
      end
    end
  end

  assign constant_valid = busy;

  wire [1:0] split_index = index[1:0] - 2'd3;
  wire [2:0] left_index = index[2:0] - 3'd7;
  wire [2:0] above_index = index[2:0] - 3'd4;
  wire [2:0] zero_index = index[2:0] - 3'd1;
  wire [2:0] new_index = index[2:0] - 3'd7;

  // Every function is evaluated outside the branches, because a function
  // called in only some branches leaves its arguments as latches in the
  // slang front end.
  wire [8:0] split_type_rate = type_rate(split_index);
  wire [8:0] left_rate       = option_rate(2'd0, left_index);
  wire [8:0] above_rate      = option_rate(2'd1, above_index);
  wire [8:0] zero_rate       = option_rate(2'd2, zero_index);
  wire [8:0] new_rate        = option_rate(2'd3, new_index);

  always @* begin
    if (index < 5'd3)
      constant_rate = {1'b0, (index == 5'd0) ? rate_zero : (index == 5'd1) ? rate_nearest : rate_near};
    else if (index < 5'd7)
      constant_rate = {1'b0, rate_split} + split_type_rate;
    else if (index < 5'd12)
      constant_rate = left_rate;
    else if (index < 5'd17)
      constant_rate = above_rate;
    else if (index < 5'd22)
      constant_rate = zero_rate;
    else if (index == 5'd22)
      constant_rate = {1'b0, rate_new};
    else
      constant_rate = new_rate;
  end

  // --------------------------------------------------------------------------
  // Shift chains, first product ends at position 0
  // --------------------------------------------------------------------------

  reg  [9:0]  floored [0:21];
  reg  [14:0] full [0:5];
  wire        floored_clock;
  wire        full_clock;
  integer     i;

  clock_gate u_gate_floored (
    .clk         (clk),
    .enable      (capture & ~capture_full),
    .test_enable (scan_mode),
    .gated_clk   (floored_clock)
  );

  clock_gate u_gate_full (
    .clk         (clk),
    .enable      (capture_full),
    .test_enable (scan_mode),
    .gated_clk   (full_clock)
  );

  always @(posedge floored_clock) begin
    for (i = 0; i < 21; i = i + 1)
      floored[i] <= floored[i+1];
    floored[21] <= product[14:5];
  end

  always @(posedge full_clock) begin
    for (i = 0; i < 5; i = i + 1)
      full[i] <= full[i+1];
    full[5] <= product;
  end

  assign weight_zero = floored[0];
  assign weight_nearest = floored[1];
  assign weight_near = floored[2];
  assign weight_new = full[0];

  genvar c;
  generate
    for (c = 0; c < 4; c = c + 1) begin : g_split
      assign split_weight[10*c +: 10] = floored[3+c];
    end
    for (c = 0; c < 5; c = c + 1) begin : g_context
      assign left_weight[10*c +: 10] = floored[7+c];
      assign above_weight[10*c +: 10] = floored[12+c];
      assign zero_weight[10*c +: 10] = floored[17+c];
      assign new_weight[15*c +: 15] = full[1+c];
    end
  endgenerate

endmodule
