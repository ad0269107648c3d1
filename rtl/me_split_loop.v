// ============================================================================
// me_split_loop.v  Partition decisions and best split
// ============================================================================

module me_split_loop (
  input                 clk,
  input                 rst_n,
  input                 scan_mode,
  input                 start,
  input  [9*123-1:0]    records,
  output                read_select,
  output [1:0]          read_row,
  input  [79:0]         left_blocks,
  input                 left_in,
  input  [79:0]         above_blocks,
  input                 above_in,
  input  [49:0]         left_weight,
  input  [49:0]         above_weight,
  input  [49:0]         zero_weight,
  input  [74:0]         new_weight,
  input  [39:0]         split_weight,
  output [24*15-1:0]    partitions,
  output reg [1:0]      best_split,
  output reg [17:0]     cost_split,
  output reg            done
);

  localparam RECORD = 123;

  // Partitions: 0-15 4x4 blocks, 16-17 16x8, 18-19 8x16, 20-23 8x8
  function [1:0] split_of;
    input [4:0] p;
    begin
      if (p < 5'd16)
        split_of = 2'd3;
      else if (p < 5'd18)
        split_of = 2'd0;
      else if (p < 5'd20)
        split_of = 2'd1;
      else
        split_of = 2'd2;
    end
  endfunction

  function [19:0] quarter;
    input [12:0] vector;
    begin
      quarter = {vector[12], vector[12], vector[12:7], 2'b00, vector[6], vector[6:0], 2'b00};
    end
  endfunction

  // --------------------------------------------------------------------------
  // Launch order: a partition starts four cycles after the partitions whose
  // results it takes as left and above neighbours
  // --------------------------------------------------------------------------

  reg       busy;
  reg [5:0] step;
  reg       next_launch;
  reg [4:0] next_p;
  reg       launch;
  reg [4:0] launch_p;

  always @* begin
    next_launch = busy;
    next_p = 5'd0;
    case (step)
      6'd0:    next_p = 5'd0;
      6'd1:    next_p = 5'd20;
      6'd2:    next_p = 5'd16;
      6'd3:    next_p = 5'd18;
      6'd4:    next_p = 5'd1;
      6'd5:    next_p = 5'd4;
      6'd6:    next_p = 5'd21;
      6'd7:    next_p = 5'd22;
      6'd8:    next_p = 5'd2;
      6'd9:    next_p = 5'd5;
      6'd10:   next_p = 5'd8;
      6'd11:   next_p = 5'd17;
      6'd12:   next_p = 5'd3;
      6'd13:   next_p = 5'd6;
      6'd14:   next_p = 5'd9;
      6'd15:   next_p = 5'd12;
      6'd16:   next_p = 5'd19;
      6'd17:   next_p = 5'd7;
      6'd18:   next_p = 5'd10;
      6'd19:   next_p = 5'd13;
      6'd20:   next_p = 5'd23;
      6'd22:   next_p = 5'd11;
      6'd23:   next_p = 5'd14;
      6'd27:   next_p = 5'd15;
      default: next_launch = 1'b0;
    endcase
  end

  // The launch is registered, so that the tracker's row select starts at a
  // flop.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= 6'd0;
      launch <= 1'b0;
      launch_p <= 5'd0;
    end else begin
      if (start) begin
        busy <= 1'b1;
        step <= 6'd0;
      end else if (busy) begin
        if (step == 6'd36)
          busy <= 1'b0;
        step <= step + 6'd1;
      end
      launch <= next_launch;
      launch_p <= next_p;
    end
  end

  // Tracker list and row of the partition
  reg [3:0] launch_unit;
  reg [1:0] launch_row;

  always @* begin
    launch_unit = {2'b00, launch_p[1:0]};
    launch_row = launch_p[3:2];
    case (launch_p)
      5'd16, 5'd17: begin
        launch_unit = 4'd4;
        launch_row = {1'b0, launch_p[0]};
      end
      5'd18:        launch_unit = 4'd5;
      5'd19:        launch_unit = 4'd6;
      5'd20, 5'd22: begin
        launch_unit = 4'd7;
        launch_row = {1'b0, launch_p[1]};
      end
      5'd21, 5'd23: begin
        launch_unit = 4'd8;
        launch_row = {1'b0, launch_p[1]};
      end
      default:      launch_unit = {2'b00, launch_p[1:0]};
    endcase
  end

  assign read_select = launch;
  assign read_row = launch_row;

  // Neighbour sources: a result register, or the vector of the macroblock
  // to the left or above
  reg       left_internal;
  reg [4:0] left_source;
  reg [1:0] left_external;
  reg       above_internal;
  reg [4:0] above_source;
  reg [1:0] above_external;

  always @* begin
    left_internal = 1'b1;
    left_source = launch_p - 5'd1;
    left_external = launch_p[3:2];
    case (launch_p)
      5'd0, 5'd4, 5'd8, 5'd12: left_internal = 1'b0;
      5'd16, 5'd18, 5'd20: begin
        left_internal = 1'b0;
        left_external = 2'd0;
      end
      5'd17, 5'd22: begin
        left_internal = 1'b0;
        left_external = 2'd2;
      end
      5'd19:   left_source = 5'd18;
      5'd21:   left_source = 5'd20;
      5'd23:   left_source = 5'd22;
      default: left_internal = 1'b1;
    endcase
  end

  always @* begin
    above_internal = 1'b1;
    above_source = launch_p - 5'd4;
    above_external = launch_p[1:0];
    case (launch_p)
      5'd0, 5'd1, 5'd2, 5'd3: above_internal = 1'b0;
      5'd16, 5'd18, 5'd20: begin
        above_internal = 1'b0;
        above_external = 2'd0;
      end
      5'd19, 5'd21: begin
        above_internal = 1'b0;
        above_external = 2'd2;
      end
      5'd17:   above_source = 5'd16;
      5'd22:   above_source = 5'd20;
      5'd23:   above_source = 5'd21;
      default: above_internal = 1'b1;
    endcase
  end

  // --------------------------------------------------------------------------
  // Stage 1: record of the partition
  // --------------------------------------------------------------------------

  reg               d1_valid;
  reg [4:0]         d1_p;
  reg [RECORD-1:0]  d1_record;
  reg               d1_left_internal;
  reg [4:0]         d1_left_source;
  reg [1:0]         d1_left_external;
  reg               d1_above_internal;
  reg [4:0]         d1_above_source;
  reg [1:0]         d1_above_external;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      d1_valid <= 1'b0;
    else
      d1_valid <= launch;
  end

  reg [RECORD-1:0] launch_record;
  integer          n;

  always @* begin
    launch_record = records[RECORD-1:0];
    for (n = 1; n < 9; n = n + 1)
      if (launch_unit == n[3:0])
        launch_record = records[RECORD*n +: RECORD];
  end

  always @(posedge clk) begin
    if (launch) begin
      d1_p <= launch_p;
      d1_record <= launch_record;
      d1_left_internal <= left_internal;
      d1_left_source <= left_source;
      d1_left_external <= left_external;
      d1_above_internal <= above_internal;
      d1_above_source <= above_source;
      d1_above_external <= above_external;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: neighbour vectors against the held candidates
  // --------------------------------------------------------------------------

  wire [14:0] result [0:23];
  wire [2:0]  held_valid = d1_record[2:0];
  wire [38:0] held_vector = d1_record[41:3];
  wire [44:0] held_sad = d1_record[86:42];
  wire [14:0] zero_sad = d1_record[122:108];

  reg  [12:0] left_result;
  reg  [12:0] above_result;

  always @* begin
    left_result = result[0][12:0];
    above_result = result[0][12:0];
    for (n = 1; n < 24; n = n + 1) begin
      if (d1_left_source == n[4:0])
        left_result = result[n][12:0];
      if (d1_above_source == n[4:0])
        above_result = result[n][12:0];
    end
  end

  wire [19:0] left_quarter = quarter(left_result);
  wire [19:0] above_quarter = quarter(above_result);
  wire [19:0] left_outside = left_in ? left_blocks[20*d1_left_external +: 20] : 20'd0;
  wire [19:0] above_outside = above_in ? above_blocks[20*d1_above_external +: 20] : 20'd0;
  wire [19:0] left = d1_left_internal ? left_quarter : left_outside;
  wire [19:0] above = d1_above_internal ? above_quarter : above_outside;

  wire [59:0] held_quarter;

  genvar h;
  generate
    for (h = 0; h < 3; h = h + 1) begin : g_held
      assign held_quarter[20*h +: 20] = quarter(held_vector[13*h +: 13]);
    end
  endgenerate

  wire        left_zero = (left == 20'd0);
  wire        above_zero = (above == 20'd0);
  reg  [2:0]  left_context;
  reg         left_ok;
  reg  [14:0] left_sad;
  reg  [1:0]  left_index;
  reg         above_ok;
  reg  [14:0] above_sad;
  reg  [1:0]  above_index;
  integer     j;

  always @* begin
    above_ok = above_zero;
    above_sad = zero_sad;
    above_index = 2'd0;
    left_ok = left_zero;
    left_sad = zero_sad;
    left_index = 2'd0;
    for (j = 0; j < 3; j = j + 1) begin
      if (!above_zero && held_valid[j] && above == held_quarter[20*j +: 20]) begin
        above_ok = 1'b1;
        above_sad = held_sad[15*j +: 15];
        above_index = j[1:0] + 2'd1;
      end
      if (!left_zero && held_valid[j] && left == held_quarter[20*j +: 20]) begin
        left_ok = 1'b1;
        left_sad = held_sad[15*j +: 15];
        left_index = j[1:0] + 2'd1;
      end
    end

    if (left_zero && above_zero)
      left_context = 3'd4;
    else if (left == above)
      left_context = 3'd3;
    else if (above_zero)
      left_context = 3'd2;
    else if (left_zero)
      left_context = 3'd1;
    else
      left_context = 3'd0;
  end

  // Carry of the key's fraction for each context, ahead of the context
  reg  [4:0]  fraction_carry;
  integer     k;

  always @* begin
    for (k = 0; k < 5; k = k + 1)
      fraction_carry[k] = ({1'b0, d1_record[107:103]} + {1'b0, new_weight[15*k +: 5]}) > 6'd31;
  end

  reg         d2_valid;
  reg [4:0]   d2_p;
  reg [2:0]   d2_context;
  reg         d2_left_ok;
  reg [14:0]  d2_left_sad;
  reg [1:0]   d2_left_index;
  reg         d2_above_ok;
  reg [14:0]  d2_above_sad;
  reg [1:0]   d2_above_index;
  reg [14:0]  d2_zero_sad;
  reg [15:0]  d2_key;
  reg [4:0]   d2_carry;
  reg [38:0]  d2_vector;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      d2_valid <= 1'b0;
    else
      d2_valid <= d1_valid;
  end

  always @(posedge clk) begin
    d2_p <= d1_p;
    d2_context <= left_context;
    d2_left_ok <= left_ok;
    d2_left_sad <= left_sad;
    d2_left_index <= left_index;
    d2_above_ok <= above_ok;
    d2_above_sad <= above_sad;
    d2_above_index <= above_index;
    d2_zero_sad <= zero_sad;
    d2_key <= d1_record[102:87];
    d2_carry <= fraction_carry;
    d2_vector <= held_vector;
  end

  // --------------------------------------------------------------------------
  // Stage 3: option costs in the context of the neighbours
  // --------------------------------------------------------------------------

  wire [9:0]  new_whole = new_weight[15*d2_context + 5 +: 10];
  wire        new_carry = d2_carry[d2_context];
  wire [16:0] left_cost = {2'b00, d2_left_sad} + {7'd0, left_weight[10*d2_context +: 10]};
  wire [16:0] above_cost = {2'b00, d2_above_sad} + {7'd0, above_weight[10*d2_context +: 10]};
  wire [16:0] zero_cost = {2'b00, d2_zero_sad} + {7'd0, zero_weight[10*d2_context +: 10]};
  wire [16:0] new_cost = {1'b0, d2_key} + {7'd0, new_whole} + {16'd0, new_carry};

  reg         d3_valid;
  reg [4:0]   d3_p;
  reg [16:0]  d3_left_cost;
  reg [16:0]  d3_above_cost;
  reg [16:0]  d3_zero_cost;
  reg [16:0]  d3_new_cost;
  reg         d3_left_ok;
  reg [1:0]   d3_left_index;
  reg         d3_above_ok;
  reg [1:0]   d3_above_index;
  reg [38:0]  d3_vector;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      d3_valid <= 1'b0;
    else
      d3_valid <= d2_valid;
  end

  always @(posedge clk) begin
    d3_p <= d2_p;
    d3_left_cost <= left_cost;
    d3_above_cost <= above_cost;
    d3_zero_cost <= zero_cost;
    d3_new_cost <= new_cost;
    d3_left_ok <= d2_left_ok;
    d3_left_index <= d2_left_index;
    d3_above_ok <= d2_above_ok;
    d3_above_index <= d2_above_index;
    d3_vector <= d2_vector;
  end

  // --------------------------------------------------------------------------
  // Stage 4: cheapest option, first on a tie
  // --------------------------------------------------------------------------

  // Left against above and zero against new, then the two winners. All six
  // comparisons run side by side, each in two halves, and only select the
  // result.
  function below;
    input [16:0] a;
    input [16:0] b;
    begin
      below = (a[16:8] < b[16:8]) | ((a[16:8] == b[16:8]) & (a[7:0] < b[7:0]));
    end
  endfunction

  wire above_below_left = below(d3_above_cost, d3_left_cost);
  wire new_below_zero = below(d3_new_cost, d3_zero_cost);
  wire new_below_left = below(d3_new_cost, d3_left_cost);
  wire new_below_above = below(d3_new_cost, d3_above_cost);
  wire zero_below_left = below(d3_zero_cost, d3_left_cost);
  wire zero_below_above = below(d3_zero_cost, d3_above_cost);

  wire above_wins = d3_above_ok & (~d3_left_ok | above_below_left);
  wire own_below = new_below_zero ? (above_wins ? new_below_above : new_below_left) :
                                    (above_wins ? zero_below_above : zero_below_left);
  wire neighbour_wins = (d3_left_ok | d3_above_ok) & ~own_below;

  reg [16:0] choice_cost;
  reg [1:0]  choice_mode;
  reg [1:0]  choice_index;

  always @* begin
    if (neighbour_wins && above_wins) begin
      choice_cost = d3_above_cost;
      choice_mode = 2'd1;
      choice_index = d3_above_index;
    end else if (neighbour_wins) begin
      choice_cost = d3_left_cost;
      choice_mode = 2'd0;
      choice_index = d3_left_index;
    end else if (new_below_zero) begin
      choice_cost = d3_new_cost;
      choice_mode = 2'd3;
      choice_index = 2'd1;
    end else begin
      choice_cost = d3_zero_cost;
      choice_mode = 2'd2;
      choice_index = 2'd0;
    end
  end

  reg         d4_valid;
  reg [4:0]   d4_p;
  reg [16:0]  d4_cost;
  reg [1:0]   d4_mode;
  reg [1:0]   d4_index;
  reg [38:0]  d4_vector;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      d4_valid <= 1'b0;
    else
      d4_valid <= d3_valid;
  end

  always @(posedge clk) begin
    d4_p <= d3_p;
    d4_cost <= choice_cost;
    d4_mode <= choice_mode;
    d4_index <= choice_index;
    d4_vector <= d3_vector;
  end

  // --------------------------------------------------------------------------
  // Stage 5: partition result and split sums
  // --------------------------------------------------------------------------

  reg  [12:0] picked_vector;

  always @* begin
    case (d4_index)
      2'd1:    picked_vector = d4_vector[12:0];
      2'd2:    picked_vector = d4_vector[25:13];
      2'd3:    picked_vector = d4_vector[38:26];
      default: picked_vector = 13'd0;
    endcase
  end
  wire [1:0]  picked_split = split_of(d4_p);

  reg  [17:0] sum [0:3];
  reg  [3:0]  add_enable;
  reg  [16:0] add_cost;
  integer     t;

  // Every split adds in every cycle, a zero where the partition is not its
  // own, so that the four adders stay apart and no select lies before their
  // carry chains. Each sum starts from the split's own weight.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      add_enable <= 4'd0;
      for (t = 0; t < 4; t = t + 1)
        sum[t] <= 18'd0;
    end else if (start) begin
      add_enable <= 4'd0;
      for (t = 0; t < 4; t = t + 1)
        sum[t] <= {8'd0, split_weight[10*t +: 10]};
    end else begin
      for (t = 0; t < 4; t = t + 1) begin
        add_enable[t] <= d4_valid & (picked_split == t[1:0]);
        sum[t] <= sum[t] + {1'b0, {17{add_enable[t]}} & add_cost};
      end
    end
  end

  always @(posedge clk)
    add_cost <= d4_cost;

  genvar g;
  generate
    for (g = 0; g < 24; g = g + 1) begin : g_result
      wire       result_clock;
      reg [14:0] value;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (d4_valid & (d4_p == g)),
        .test_enable (scan_mode),
        .gated_clk   (result_clock)
      );

      always @(posedge result_clock)
        value <= {d4_mode, picked_vector};

      assign result[g] = value;
      assign partitions[15*g +: 15] = value;
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Split totals and the cheapest split, first on a tie
  // --------------------------------------------------------------------------

  reg [17:0] pair_cost_0;
  reg [17:0] pair_cost_1;
  reg [1:0]  pair_split_0;
  reg [1:0]  pair_split_1;

  always @(posedge clk) begin
    if (step == 6'd35) begin
      pair_split_0 <= (sum[1] < sum[0]) ? 2'd1 : 2'd0;
      pair_cost_0 <= (sum[1] < sum[0]) ? sum[1] : sum[0];
      pair_split_1 <= (sum[3] < sum[2]) ? 2'd3 : 2'd2;
      pair_cost_1 <= (sum[3] < sum[2]) ? sum[3] : sum[2];
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_split <= 2'd0;
      cost_split <= 18'd0;
      done <= 1'b0;
    end else begin
      done <= busy & (step == 6'd36);
      if (busy && step == 6'd36) begin
        best_split <= (pair_cost_1 < pair_cost_0) ? pair_split_1 : pair_split_0;
        cost_split <= (pair_cost_1 < pair_cost_0) ? pair_cost_1 : pair_cost_0;
      end
    end
  end

endmodule
