// ============================================================================
// me_cost_lane.v  Candidate rate, keys and partition sums
// ============================================================================

module me_cost_lane #(
  parameter SLOTS = 4
) (
  input             clk,
  input             rst_n,
  input             scan_mode,

  // Candidate slot
  input             in_valid,
  input             in_sub,
  input      [19:0] in_vector,
  input      [1:0]  in_band,
  input             in_group,
  input      [1:0]  in_index,
  input      [47:0] in_sad,
  input             in_last,

  // Macroblock context
  input      [7:0]  lambda,
  input      [19:0] best_vector,
  input      [19:0] nearest_vector,
  input      [19:0] near_vector,
  input      [7:0]  rate_zero,
  input      [7:0]  rate_nearest,
  input      [7:0]  rate_near,
  input      [7:0]  rate_new,
  input      [9:0]  weight_zero,
  input      [9:0]  weight_nearest,
  input      [9:0]  weight_near,
  input      [14:0] weight_new,

  // Multiplier use between macroblocks
  input             constant_valid,
  input      [8:0]  constant_rate,
  output     [15:0] product,

  // Tracker offer
  output reg        offer_valid,
  output reg [1:0]  offer_band,
  output reg [12:0] offer_vector,
  output reg        offer_zero,
  output reg [47:0] offer_block_sad,
  output reg [51:0] offer_block_key,
  output reg [74:0] offer_large_sad,
  output reg [79:0] offer_large_key,
  output reg [4:0]  offer_fraction,

  // 16x16 candidate
  output reg        whole_valid,
  output reg        whole_sub,
  output reg [19:0] whole_vector,
  output reg [15:0] whole_sad,
  output reg [16:0] whole_cost,
  output reg [1:0]  whole_mode,
  output reg        whole_last
);

  // ==========================================================================
  // Stage A: difference to the best predictor
  // ==========================================================================

  wire signed [10:0] diff_x = {in_vector[9], in_vector[9:0]} - {best_vector[9], best_vector[9:0]};
  wire signed [10:0] diff_y = {in_vector[19], in_vector[19:10]} - {best_vector[19], best_vector[19:10]};
  wire        [9:0]  back_x = best_vector[9:0] - in_vector[9:0];
  wire        [9:0]  back_y = best_vector[19:10] - in_vector[19:10];

  reg        a_valid;
  reg        a_sub;
  reg        a_last;
  reg [19:0] a_vector;
  reg [1:0]  a_band;
  reg        a_group;
  reg [1:0]  a_index;
  reg [47:0] a_sad;
  reg [9:0]  a_magnitude_x;
  reg [9:0]  a_magnitude_y;
  reg        a_zero;
  reg        a_nearest;
  reg        a_near;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      a_valid <= 1'b0;
    else
      a_valid <= in_valid;
  end

  always @(posedge clk) begin
    a_sub <= in_sub;
    a_last <= in_last;
    a_vector <= in_vector;
    a_band <= in_band;
    a_group <= in_group;
    a_index <= in_index;
    a_sad <= in_sad;
    a_magnitude_x <= diff_x[10] ? back_x : diff_x[9:0];
    a_magnitude_y <= diff_y[10] ? back_y : diff_y[9:0];
    a_zero <= (in_vector == 20'd0);
    a_nearest <= (in_vector == nearest_vector);
    a_near <= (in_vector == near_vector);
  end

  // ==========================================================================
  // Stage B: component rates, band half sums
  // ==========================================================================

  wire [7:0] rate_x;
  wire [7:0] rate_y;

  me_mv_rate #(.ROW(0)) u_rate_x (
    .magnitude (a_magnitude_x),
    .rate      (rate_x)
  );

  me_mv_rate #(.ROW(1)) u_rate_y (
    .magnitude (a_magnitude_y),
    .rate      (rate_y)
  );

  // Accumulators by group and slot: partial half sums of bands 0 and 2,
  // top halves of band 1. They are read a stage ahead of the sums, which
  // is safe because one entry is used again only by the next band.
  localparam ENTRIES = 2 * SLOTS;

  wire [14*ENTRIES-1:0] acc_left;
  wire [14*ENTRIES-1:0] acc_right;
  wire [14*ENTRIES-1:0] acc_top_left;
  wire [14*ENTRIES-1:0] acc_top_right;

  wire [2:0]  read_entry = {a_index, a_group};
  reg  [13:0] part_left;
  reg  [13:0] part_right;
  reg  [13:0] part_top_left;
  reg  [13:0] part_top_right;
  integer     n;

  always @* begin
    part_left = acc_left[13:0];
    part_right = acc_right[13:0];
    part_top_left = acc_top_left[13:0];
    part_top_right = acc_top_right[13:0];
    for (n = 1; n < ENTRIES; n = n + 1) begin
      if (read_entry == n[2:0]) begin
        part_left = acc_left[14*n +: 14];
        part_right = acc_right[14*n +: 14];
        part_top_left = acc_top_left[14*n +: 14];
        part_top_right = acc_top_right[14*n +: 14];
      end
    end
  end

  // 16x16 modes that need no vector rate, the first on a tie
  reg [1:0] fixed_mode;
  reg [7:0] fixed_rate;
  reg       fixed_found;

  always @* begin
    fixed_mode = 2'd0;
    fixed_rate = rate_zero;
    fixed_found = a_zero;
    if (a_nearest && (!fixed_found || rate_nearest < fixed_rate)) begin
      fixed_mode = 2'd1;
      fixed_rate = rate_nearest;
      fixed_found = 1'b1;
    end
    if (a_near && (!fixed_found || rate_near < fixed_rate)) begin
      fixed_mode = 2'd2;
      fixed_rate = rate_near;
      fixed_found = 1'b1;
    end
  end

  reg        b_valid;
  reg        b_sub;
  reg        b_last;
  reg [19:0] b_vector;
  reg [1:0]  b_band;
  reg        b_group;
  reg [1:0]  b_index;
  reg [47:0] b_sad;
  reg [7:0]  b_rate_x;
  reg [7:0]  b_rate_y;
  reg        b_zero;
  reg        b_fixed_found;
  reg [1:0]  b_fixed_mode;
  reg [7:0]  b_fixed_rate;
  reg [12:0] b_half_left;
  reg [12:0] b_half_right;
  reg [13:0] b_part_left;
  reg [13:0] b_part_right;
  reg [13:0] b_part_top_left;
  reg [13:0] b_part_top_right;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      b_valid <= 1'b0;
    else
      b_valid <= a_valid;
  end

  always @(posedge clk) begin
    b_sub <= a_sub;
    b_last <= a_last;
    b_vector <= a_vector;
    b_band <= a_band;
    b_group <= a_group;
    b_index <= a_index;
    b_sad <= a_sad;
    b_rate_x <= rate_x;
    b_rate_y <= rate_y;
    b_zero <= a_zero;
    b_fixed_found <= fixed_found;
    b_fixed_mode <= fixed_mode;
    b_fixed_rate <= fixed_rate;
    b_half_left <= {1'b0, a_sad[11:0]} + {1'b0, a_sad[23:12]};
    b_half_right <= {1'b0, a_sad[35:24]} + {1'b0, a_sad[47:36]};
    b_part_left <= part_left;
    b_part_right <= part_right;
    b_part_top_left <= part_top_left;
    b_part_top_right <= part_top_right;
  end

  // ==========================================================================
  // Stage C: vector rate, 16x16 mode, partition accumulation
  // ==========================================================================

  wire [8:0] mv_rate = {1'b0, b_rate_x} + {1'b0, b_rate_y};
  wire [9:0] new_rate = {2'b00, rate_new} + {1'b0, mv_rate};
  wire [1:0] mode = (b_fixed_found && !(new_rate < {2'b00, b_fixed_rate})) ? b_fixed_mode : 2'd3;

  wire [2:0]  entry = {b_index, b_group};
  wire [13:0] sum_left = b_part_left + {1'b0, b_half_left};
  wire [13:0] sum_right = b_part_right + {1'b0, b_half_right};

  genvar e;
  generate
    for (e = 0; e < ENTRIES; e = e + 1) begin : g_acc
      wire write_part = b_valid & ~b_sub & ~b_band[0] & (entry == e);
      wire write_top = b_valid & ~b_sub & (b_band == 2'd1) & (entry == e);
      wire       part_clock;
      wire       top_clock;
      reg [13:0] left_value;
      reg [13:0] right_value;
      reg [13:0] top_left_value;
      reg [13:0] top_right_value;

      clock_gate u_gate_part (
        .clk         (clk),
        .enable      (write_part),
        .test_enable (scan_mode),
        .gated_clk   (part_clock)
      );

      clock_gate u_gate_top (
        .clk         (clk),
        .enable      (write_top),
        .test_enable (scan_mode),
        .gated_clk   (top_clock)
      );

      always @(posedge part_clock) begin
        left_value <= {1'b0, b_half_left};
        right_value <= {1'b0, b_half_right};
      end

      always @(posedge top_clock) begin
        top_left_value <= sum_left;
        top_right_value <= sum_right;
      end

      assign acc_left[14*e +: 14] = left_value;
      assign acc_right[14*e +: 14] = right_value;
      assign acc_top_left[14*e +: 14] = top_left_value;
      assign acc_top_right[14*e +: 14] = top_right_value;
    end
  endgenerate

  reg        c_valid;
  reg        c_sub;
  reg        c_last;
  reg [19:0] c_vector;
  reg [1:0]  c_band;
  reg [47:0] c_sad;
  reg [8:0]  c_factor;
  reg [1:0]  c_mode;
  reg        c_zero;
  reg [13:0] c_left;
  reg [13:0] c_right;
  reg [13:0] c_top_left;
  reg [13:0] c_top_right;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      c_valid <= 1'b0;
    else
      c_valid <= b_valid;
  end

  always @(posedge clk) begin
    c_sub <= b_sub;
    c_last <= b_last;
    c_vector <= b_vector;
    c_band <= b_band;
    c_sad <= b_sad;
    c_factor <= constant_valid ? constant_rate : mv_rate;
    c_mode <= mode;
    c_zero <= b_zero;
    c_left <= sum_left;
    c_right <= sum_right;
    c_top_left <= b_part_top_left;
    c_top_right <= b_part_top_right;
  end

  // ==========================================================================
  // Stage D: weighted rate, larger partition sums
  // ==========================================================================

  wire [15:0] weighted = lambda * c_factor;

  reg        d_valid;
  reg        d_sub;
  reg        d_last;
  reg [19:0] d_vector;
  reg [1:0]  d_band;
  reg [47:0] d_sad;
  reg [15:0] d_weighted;
  reg [1:0]  d_mode;
  reg        d_zero;
  reg [13:0] d_left;
  reg [13:0] d_right;
  reg [14:0] d_pair;
  reg [14:0] d_column_left;
  reg [14:0] d_column_right;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      d_valid <= 1'b0;
    else
      d_valid <= c_valid;
  end

  always @(posedge clk) begin
    d_sub <= c_sub;
    d_last <= c_last;
    d_vector <= c_vector;
    d_band <= c_band;
    d_sad <= c_sad;
    d_weighted <= weighted;
    d_mode <= c_mode;
    d_zero <= c_zero;
    d_left <= c_left;
    d_right <= c_right;
    d_pair <= {1'b0, c_left} + {1'b0, c_right};
    d_column_left <= {1'b0, c_top_left} + {1'b0, c_left};
    d_column_right <= {1'b0, c_top_right} + {1'b0, c_right};
  end

  assign product = d_weighted;

  // ==========================================================================
  // Stage E: keys and 16x16 rate weight
  // ==========================================================================

  wire [10:0] key_weight = d_weighted[15:5];
  wire [16:0] new_weight = {2'b00, weight_new} + {1'b0, d_weighted};
  wire [4:0]  unused_new_fraction = new_weight[4:0];

  reg  [11:0] mode_weight;

  always @* begin
    case (d_mode)
      2'd0:    mode_weight = {2'b00, weight_zero};
      2'd1:    mode_weight = {2'b00, weight_nearest};
      2'd2:    mode_weight = {2'b00, weight_near};
      default: mode_weight = new_weight[16:5];
    endcase
  end

  wire [74:0] large_sad = {d_column_right, d_column_left, d_pair, 1'b0, d_right, 1'b0, d_left};

  integer part;

  reg [19:0] e_vector;
  reg        e_sub;
  reg        e_last;
  reg        e_valid_whole;
  reg [15:0] e_sad16;
  reg [11:0] e_mode_weight;
  reg [1:0]  e_mode;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offer_valid <= 1'b0;
      e_valid_whole <= 1'b0;
    end else begin
      offer_valid <= d_valid & ~d_sub;
      e_valid_whole <= d_valid & (d_sub | (d_band == 2'd3));
    end
  end

  always @(posedge clk) begin
    offer_band <= d_band;
    offer_vector <= {d_vector[17:12], d_vector[8:2]};
    offer_zero <= d_zero;
    offer_block_sad <= d_sad;
    for (part = 0; part < 4; part = part + 1)
      offer_block_key[13*part +: 13] <= {1'b0, d_sad[12*part +: 12]} + {2'b00, key_weight};
    offer_large_sad <= large_sad;
    for (part = 0; part < 5; part = part + 1)
      offer_large_key[16*part +: 16] <= {1'b0, large_sad[15*part +: 15]} + {5'd0, key_weight};
    offer_fraction <= d_weighted[4:0];
    e_vector <= d_vector;
    e_sub <= d_sub;
    e_last <= d_last;
    e_sad16 <= d_sub ? d_sad[15:0] : {1'b0, d_column_left} + {1'b0, d_column_right};
    e_mode_weight <= mode_weight;
    e_mode <= d_mode;
  end

  // ==========================================================================
  // Stage F: 16x16 cost
  // ==========================================================================

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      whole_valid <= 1'b0;
      whole_last <= 1'b0;
    end else begin
      whole_valid <= e_valid_whole;
      whole_last <= e_last;
    end
  end

  always @(posedge clk) begin
    whole_sub <= e_sub;
    whole_vector <= e_vector;
    whole_sad <= e_sad16;
    whole_cost <= {1'b0, e_sad16} + {5'd0, e_mode_weight};
    whole_mode <= e_mode;
  end

endmodule
