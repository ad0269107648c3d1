// ============================================================================
// me_decision.v  Candidate and split-decision unit
// ============================================================================

module me_decision #(
  parameter SAD_CANDIDATES = 4,
  parameter RESULT_LEAD = 2
) (
  input                           clk,
  input                           rst_n,
  input                           scan_mode,

  // Sequencer
  input                           mb_start,
  input      [7:0]                mb_x,
  input      [7:0]                mb_y,
  input      [7:0]                mb_lambda,
  input      [7:0]                frame_width_mb,
  input      [7:0]                frame_height_mb,
  input                           coarse_start,
  input                           result_start,
  output                          search_done,

  // SAD array
  input                           ps_valid,
  input      [1:0]                ps_band,
  input      [6:0]                ps_x0,
  input      [5:0]                ps_y0,
  input      [48*SAD_CANDIDATES-1:0] ps_sad,
  input                           ps_last,
  input                           sub_valid,
  input      [15:0]               sub_sad,

  // Window manager
  output     [19:0]               pred_nearest,
  output     [19:0]               pred_near,
  output     [19:0]               pred_best,
  output reg                      pred_valid,
  output                          sub_request,
  output     [19:0]               sub_vector,
  input                           sub_ready,

  // Result port
  output                          res_valid,
  output     [63:0]               res_data
);

  localparam N = SAD_CANDIDATES;
  localparam LANES = (N > 4) ? 2 : 1;
  localparam SLOTS = (N + LANES - 1) / LANES;

  function [19:0] quarter;
    input [12:0] vector;
    begin
      quarter = {vector[12], vector[12], vector[12:7], 2'b00, vector[6], vector[6:0], 2'b00};
    end
  endfunction

  // ==========================================================================
  // Macroblock sequence
  // ==========================================================================

  reg        armed;
  reg        pending;
  reg        active;
  reg [2:0]  fetch_step;
  reg        decide;
  reg [1:0]  finish_step;
  reg        refine_seen;
  reg        split_seen;

  wire       begin_mb = armed & pending & ~active;
  wire       refine_done;
  wire       split_done;
  wire       decided = (refine_seen | refine_done) & (split_seen | split_done) & ~decide
                       & (finish_step == 2'd0);

  reg  [7:0] context_x;
  reg  [7:0] context_y;
  reg  [7:0] context_lambda;
  reg  [7:0] context_width;
  reg  [7:0] context_height;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      pending <= 1'b0;
      active <= 1'b0;
      fetch_step <= 3'd0;
      refine_seen <= 1'b0;
      split_seen <= 1'b0;
      decide <= 1'b0;
      finish_step <= 2'd0;
    end else begin
      if (mb_start)
        armed <= 1'b1;
      else if (begin_mb)
        armed <= 1'b0;

      if (coarse_start)
        pending <= 1'b1;
      else if (begin_mb)
        pending <= 1'b0;

      if (begin_mb)
        fetch_step <= 3'd1;
      else if (fetch_step != 3'd0)
        fetch_step <= fetch_step + 3'd1;

      if (begin_mb) begin
        refine_seen <= 1'b0;
        split_seen <= 1'b0;
      end else begin
        if (refine_done)
          refine_seen <= 1'b1;
        if (split_done)
          split_seen <= 1'b1;
      end

      decide <= active & decided;
      if (decide)
        finish_step <= 2'd1;
      else if (finish_step != 2'd0)
        finish_step <= finish_step + 2'd1;

      if (begin_mb)
        active <= 1'b1;
      else if (finish_step == 2'd3)
        active <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (begin_mb) begin
      context_x <= mb_x;
      context_y <= mb_y;
      context_lambda <= mb_lambda;
      context_width <= frame_width_mb;
      context_height <= frame_height_mb;
    end
  end

  // ==========================================================================
  // Above-row store, ping-pong by macroblock row
  // ==========================================================================

  reg  [1:0]  store_enable;
  reg         store_write;
  reg  [7:0]  store_address;
  reg  [63:0] store_data;
  wire [63:0] read_data_0;
  wire [63:0] read_data_1;

  sram_1p_256x64 u_above_0 (
    .clk         (clk),
    .test_enable (scan_mode),
    .enable      (store_enable[0]),
    .write       (store_write),
    .address     (store_address),
    .wr_data     (store_data),
    .rd_data     (read_data_0)
  );

  sram_1p_256x64 u_above_1 (
    .clk         (clk),
    .test_enable (scan_mode),
    .enable      (store_enable[1]),
    .write       (store_write),
    .address     (store_address),
    .wr_data     (store_data),
    .rd_data     (read_data_1)
  );

  // Neighbour vectors, quarter samples
  reg  [79:0] above_blocks;
  reg         above_split;
  reg  [19:0] above_left_vector;
  reg         above_left_split;
  reg  [79:0] left_blocks;
  reg         left_split;
  reg  [79:0] final_left;
  reg  [79:0] final_above;
  reg         final_split;

  wire        read_bank = ~context_y[0];
  wire [63:0] read_data = read_bank ? read_data_1 : read_data_0;
  wire [2:0]  unused_read_bits = read_data[63:61];
  wire        above_in = (context_y != 8'd0);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_enable <= 2'b00;
      store_write <= 1'b0;
      store_address <= 8'd0;
      store_data <= 64'd0;
    end else begin
      store_enable <= 2'b00;
      store_write <= 1'b0;
      if ((fetch_step == 3'd1 || fetch_step == 3'd2) && above_in) begin
        store_enable <= read_bank ? 2'b10 : 2'b01;
        store_address <= {context_x[6:0], fetch_step == 3'd2};
      end
      if (finish_step == 2'd1 || finish_step == 2'd2) begin
        store_enable <= context_y[0] ? 2'b10 : 2'b01;
        store_write <= 1'b1;
        store_address <= {context_x[6:0], finish_step == 2'd2};
        store_data <= (finish_step == 2'd1) ?
                      {3'd0, final_split, final_above[59:0]} :
                      {44'd0, final_above[79:60]};
      end
    end
  end

  always @(posedge clk) begin
    if (begin_mb) begin
      above_left_vector <= above_blocks[79:60];
      above_left_split <= above_split;
    end
    if (fetch_step == 3'd4) begin
      above_blocks[59:0] <= read_data[59:0];
      above_split <= read_data[60];
    end
    if (fetch_step == 3'd5)
      above_blocks[79:60] <= read_data[19:0];
    if (finish_step == 2'd1) begin
      left_blocks <= final_left;
      left_split <= final_split;
    end
  end

  // ==========================================================================
  // Predictors and weighted rates
  // ==========================================================================

  wire [7:0]  rate_zero;
  wire [7:0]  rate_nearest;
  wire [7:0]  rate_near;
  wire [7:0]  rate_new;
  wire [7:0]  rate_split;
  wire        predictor_done;

  me_predictor u_predictor (
    .clk               (clk),
    .rst_n             (rst_n),
    .start             (fetch_step == 3'd6),
    .mb_x              (context_x),
    .mb_y              (context_y),
    .width_mb          (context_width),
    .height_mb         (context_height),
    .above_vector      (above_blocks[79:60]),
    .above_split       (above_split),
    .left_vector       (left_blocks[79:60]),
    .left_split        (left_split),
    .above_left_vector (above_left_vector),
    .above_left_split  (above_left_split),
    .done              (predictor_done),
    .nearest_vector    (pred_nearest),
    .near_vector       (pred_near),
    .best_vector       (pred_best),
    .rate_zero         (rate_zero),
    .rate_nearest      (rate_nearest),
    .rate_near         (rate_near),
    .rate_new          (rate_new),
    .rate_split        (rate_split)
  );

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      pred_valid <= 1'b0;
    else if (begin_mb)
      pred_valid <= 1'b0;
    else if (predictor_done)
      pred_valid <= 1'b1;
  end

  wire        constant_valid;
  wire [8:0]  constant_rate;
  wire [16*LANES-1:0] products;
  wire [9:0]  weight_zero;
  wire [9:0]  weight_nearest;
  wire [9:0]  weight_near;
  wire [14:0] weight_new;
  wire [39:0] split_weight;
  wire [49:0] left_weight;
  wire [49:0] above_weight;
  wire [49:0] zero_weight;
  wire [74:0] new_weight;

  me_rate_constants u_constants (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_mode      (scan_mode),
    .start          (predictor_done),
    .rate_zero      (rate_zero),
    .rate_nearest   (rate_nearest),
    .rate_near      (rate_near),
    .rate_new       (rate_new),
    .rate_split     (rate_split),
    .product        (products[14:0]),
    .constant_valid (constant_valid),
    .constant_rate  (constant_rate),
    .weight_zero    (weight_zero),
    .weight_nearest (weight_nearest),
    .weight_near    (weight_near),
    .weight_new     (weight_new),
    .split_weight   (split_weight),
    .left_weight    (left_weight),
    .above_weight   (above_weight),
    .zero_weight    (zero_weight),
    .new_weight     (new_weight)
  );

  // ==========================================================================
  // Full-sample candidates: band queue and cost lanes
  // ==========================================================================

  wire [LANES-1:0]    slot_valid;
  wire [20*LANES-1:0] slot_vector;
  wire [1:0]          slot_band;
  wire                slot_group;
  wire [1:0]          slot_index;
  wire [48*LANES-1:0] slot_sad;
  wire                slot_last;

  me_band_queue #(
    .SAD_CANDIDATES (N),
    .LANES          (LANES)
  ) u_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_mode   (scan_mode),
    .clear       (begin_mb),
    .ps_valid    (ps_valid),
    .ps_band     (ps_band),
    .ps_x0       (ps_x0),
    .ps_y0       (ps_y0),
    .ps_sad      (ps_sad),
    .ps_last     (ps_last),
    .slot_valid  (slot_valid),
    .slot_vector (slot_vector),
    .slot_band   (slot_band),
    .slot_group  (slot_group),
    .slot_index  (slot_index),
    .slot_sad    (slot_sad),
    .slot_last   (slot_last)
  );

  wire                inject_valid;
  wire [19:0]         inject_vector;
  wire [47:0]         inject_sad;

  wire [LANES-1:0]    offer_valid;
  wire [2*LANES-1:0]  offer_band;
  wire [13*LANES-1:0] offer_vector;
  wire [LANES-1:0]    offer_zero;
  wire [48*LANES-1:0] offer_block_sad;
  wire [52*LANES-1:0] offer_block_key;
  wire [75*LANES-1:0] offer_large_sad;
  wire [80*LANES-1:0] offer_large_key;
  wire [5*LANES-1:0]  offer_fraction;

  wire [LANES-1:0]    whole_valid;
  wire [LANES-1:0]    whole_sub;
  wire [20*LANES-1:0] whole_vector;
  wire [16*LANES-1:0] whole_sad;
  wire [17*LANES-1:0] whole_cost;
  wire [2*LANES-1:0]  whole_mode;
  wire [LANES-1:0]    whole_last;

  // Lane 0 alone serves the constants and marks the end of the stream
  wire                unused_product_top = products[15];
  generate
    if (LANES > 1) begin : g_unused
      wire [17*LANES-18:0] unused_lanes = {products[16*LANES-1:16], whole_last[LANES-1:1]};
    end
  endgenerate

  genvar l;
  generate
    for (l = 0; l < LANES; l = l + 1) begin : g_lane
      wire        first = (l == 0);
      wire        sub = first & inject_valid;

      me_cost_lane #(
        .SLOTS (SLOTS)
      ) u_lane (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_mode       (scan_mode),
        .in_valid        (slot_valid[l] | sub),
        .in_sub          (sub),
        .in_vector       (sub ? inject_vector : slot_vector[20*l +: 20]),
        .in_band         (slot_band),
        .in_group        (slot_group),
        .in_index        (slot_index),
        .in_sad          (sub ? inject_sad : slot_sad[48*l +: 48]),
        .in_last         (slot_last & ~sub),
        .lambda          (context_lambda),
        .best_vector     (pred_best),
        .nearest_vector  (pred_nearest),
        .near_vector     (pred_near),
        .rate_zero       (rate_zero),
        .rate_nearest    (rate_nearest),
        .rate_near       (rate_near),
        .rate_new        (rate_new),
        .weight_zero     (weight_zero),
        .weight_nearest  (weight_nearest),
        .weight_near     (weight_near),
        .weight_new      (weight_new),
        .constant_valid  (constant_valid & first),
        .constant_rate   (constant_rate),
        .product         (products[16*l +: 16]),
        .offer_valid     (offer_valid[l]),
        .offer_band      (offer_band[2*l +: 2]),
        .offer_vector    (offer_vector[13*l +: 13]),
        .offer_zero      (offer_zero[l]),
        .offer_block_sad (offer_block_sad[48*l +: 48]),
        .offer_block_key (offer_block_key[52*l +: 52]),
        .offer_large_sad (offer_large_sad[75*l +: 75]),
        .offer_large_key (offer_large_key[80*l +: 80]),
        .offer_fraction  (offer_fraction[5*l +: 5]),
        .whole_valid     (whole_valid[l]),
        .whole_sub       (whole_sub[l]),
        .whole_vector    (whole_vector[20*l +: 20]),
        .whole_sad       (whole_sad[16*l +: 16]),
        .whole_cost      (whole_cost[17*l +: 17]),
        .whole_mode      (whole_mode[2*l +: 2]),
        .whole_last      (whole_last[l])
      );
    end
  endgenerate

  // ==========================================================================
  // Trackers
  // ==========================================================================

  wire [9*123-1:0] records;
  wire             read_select;
  wire [1:0]       read_row;

  me_tracker #(
    .LANES (LANES)
  ) u_tracker (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_mode       (scan_mode),
    .clear           (begin_mb),
    .offer_valid     (offer_valid),
    .offer_band      (offer_band),
    .offer_vector    (offer_vector),
    .offer_zero      (offer_zero),
    .offer_block_sad (offer_block_sad),
    .offer_block_key (offer_block_key),
    .offer_large_sad (offer_large_sad),
    .offer_large_key (offer_large_key),
    .offer_fraction  (offer_fraction),
    .read_select     (read_select),
    .read_row        (read_row),
    .records         (records)
  );

  // ==========================================================================
  // Sub-sample refinement and split decision, both from the end of the
  // full-sample stream
  // ==========================================================================

  reg stream_done;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      stream_done <= 1'b0;
    else
      stream_done <= whole_last[0] & active;
  end

  wire [19:0] winner_vector;
  wire [15:0] winner_sad;
  wire [16:0] winner_cost;
  wire [1:0]  winner_mode;

  me_subpel_control #(
    .LANES (LANES)
  ) u_subpel (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear         (begin_mb),
    .start         (stream_done),
    .whole_valid   (whole_valid),
    .whole_sub     (whole_sub),
    .whole_vector  (whole_vector),
    .whole_sad     (whole_sad),
    .whole_cost    (whole_cost),
    .whole_mode    (whole_mode),
    .sub_ready     (sub_ready),
    .sub_valid     (sub_valid),
    .sub_sad       (sub_sad),
    .sub_request   (sub_request),
    .sub_vector    (sub_vector),
    .search_done   (search_done),
    .inject_valid  (inject_valid),
    .inject_vector (inject_vector),
    .inject_sad    (inject_sad),
    .winner_vector (winner_vector),
    .winner_sad    (winner_sad),
    .winner_cost   (winner_cost),
    .winner_mode   (winner_mode),
    .refine_done   (refine_done)
  );

  wire [24*15-1:0] partitions;
  wire [1:0]       best_split;
  wire [17:0]      cost_split;

  me_split_loop u_split (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_mode    (scan_mode),
    .start        (stream_done),
    .records      (records),
    .read_select  (read_select),
    .read_row     (read_row),
    .left_blocks  (left_blocks),
    .left_in      (context_x != 8'd0),
    .above_blocks (above_blocks),
    .above_in     (above_in),
    .left_weight  (left_weight),
    .above_weight (above_weight),
    .zero_weight  (zero_weight),
    .new_weight   (new_weight),
    .split_weight (split_weight),
    .partitions   (partitions),
    .best_split   (best_split),
    .cost_split   (cost_split),
    .done         (split_done)
  );

  // ==========================================================================
  // Mode, final vectors and result context
  // ==========================================================================

  reg  [2:0]  mode;
  reg  [7:0]  result_x;
  reg  [7:0]  result_y;
  reg  [19:0] result_best;

  function [4:0] partition_of;
    input [1:0] split_type;
    input [3:0] block;
    begin
      case (split_type)
        2'd0:    partition_of = block[3] ? 5'd17 : 5'd16;
        2'd1:    partition_of = block[1] ? 5'd19 : 5'd18;
        2'd2:    partition_of = 5'd20 + {3'd0, block[3], block[1]};
        default: partition_of = {1'b0, block};
      endcase
    end
  endfunction

  wire        whole_mode_chosen = ({1'b0, winner_cost} <= cost_split);
  integer     r;
  reg  [3:0]  left_block;
  reg  [3:0]  above_block;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode <= 3'd0;
      result_x <= 8'd0;
      result_y <= 8'd0;
      result_best <= 20'd0;
    end else if (decide) begin
      mode <= whole_mode_chosen ? 3'd0 : {1'b0, best_split} + 3'd1;
      result_x <= context_x;
      result_y <= context_y;
      result_best <= pred_best;
    end
  end

  always @* begin
    for (r = 0; r < 4; r = r + 1) begin
      left_block = {r[1:0], 2'd3};
      above_block = {2'd3, r[1:0]};
      final_left[20*r +: 20] = (mode == 3'd0) ? winner_vector :
        quarter(partitions[15*partition_of(best_split, left_block) +: 13]);
      final_above[20*r +: 20] = (mode == 3'd0) ? winner_vector :
        quarter(partitions[15*partition_of(best_split, above_block) +: 13]);
    end
    final_split = (mode != 3'd0);
  end

  // ==========================================================================
  // Result beats
  // ==========================================================================

  me_result_format #(
    .RESULT_LEAD (RESULT_LEAD)
  ) u_format (
    .clk          (clk),
    .rst_n        (rst_n),
    .result_start (result_start),
    .mb_x         (result_x),
    .mb_y         (result_y),
    .mode         (mode),
    .mode16       (winner_mode),
    .split        (best_split),
    .cost16       (winner_cost),
    .mv16         (winner_vector),
    .cost_split   (cost_split),
    .sad16        (winner_sad),
    .best         (result_best),
    .partitions   (partitions),
    .res_valid    (res_valid),
    .res_data     (res_data)
  );

endmodule
