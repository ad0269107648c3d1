// ============================================================================
// me_predictor.v  Near-vector search and mode rates
// ============================================================================

module me_predictor (
  input             clk,
  input             rst_n,
  input             start,
  input      [7:0]  mb_x,
  input      [7:0]  mb_y,
  input      [7:0]  width_mb,
  input      [7:0]  height_mb,
  input      [19:0] above_vector,
  input             above_split,
  input      [19:0] left_vector,
  input             left_split,
  input      [19:0] above_left_vector,
  input             above_left_split,
  output reg        done,
  output reg [19:0] nearest_vector,
  output reg [19:0] near_vector,
  output reg [19:0] best_vector,
  output reg [7:0]  rate_zero,
  output reg [7:0]  rate_nearest,
  output reg [7:0]  rate_near,
  output reg [7:0]  rate_new,
  output reg [7:0]  rate_split
);

  // --------------------------------------------------------------------------
  // Mode contexts and their bit costs
  // --------------------------------------------------------------------------

  function [7:0] mode_context;
    input [2:0] count;
    input [1:0] column;
    begin
      case ({count, column})
        {3'd0, 2'd0}: mode_context = 8'd7;
        {3'd0, 2'd1}: mode_context = 8'd1;
        {3'd0, 2'd2}: mode_context = 8'd1;
        {3'd0, 2'd3}: mode_context = 8'd143;
        {3'd1, 2'd0}: mode_context = 8'd14;
        {3'd1, 2'd1}: mode_context = 8'd18;
        {3'd1, 2'd2}: mode_context = 8'd14;
        {3'd1, 2'd3}: mode_context = 8'd107;
        {3'd2, 2'd0}: mode_context = 8'd135;
        {3'd2, 2'd1}: mode_context = 8'd64;
        {3'd2, 2'd2}: mode_context = 8'd57;
        {3'd2, 2'd3}: mode_context = 8'd68;
        {3'd3, 2'd0}: mode_context = 8'd60;
        {3'd3, 2'd1}: mode_context = 8'd56;
        {3'd3, 2'd2}: mode_context = 8'd128;
        {3'd3, 2'd3}: mode_context = 8'd65;
        {3'd4, 2'd0}: mode_context = 8'd159;
        {3'd4, 2'd1}: mode_context = 8'd134;
        {3'd4, 2'd2}: mode_context = 8'd128;
        {3'd4, 2'd3}: mode_context = 8'd34;
        {3'd5, 2'd0}: mode_context = 8'd234;
        {3'd5, 2'd1}: mode_context = 8'd188;
        {3'd5, 2'd2}: mode_context = 8'd128;
        default:      mode_context = 8'd28;
      endcase
    end
  endfunction

  function [6:0] cost;
    input       one;
    input [7:0] p;
    begin
      case (p)
        8'd1  : cost = one ? 7'd0  : 7'd64;
        8'd7  : cost = one ? 7'd0  : 7'd42;
        8'd14 : cost = one ? 7'd1  : 7'd34;
        8'd18 : cost = one ? 7'd1  : 7'd31;
        8'd28 : cost = one ? 7'd1  : 7'd26;
        8'd34 : cost = one ? 7'd2  : 7'd23;
        8'd56 : cost = one ? 7'd3  : 7'd18;
        8'd57 : cost = one ? 7'd3  : 7'd17;
        8'd60 : cost = one ? 7'd3  : 7'd17;
        8'd64 : cost = one ? 7'd3  : 7'd16;
        8'd65 : cost = one ? 7'd3  : 7'd16;
        8'd68 : cost = one ? 7'd4  : 7'd15;
        8'd107: cost = one ? 7'd6  : 7'd10;
        8'd128: cost = one ? 7'd8  : 7'd8;
        8'd134: cost = one ? 7'd9  : 7'd7;
        8'd135: cost = one ? 7'd9  : 7'd7;
        8'd143: cost = one ? 7'd9  : 7'd7;
        8'd159: cost = one ? 7'd11 : 7'd5;
        8'd188: cost = one ? 7'd15 : 7'd4;
        8'd234: cost = one ? 7'd28 : 7'd1;
        default: cost = 7'd0;
      endcase
    end
  endfunction

  // --------------------------------------------------------------------------
  // Near-vector search
  // --------------------------------------------------------------------------

  wire above_in = (mb_y != 8'd0);
  wire left_in = (mb_x != 8'd0);
  wire above_left_in = above_in & left_in;

  reg [19:0] list_1;
  reg [19:0] list_2;
  reg [19:0] list_3;
  reg [19:0] current;
  reg [2:0]  count_0;
  reg [2:0]  count_1;
  reg [2:0]  count_2;
  reg [2:0]  count_3;
  reg [1:0]  index;
  reg [19:0] swap_vector;
  reg [2:0]  swap_count;

  always @* begin
    list_1 = 20'd0;
    list_2 = 20'd0;
    list_3 = 20'd0;
    count_0 = 3'd0;
    count_1 = 3'd0;
    count_2 = 3'd0;
    count_3 = 3'd0;
    index = 2'd0;
    current = 20'd0;
    swap_vector = 20'd0;
    swap_count = 3'd0;

    // above, weight 2
    if (above_in) begin
      if (above_vector != 20'd0) begin
        index = 2'd1;
        list_1 = above_vector;
        count_1 = 3'd2;
      end else begin
        count_0 = 3'd2;
      end
    end

    // left, weight 2
    if (left_in) begin
      if (left_vector != 20'd0) begin
        current = (index == 2'd1) ? list_1 : 20'd0;
        if (left_vector != current) begin
          index = index + 2'd1;
          if (index == 2'd1)
            list_1 = left_vector;
          else
            list_2 = left_vector;
        end
        if (index == 2'd1)
          count_1 = count_1 + 3'd2;
        else
          count_2 = count_2 + 3'd2;
      end else begin
        count_0 = count_0 + 3'd2;
      end
    end

    // above-left, weight 1
    if (above_left_in) begin
      if (above_left_vector != 20'd0) begin
        case (index)
          2'd1:    current = list_1;
          2'd2:    current = list_2;
          default: current = 20'd0;
        endcase
        if (above_left_vector != current) begin
          index = index + 2'd1;
          case (index)
            2'd1:    list_1 = above_left_vector;
            2'd2:    list_2 = above_left_vector;
            default: list_3 = above_left_vector;
          endcase
        end
        case (index)
          2'd1:    count_1 = count_1 + 3'd1;
          2'd2:    count_2 = count_2 + 3'd1;
          default: count_3 = count_3 + 3'd1;
        endcase
      end else begin
        count_0 = count_0 + 3'd1;
      end
    end

    // three distinct vectors, the last equal to the first
    if (count_3 != 3'd0 && list_3 == list_1)
      count_1 = count_1 + 3'd1;

    // split neighbours
    count_3 = ((above_in & above_split) ? 3'd2 : 3'd0)
            + ((left_in & left_split) ? 3'd2 : 3'd0)
            + ((above_left_in & above_left_split) ? 3'd1 : 3'd0);

    if (count_2 > count_1) begin
      swap_vector = list_1;
      list_1 = list_2;
      list_2 = swap_vector;
      swap_count = count_1;
      count_1 = count_2;
      count_2 = swap_count;
    end
  end

  // --------------------------------------------------------------------------
  // Search result
  // --------------------------------------------------------------------------

  reg        stage;
  reg [19:0] found_best;
  reg [19:0] found_nearest;
  reg [19:0] found_near;
  reg [2:0]  found_count_0;
  reg [2:0]  found_count_1;
  reg [2:0]  found_count_2;
  reg [2:0]  found_count_3;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= 1'b0;
    end else begin
      stage <= start;
    end
  end

  always @(posedge clk) begin
    if (start) begin
      found_best <= (count_1 >= count_0) ? list_1 : 20'd0;
      found_nearest <= list_1;
      found_near <= list_2;
      found_count_0 <= count_0;
      found_count_1 <= count_1;
      found_count_2 <= count_2;
      found_count_3 <= count_3;
    end
  end

  // --------------------------------------------------------------------------
  // Clamp to 16 samples beyond the frame
  // --------------------------------------------------------------------------

  wire [7:0] columns_right = width_mb - mb_x;
  wire [7:0] rows_below = height_mb - mb_y;

  wire signed [9:0] low_x = (mb_x == 8'd0) ? -10'sd64 : (mb_x == 8'd1) ? -10'sd128 : -10'sd192;
  wire signed [9:0] high_x = (columns_right == 8'd1) ? 10'sd64 : (columns_right == 8'd2) ? 10'sd128 : 10'sd192;
  wire signed [9:0] low_y = (mb_y == 8'd0) ? -10'sd64 : (mb_y == 8'd1) ? -10'sd128 : -10'sd192;
  wire signed [9:0] high_y = (rows_below == 8'd1) ? 10'sd64 : (rows_below == 8'd2) ? 10'sd128 : 10'sd192;

  function [19:0] clamp;
    input [19:0]        vector;
    input signed [9:0]  x_low;
    input signed [9:0]  x_high;
    input signed [9:0]  y_low;
    input signed [9:0]  y_high;
    reg signed [9:0]    x;
    reg signed [9:0]    y;
    begin
      x = vector[9:0];
      y = vector[19:10];
      if (x < x_low)
        x = x_low;
      if (x > x_high)
        x = x_high;
      if (y < y_low)
        y = y_low;
      if (y > y_high)
        y = y_high;
      clamp = {y, x};
    end
  endfunction

  // --------------------------------------------------------------------------
  // Mode rates
  // --------------------------------------------------------------------------

  wire [7:0] p0 = mode_context(found_count_0, 2'd0);
  wire [7:0] p1 = mode_context(found_count_1, 2'd1);
  wire [7:0] p2 = mode_context(found_count_2, 2'd2);
  wire [7:0] p3 = mode_context(found_count_3, 2'd3);

  wire [7:0] one_0 = {1'b0, cost(1'b1, p0)};
  wire [7:0] one_1 = {1'b0, cost(1'b1, p1)};
  wire [7:0] one_2 = {1'b0, cost(1'b1, p2)};
  wire [7:0] one_3 = {1'b0, cost(1'b1, p3)};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= stage;
    end
  end

  always @(posedge clk) begin
    if (stage) begin
      best_vector <= clamp(found_best, low_x, high_x, low_y, high_y);
      nearest_vector <= clamp(found_nearest, low_x, high_x, low_y, high_y);
      near_vector <= clamp(found_near, low_x, high_x, low_y, high_y);
      rate_zero <= {1'b0, cost(1'b0, p0)};
      rate_nearest <= one_0 + {1'b0, cost(1'b0, p1)};
      rate_near <= one_0 + one_1 + {1'b0, cost(1'b0, p2)};
      rate_new <= one_0 + one_1 + one_2 + {1'b0, cost(1'b0, p3)};
      rate_split <= one_0 + one_1 + one_2 + one_3;
    end
  end

endmodule
