// ============================================================================
// me_window_groups.v  Full-sample search regions and group origins
// ============================================================================

module me_window_groups #(
  parameter SAD_CANDIDATES = 4
) (
  input             clk,
  input             rst_n,
  input             hit_valid,
  input      [4:0]  hit1_x,
  input      [3:0]  hit1_y,
  input      [4:0]  hit2_x,
  input      [3:0]  hit2_y,
  input             start,
  input      [19:0] pred_nearest,
  input      [19:0] pred_near,
  input      [19:0] pred_best,
  input             step,
  output     [6:0]  group_x0,
  output     [5:0]  group_y0
);

  // ==========================================================================
  // Region sizes
  // ==========================================================================

  localparam integer N              = SAD_CANDIDATES;
  localparam integer GROUPS_PER_ROW = (4 + N - 1) / N;
  localparam integer HIT_WIDTH      = GROUPS_PER_ROW * N;
  localparam integer LEFT           = (N - 1) / 2;

  localparam integer HIT_X_HIGH     = 41 - HIT_WIDTH;
  localparam integer HIT_Y_HIGH     = 21 - 4;
  localparam integer PRED_X_HIGH    = 41 - N;
  localparam integer PRED_Y_HIGH    = 21 - 3;
  localparam integer ZERO_X         = -LEFT;

  localparam integer X_ROUND_WIDE   = 2 - 4 * LEFT;
  localparam signed [10:0] X_ROUND  = X_ROUND_WIDE[10:0];

  // ==========================================================================
  // Shift inward
  // ==========================================================================

  function [6:0] place_x;
    input signed [10:0] x0;
    input signed [10:0] high;
    begin
      if (x0 < -11'sd40)
        place_x = -7'sd40;
      else if (x0 > high)
        place_x = high[6:0];
      else
        place_x = x0[6:0];
    end
  endfunction

  function [5:0] place_y;
    input signed [10:0] y0;
    input signed [10:0] high;
    begin
      if (y0 < -11'sd20)
        place_y = -6'sd20;
      else if (y0 > high)
        place_y = high[5:0];
      else
        place_y = y0[5:0];
    end
  endfunction

  // ==========================================================================
  // Region origins
  // ==========================================================================

  wire signed [10:0] hit1_x0 = {{4{hit1_x[4]}}, hit1_x, 2'b00} - 11'sd2;
  wire signed [10:0] hit1_y0 = {{5{hit1_y[3]}}, hit1_y, 2'b00} - 11'sd2;
  wire signed [10:0] hit2_x0 = {{4{hit2_x[4]}}, hit2_x, 2'b00} - 11'sd2;
  wire signed [10:0] hit2_y0 = {{5{hit2_y[3]}}, hit2_y, 2'b00} - 11'sd2;

  // A predictor rounds to (q + 2) >> 2, and the offsets fold into that sum
  wire signed [10:0] nearest_x = {pred_nearest[9], pred_nearest[9:0]} + X_ROUND;
  wire signed [10:0] nearest_y = {pred_nearest[19], pred_nearest[19:10]} - 11'sd2;
  wire signed [10:0] near_x    = {pred_near[9], pred_near[9:0]} + X_ROUND;
  wire signed [10:0] near_y    = {pred_near[19], pred_near[19:10]} - 11'sd2;
  wire signed [10:0] best_x    = {pred_best[9], pred_best[9:0]} + X_ROUND;
  wire signed [10:0] best_y    = {pred_best[19], pred_best[19:10]} - 11'sd2;

  wire signed [10:0] nearest_x0 = nearest_x >>> 2;
  wire signed [10:0] nearest_y0 = nearest_y >>> 2;
  wire signed [10:0] near_x0    = near_x >>> 2;
  wire signed [10:0] near_y0    = near_y >>> 2;
  wire signed [10:0] best_x0    = best_x >>> 2;
  wire signed [10:0] best_y0    = best_y >>> 2;

  reg  [6:0] region_x [0:4];
  reg  [5:0] region_y [0:4];

  always @(posedge clk) begin
    if (hit_valid) begin
      region_x[0] <= place_x(hit1_x0, HIT_X_HIGH[10:0]);
      region_y[0] <= place_y(hit1_y0, HIT_Y_HIGH[10:0]);
      region_x[1] <= place_x(hit2_x0, HIT_X_HIGH[10:0]);
      region_y[1] <= place_y(hit2_y0, HIT_Y_HIGH[10:0]);
    end
    if (start) begin
      region_x[2] <= place_x(nearest_x0, PRED_X_HIGH[10:0]);
      region_y[2] <= place_y(nearest_y0, PRED_Y_HIGH[10:0]);
      region_x[3] <= place_x(near_x0, PRED_X_HIGH[10:0]);
      region_y[3] <= place_y(near_y0, PRED_Y_HIGH[10:0]);
      region_x[4] <= place_x(best_x0, PRED_X_HIGH[10:0]);
      region_y[4] <= place_y(best_y0, PRED_Y_HIGH[10:0]);
    end
  end

  // ==========================================================================
  // Group walk
  // ==========================================================================

  reg  [2:0] region;
  reg  [1:0] row;
  reg        column;

  wire       hit_region  = (region == 3'd0) || (region == 3'd1);
  wire       last_column = !hit_region || (GROUPS_PER_ROW == 1) || column;
  wire [1:0] last_row    = hit_region ? 2'd3 : (region == 3'd5) ? 2'd0 : 2'd2;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      region <= 3'd0;
      row    <= 2'd0;
      column <= 1'b0;
    end else if (start) begin
      region <= 3'd0;
      row    <= 2'd0;
      column <= 1'b0;
    end else if (step) begin
      if (!last_column) begin
        column <= 1'b1;
      end else begin
        column <= 1'b0;
        if (row != last_row) begin
          row <= row + 2'd1;
        end else begin
          row    <= 2'd0;
          region <= region + 3'd1;
        end
      end
    end
  end

  reg  [6:0] region_x_now;
  reg  [5:0] region_y_now;

  // The zero region needs no register
  always @(*) begin
    case (region)
      3'd0:    region_x_now = region_x[0];
      3'd1:    region_x_now = region_x[1];
      3'd2:    region_x_now = region_x[2];
      3'd3:    region_x_now = region_x[3];
      3'd4:    region_x_now = region_x[4];
      default: region_x_now = ZERO_X[6:0];
    endcase
    case (region)
      3'd0:    region_y_now = region_y[0];
      3'd1:    region_y_now = region_y[1];
      3'd2:    region_y_now = region_y[2];
      3'd3:    region_y_now = region_y[3];
      3'd4:    region_y_now = region_y[4];
      default: region_y_now = 6'd0;
    endcase
  end

  assign group_x0 = region_x_now + (column ? N[6:0] : 7'd0);
  assign group_y0 = region_y_now + {4'd0, row};

endmodule
