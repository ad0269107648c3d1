// ============================================================================
// me_split_loop.v  Partition decisions and best split
// ============================================================================

module me_split_loop (
  input                 clk,
  input                 rst_n,
  input                 scan_mode,
  input                 start,
  input  [24*123-1:0]   records,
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
  // Launch order: 4x4 blocks back to back, then the larger partitions four
  // cycles after the partitions that they depend on
  // --------------------------------------------------------------------------

  reg       busy;
  reg [5:0] step;
  reg       launch;
  reg [4:0] launch_p;

  always @* begin
    launch = busy;
    launch_p = step[4:0];
    case (step)
      6'd16:   launch_p = 5'd16;
      6'd17:   launch_p = 5'd18;
      6'd18:   launch_p = 5'd20;
      6'd20:   launch_p = 5'd17;
      6'd21:   launch_p = 5'd19;
      6'd22:   launch_p = 5'd21;
      6'd23:   launch_p = 5'd22;
      6'd27:   launch_p = 5'd23;
      default: launch = busy & (step < 6'd16);
    endcase
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= 6'd0;
    end else if (start) begin
      busy <= 1'b1;
      step <= 6'd0;
    end else if (busy) begin
      if (step == 6'd35)
        busy <= 1'b0;
      step <= step + 6'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 1: record of the partition
  // --------------------------------------------------------------------------

  reg               d1_valid;
  reg [4:0]         d1_p;
  reg               d1_chain;
  reg [RECORD-1:0]  d1_record;
  reg [38:0]        previous_vector;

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
    for (n = 1; n < 24; n = n + 1)
      if (launch_p == n[4:0])
        launch_record = records[RECORD*n +: RECORD];
  end

  always @(posedge clk) begin
    if (launch) begin
      d1_p <= launch_p;
      d1_chain <= (launch_p < 5'd16) && (launch_p[1:0] != 2'd0);
      d1_record <= launch_record;
      previous_vector <= d1_record[41:3];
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

  reg  [19:0] left_0;
  reg  [19:0] above;
  reg  [12:0] upper_result;

  // Block k-4 of the 4x4 split
  always @* begin
    upper_result = result[0][12:0];
    for (n = 1; n < 12; n = n + 1)
      if (d1_p == n[4:0] + 5'd4)
        upper_result = result[n][12:0];
  end

  // Functions are evaluated outside the case branches, because a function
  // called in only some branches leaves its argument as a latch in the
  // slang front end.
  wire [19:0] result_16_quarter = quarter(result[16][12:0]);
  wire [19:0] result_18_quarter = quarter(result[18][12:0]);
  wire [19:0] result_20_quarter = quarter(result[20][12:0]);
  wire [19:0] result_21_quarter = quarter(result[21][12:0]);
  wire [19:0] result_22_quarter = quarter(result[22][12:0]);
  wire [19:0] upper_quarter     = quarter(upper_result);

  always @* begin
    left_0 = 20'd0;
    above = 20'd0;
    case (d1_p)
      5'd0, 5'd4, 5'd8, 5'd12: left_0 = left_in ? left_blocks[20*d1_p[3:2] +: 20] : 20'd0;
      5'd16, 5'd18, 5'd20:     left_0 = left_in ? left_blocks[19:0] : 20'd0;
      5'd17, 5'd22:            left_0 = left_in ? left_blocks[59:40] : 20'd0;
      5'd19:                   left_0 = result_18_quarter;
      5'd21:                   left_0 = result_20_quarter;
      5'd23:                   left_0 = result_22_quarter;
      default:                 left_0 = 20'd0;
    endcase
    case (d1_p)
      5'd0, 5'd1, 5'd2, 5'd3:  above = above_in ? above_blocks[20*d1_p[1:0] +: 20] : 20'd0;
      5'd16, 5'd18, 5'd20:     above = above_in ? above_blocks[19:0] : 20'd0;
      5'd19, 5'd21:            above = above_in ? above_blocks[59:40] : 20'd0;
      5'd17:                   above = result_16_quarter;
      5'd22:                   above = result_20_quarter;
      5'd23:                   above = result_21_quarter;
      default:                 above = upper_quarter;
    endcase
  end

  reg [79:0] left_case;
  reg [11:0] left_context;
  reg [3:0]  left_ok;
  reg [59:0] left_sad;
  reg [7:0]  left_index;
  reg        above_ok;
  reg [14:0] above_sad;
  reg [1:0]  above_index;
  reg        above_zero;
  reg        left_zero;
  reg        left_equal;
  reg [19:0] held_quarter;
  integer    c;
  integer    j;

  always @* begin
    left_case[19:0] = d1_chain ? 20'd0 : left_0;
    for (c = 1; c < 4; c = c + 1) begin
      left_case[20*c +: 20] = quarter(previous_vector[13*(c-1) +: 13]);
    end

    above_zero = (above == 20'd0);
    above_ok = above_zero;
    above_sad = zero_sad;
    above_index = 2'd0;
    for (j = 0; j < 3; j = j + 1) begin
      held_quarter = quarter(held_vector[13*j +: 13]);
      if (!above_zero && held_valid[j] && above == held_quarter) begin
        above_ok = 1'b1;
        above_sad = held_sad[15*j +: 15];
        above_index = j[1:0] + 2'd1;
      end
    end

    for (c = 0; c < 4; c = c + 1) begin
      left_zero = (left_case[20*c +: 20] == 20'd0);
      left_equal = (left_case[20*c +: 20] == above);
      left_ok[c] = left_zero;
      left_sad[15*c +: 15] = zero_sad;
      left_index[2*c +: 2] = 2'd0;
      for (j = 0; j < 3; j = j + 1) begin
        held_quarter = quarter(held_vector[13*j +: 13]);
        if (!left_zero && held_valid[j] && left_case[20*c +: 20] == held_quarter) begin
          left_ok[c] = 1'b1;
          left_sad[15*c +: 15] = held_sad[15*j +: 15];
          left_index[2*c +: 2] = j[1:0] + 2'd1;
        end
      end
      if (left_zero && above_zero)
        left_context[3*c +: 3] = 3'd4;
      else if (left_equal)
        left_context[3*c +: 3] = 3'd3;
      else if (above_zero)
        left_context[3*c +: 3] = 3'd2;
      else if (left_zero)
        left_context[3*c +: 3] = 3'd1;
      else
        left_context[3*c +: 3] = 3'd0;
    end
  end

  // NEW costs of the five contexts, which need no neighbour vector
  reg [84:0]  new_cost;
  reg [14:0]  new_part;
  reg         fraction_carry;
  integer     k;

  always @* begin
    for (k = 0; k < 5; k = k + 1) begin
      new_part = new_weight[15*k +: 15];
      fraction_carry = ({1'b0, d1_record[107:103]} + {1'b0, new_part[4:0]}) > 6'd31;
      new_cost[17*k +: 17] = {1'b0, d1_record[102:87]} + {7'd0, new_part[14:5]} + {16'd0, fraction_carry};
    end
  end

  reg         d2_valid;
  reg [4:0]   d2_p;
  reg         d2_chain;
  reg [11:0]  d2_context;
  reg [3:0]   d2_left_ok;
  reg [59:0]  d2_left_sad;
  reg [7:0]   d2_left_index;
  reg         d2_above_ok;
  reg [14:0]  d2_above_sad;
  reg [1:0]   d2_above_index;
  reg [14:0]  d2_zero_sad;
  reg [84:0]  d2_new_cost;
  reg [38:0]  d2_vector;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      d2_valid <= 1'b0;
    else
      d2_valid <= d1_valid;
  end

  always @(posedge clk) begin
    d2_p <= d1_p;
    d2_chain <= d1_chain;
    d2_context <= left_context;
    d2_left_ok <= left_ok;
    d2_left_sad <= left_sad;
    d2_left_index <= left_index;
    d2_above_ok <= above_ok;
    d2_above_sad <= above_sad;
    d2_above_index <= above_index;
    d2_zero_sad <= zero_sad;
    d2_new_cost <= new_cost;
    d2_vector <= held_vector;
  end

  // --------------------------------------------------------------------------
  // Stage 3: option costs for each left case
  // --------------------------------------------------------------------------

  reg [271:0] option_cost;
  reg [2:0]   sub_context;

  always @* begin
    for (c = 0; c < 4; c = c + 1) begin
      sub_context = d2_context[3*c +: 3];
      option_cost[68*c +: 17] = {2'b00, d2_left_sad[15*c +: 15]} + {7'd0, left_weight[10*sub_context +: 10]};
      option_cost[68*c + 17 +: 17] = {2'b00, d2_above_sad} + {7'd0, above_weight[10*sub_context +: 10]};
      option_cost[68*c + 34 +: 17] = {2'b00, d2_zero_sad} + {7'd0, zero_weight[10*sub_context +: 10]};
      option_cost[68*c + 51 +: 17] = d2_new_cost[17*sub_context +: 17];
    end
  end

  reg         d3_valid;
  reg [4:0]   d3_p;
  reg         d3_chain;
  reg [271:0] d3_cost;
  reg [3:0]   d3_left_ok;
  reg [7:0]   d3_left_index;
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
    d3_chain <= d2_chain;
    d3_cost <= option_cost;
    d3_left_ok <= d2_left_ok;
    d3_left_index <= d2_left_index;
    d3_above_ok <= d2_above_ok;
    d3_above_index <= d2_above_index;
    d3_vector <= d2_vector;
  end

  // --------------------------------------------------------------------------
  // Stage 4: cheapest option for each left case, first on a tie
  // --------------------------------------------------------------------------

  reg [67:0] choice_cost;
  reg [7:0]  choice_mode;
  reg [7:0]  choice_index;
  reg [16:0] neighbour_cost;
  reg [1:0]  neighbour_mode;
  reg [1:0]  neighbour_index;
  reg        neighbour_ok;
  reg [16:0] own_cost;
  reg [1:0]  own_mode;
  reg [1:0]  index;

  // Left against above and zero against new side by side, then the two
  // winners, so that a tie still goes to the earlier option
  always @* begin
    for (c = 0; c < 4; c = c + 1) begin
      neighbour_ok = d3_left_ok[c] | d3_above_ok;
      if (d3_above_ok && (!d3_left_ok[c] || d3_cost[68*c + 17 +: 17] < d3_cost[68*c +: 17])) begin
        neighbour_cost = d3_cost[68*c + 17 +: 17];
        neighbour_mode = 2'd1;
        neighbour_index = d3_above_index;
      end else begin
        neighbour_cost = d3_cost[68*c +: 17];
        neighbour_mode = 2'd0;
        neighbour_index = d3_left_index[2*c +: 2];
      end
      if (d3_cost[68*c + 51 +: 17] < d3_cost[68*c + 34 +: 17]) begin
        own_cost = d3_cost[68*c + 51 +: 17];
        own_mode = 2'd3;
      end else begin
        own_cost = d3_cost[68*c + 34 +: 17];
        own_mode = 2'd2;
      end
      if (neighbour_ok && !(own_cost < neighbour_cost)) begin
        choice_cost[17*c +: 17] = neighbour_cost;
        choice_mode[2*c +: 2] = neighbour_mode;
        index = neighbour_index;
      end else begin
        choice_cost[17*c +: 17] = own_cost;
        choice_mode[2*c +: 2] = own_mode;
        index = own_mode[0] ? 2'd1 : 2'd0;
      end
      choice_index[2*c +: 2] = index;
    end
  end

  reg         d4_valid;
  reg [4:0]   d4_p;
  reg         d4_chain;
  reg [67:0]  d4_cost;
  reg [7:0]   d4_mode;
  reg [7:0]   d4_index;
  reg [38:0]  d4_vector;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      d4_valid <= 1'b0;
    else
      d4_valid <= d3_valid;
  end

  always @(posedge clk) begin
    d4_p <= d3_p;
    d4_chain <= d3_chain;
    d4_cost <= choice_cost;
    d4_mode <= choice_mode;
    d4_index <= choice_index;
    d4_vector <= d3_vector;
  end

  // --------------------------------------------------------------------------
  // Stage 5: left neighbour loop, one partition a cycle
  // --------------------------------------------------------------------------

  reg  [1:0]  left_choice;
  wire [1:0]  pick = d4_chain ? left_choice : 2'd0;
  wire [16:0] picked_cost = d4_cost[17*pick +: 17];
  wire [1:0]  picked_mode = d4_mode[2*pick +: 2];
  wire [1:0]  picked_index = d4_index[2*pick +: 2];
  reg  [12:0] picked_vector;

  always @* begin
    case (picked_index)
      2'd1:    picked_vector = d4_vector[12:0];
      2'd2:    picked_vector = d4_vector[25:13];
      2'd3:    picked_vector = d4_vector[38:26];
      default: picked_vector = 13'd0;
    endcase
  end
  wire [1:0]  picked_split = split_of(d4_p);

  reg  [17:0] sum [0:3];
  reg         add_valid;
  reg  [16:0] add_cost;
  reg  [1:0]  add_split;
  integer     t;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      left_choice <= 2'd0;
      add_valid <= 1'b0;
      for (t = 0; t < 4; t = t + 1)
        sum[t] <= 18'd0;
    end else if (start) begin
      left_choice <= 2'd0;
      add_valid <= 1'b0;
      for (t = 0; t < 4; t = t + 1)
        sum[t] <= 18'd0;
    end else begin
      add_valid <= d4_valid;
      if (d4_valid)
        left_choice <= picked_index;
      if (add_valid)
        sum[add_split] <= sum[add_split] + {1'b0, add_cost};
    end
  end

  always @(posedge clk) begin
    add_cost <= picked_cost;
    add_split <= picked_split;
  end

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
        value <= {picked_mode, picked_vector};

      assign result[g] = value;
      assign partitions[15*g +: 15] = value;
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Split totals and the cheapest split, first on a tie
  // --------------------------------------------------------------------------

  reg [17:0] total [0:3];
  reg [17:0] pair_cost_0;
  reg [17:0] pair_cost_1;
  reg [1:0]  pair_split_0;
  reg [1:0]  pair_split_1;

  always @(posedge clk) begin
    if (step == 6'd33) begin
      for (t = 0; t < 4; t = t + 1)
        total[t] <= sum[t] + {8'd0, split_weight[10*t +: 10]};
    end
    if (step == 6'd34) begin
      pair_split_0 <= (total[1] < total[0]) ? 2'd1 : 2'd0;
      pair_cost_0 <= (total[1] < total[0]) ? total[1] : total[0];
      pair_split_1 <= (total[3] < total[2]) ? 2'd3 : 2'd2;
      pair_cost_1 <= (total[3] < total[2]) ? total[3] : total[2];
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_split <= 2'd0;
      cost_split <= 18'd0;
      done <= 1'b0;
    end else begin
      done <= busy & (step == 6'd35);
      if (busy && step == 6'd35) begin
        best_split <= (pair_cost_1 < pair_cost_0) ? pair_split_1 : pair_split_0;
        cost_split <= (pair_cost_1 < pair_cost_0) ? pair_cost_1 : pair_cost_0;
      end
    end
  end

endmodule
