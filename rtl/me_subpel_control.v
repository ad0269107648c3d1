// ============================================================================
// me_subpel_control.v  16x16 winner and sub-sample refinement
// ============================================================================

module me_subpel_control #(
  parameter LANES = 1
) (
  input                     clk,
  input                     rst_n,
  input                     clear,
  input                     start,

  // 16x16 candidates from the lanes
  input      [LANES-1:0]    whole_valid,
  input      [LANES-1:0]    whole_sub,
  input      [20*LANES-1:0] whole_vector,
  input      [16*LANES-1:0] whole_sad,
  input      [17*LANES-1:0] whole_cost,
  input      [2*LANES-1:0]  whole_mode,

  // Sub-sample reads and SADs
  input                     sub_ready,
  input                     sub_valid,
  input      [15:0]         sub_sad,
  output reg                sub_request,
  output reg [19:0]         sub_vector,
  output reg                search_done,

  // Returned candidate into lane 0
  output                    inject_valid,
  output     [19:0]         inject_vector,
  output     [47:0]         inject_sad,

  // Winner
  output reg [19:0]         winner_vector,
  output reg [15:0]         winner_sad,
  output reg [16:0]         winner_cost,
  output reg [1:0]          winner_mode,
  output reg                refine_done
);

  localparam IDLE      = 3'd0;
  localparam AXIAL     = 3'd1;
  localparam WAIT      = 3'd2;
  localparam DIAGONAL  = 3'd3;
  localparam WAIT_LAST = 3'd4;
  localparam NEXT      = 3'd5;

  reg [2:0]  state;
  reg        half;
  reg [19:0] centre;
  reg [1:0]  request_index;
  reg [2:0]  return_index;
  reg [2:0]  result_index;
  reg        reads_pending;
  reg [19:0] diagonal;
  reg        winner_valid;

  // --------------------------------------------------------------------------
  // Candidate vectors of a step
  // --------------------------------------------------------------------------

  function [19:0] axial;
    input [19:0] base;
    input [1:0]  index;
    input        half_step;
    reg   [9:0]  step;
    begin
      step = half_step ? 10'd2 : 10'd1;
      case (index)
        2'd0:    axial = {base[19:10], base[9:0] - step};
        2'd1:    axial = {base[19:10], base[9:0] + step};
        2'd2:    axial = {base[19:10] - step, base[9:0]};
        default: axial = {base[19:10] + step, base[9:0]};
      endcase
    end
  endfunction

  function in_range;
    input [19:0] vector;
    reg signed [9:0] x;
    reg signed [9:0] y;
    begin
      x = vector[9:0];
      y = vector[19:10];
      in_range = (x >= -10'sd160) && (x <= 10'sd160) && (y >= -10'sd80) && (y <= 10'sd80);
    end
  endfunction

  assign inject_valid = sub_valid;
  assign inject_vector = (return_index == 3'd4) ? diagonal : axial(centre, return_index[1:0], half);
  assign inject_sad = {32'd0, sub_sad};

  // --------------------------------------------------------------------------
  // Sub-sample results from lane 0
  // --------------------------------------------------------------------------

  wire        result_valid = whole_valid[0] & whole_sub[0];
  wire [19:0] result_vector = whole_vector[19:0];
  wire [16:0] result_cost = whole_cost[16:0];
  wire        result_in = in_range(result_vector);

  reg  [19:0] first_vector;
  reg  [16:0] first_cost;
  reg         first_in;
  reg  [9:0]  better_x;

  wire [19:0] pair_better = !first_in ? result_vector :
                            !result_in ? first_vector :
                            (result_cost < first_cost) ? result_vector : first_vector;

  // --------------------------------------------------------------------------
  // Winner: full-sample lanes in candidate order, then sub-sample steps
  // --------------------------------------------------------------------------

  reg        next_valid;
  reg [19:0] next_vector;
  reg [15:0] next_sad;
  reg [16:0] next_cost;
  reg [1:0]  next_mode;
  integer    lane;

  always @* begin
    next_valid = winner_valid;
    next_vector = winner_vector;
    next_sad = winner_sad;
    next_cost = winner_cost;
    next_mode = winner_mode;
    for (lane = 0; lane < LANES; lane = lane + 1) begin
      if (whole_valid[lane] && !whole_sub[lane] &&
          (!next_valid || whole_cost[17*lane +: 17] < next_cost)) begin
        next_valid = 1'b1;
        next_vector = whole_vector[20*lane +: 20];
        next_sad = whole_sad[16*lane +: 16];
        next_cost = whole_cost[17*lane +: 17];
        next_mode = whole_mode[2*lane +: 2];
      end
    end
    if (result_valid && result_in && result_cost < next_cost) begin
      next_vector = result_vector;
      next_sad = whole_sad[15:0];
      next_cost = result_cost;
      next_mode = whole_mode[1:0];
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      winner_valid <= 1'b0;
    else if (clear)
      winner_valid <= 1'b0;
    else
      winner_valid <= next_valid;
  end

  always @(posedge clk) begin
    winner_vector <= next_vector;
    winner_sad <= next_sad;
    winner_cost <= next_cost;
    winner_mode <= next_mode;
  end

  // --------------------------------------------------------------------------
  // Step sequence
  // --------------------------------------------------------------------------

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      half <= 1'b1;
      centre <= 20'd0;
      request_index <= 2'd0;
      return_index <= 3'd0;
      result_index <= 3'd0;
      diagonal <= 20'd0;
      first_vector <= 20'd0;
      first_cost <= 17'd0;
      first_in <= 1'b0;
      better_x <= 10'd0;
      sub_request <= 1'b0;
      sub_vector <= 20'd0;
      search_done <= 1'b0;
      reads_pending <= 1'b0;
      refine_done <= 1'b0;
    end else begin
      search_done <= reads_pending & sub_ready & ~sub_request;
      if (reads_pending & sub_ready & ~sub_request)
        reads_pending <= 1'b0;
      refine_done <= 1'b0;

      if (sub_valid) begin
        return_index <= (return_index == 3'd4) ? 3'd0 : return_index + 3'd1;
      end

      if (result_valid) begin
        result_index <= (result_index == 3'd4) ? 3'd0 : result_index + 3'd1;
        if (!result_index[0]) begin
          first_vector <= result_vector;
          first_cost <= result_cost;
          first_in <= result_in;
        end
        if (result_index == 3'd1)
          better_x <= pair_better[9:0];
      end

      case (state)
        IDLE: begin
          if (start) begin
            state <= AXIAL;
            half <= 1'b1;
            centre <= winner_vector;
            request_index <= 2'd0;
            return_index <= 3'd0;
            result_index <= 3'd0;
                  sub_request <= 1'b1;
            sub_vector <= axial(winner_vector, 2'd0, 1'b1);
          end
        end

        AXIAL: begin
          if (sub_ready) begin
            if (request_index == 2'd3) begin
              sub_request <= 1'b0;
              state <= WAIT;
            end else begin
              sub_vector <= axial(centre, request_index + 2'd1, half);
            end
            request_index <= request_index + 2'd1;
          end
        end

        WAIT: begin
          if (result_valid && result_index == 3'd3) begin
            diagonal <= {pair_better[19:10], better_x};
            sub_vector <= {pair_better[19:10], better_x};
            sub_request <= 1'b1;
            state <= DIAGONAL;
          end
        end

        // The window is released once the last candidate's reads are issued,
        // which the reader shows by raising sub_ready again. Waiting for its
        // SAD would hold the oldest slot past the next strip's earliest start
        // at N = 3.
        DIAGONAL: begin
          if (sub_ready) begin
            sub_request <= 1'b0;
            reads_pending <= ~half;
            state <= WAIT_LAST;
          end
        end

        WAIT_LAST: begin
          if (result_valid)
            state <= NEXT;
        end

        default: begin
          if (half) begin
            half <= 1'b0;
            centre <= winner_vector;
            request_index <= 2'd0;
            sub_request <= 1'b1;
            sub_vector <= axial(winner_vector, 2'd0, 1'b0);
            state <= AXIAL;
          end else begin
            refine_done <= 1'b1;
            state <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
