// ============================================================================
// me_frame_control.v  Macroblock acceptance, phase timers and status
// ============================================================================

module me_frame_control #(
  parameter INTERVAL    = 1024,
  parameter RESULT_LEAD = 2
) (
  input            clk,
  input            rst_n,
  input            frame_start,
  input      [7:0] width_mb,
  input      [7:0] height_mb,
  input      [7:0] lambda,
  input            edge_clamp,
  input            cur_beat,
  input            window_ready,
  input            ref_drop,
  output     [7:0] next_mb_x,
  output     [7:0] next_mb_y,
  output reg       cur_write,
  output reg       cur_buffer,
  output reg [4:0] cur_index,
  output reg       mb_start,
  output reg [7:0] mb_x,
  output reg [7:0] mb_y,
  output reg [2:0] mb_slot,
  output reg       mb_buffer,
  output reg [7:0] mb_lambda,
  output reg       mb_edge_clamp,
  output reg       coarse_start,
  output reg       result_start,
  output reg       busy,
  output reg       ref_dropped,
  output reg       cur_dropped,
  output reg       window_late
);

  // ==========================================================================
  // Schedule
  // ==========================================================================

  // Times count cycles from t = 0, the cycle in which the first current beat
  // is at the port. cur_beat shows it at t = 1, where it is accepted, and a
  // timer then holds t from t = 2 on. Outputs are registered and decoded
  // one count early.
  localparam [10:0] TIMER_FIRST   = 11'd2;
  localparam [10:0] LOAD_LAST     = 11'd64;
  localparam [10:0] COARSE_TIME   = 11'd64;
  localparam [10:0] RESULT_TIME   = 11'd1200 - RESULT_LEAD;
  localparam [10:0] RESULT_LAST   = 11'd1205;
  localparam [10:0] INTERVAL_TIME = INTERVAL + 1;

  // ==========================================================================
  // Phase timers
  // ==========================================================================

  // Two macroblocks can be in flight, because II is below the latency. The
  // newest timer also measures the interval and the load window.
  reg        newest_active;
  reg [10:0] newest_time;
  reg        newest_last;
  reg        older_active;
  reg [10:0] older_time;
  reg        older_last;

  wire newest_end = newest_active & (newest_time == RESULT_LAST);
  wire older_end  = older_active & (older_time == RESULT_LAST);

  // ==========================================================================
  // Next macroblock
  // ==========================================================================

  reg  [7:0] next_x;
  reg  [7:0] next_y;
  reg  [2:0] next_slot;
  reg  [5:0] load_count;
  reg        first_write;

  wire row_last  = (next_x == width_mb - 8'd1);
  wire frame_last = row_last & (next_y == height_mb - 8'd1);

  assign next_mb_x = next_x;
  assign next_mb_y = next_y;

  // ==========================================================================
  // Current beat acceptance
  // ==========================================================================

  wire loading       = newest_active & (newest_time <= LOAD_LAST);
  wire interval_met  = ~newest_active | (newest_time >= INTERVAL_TIME);
  wire blocks_left   = busy & (next_y != height_mb);
  wire accept_later  = cur_beat & loading & ~load_count[5];
  wire accept_first  = cur_beat & ~loading & interval_met & blocks_left;
  wire accept        = accept_first | accept_later;
  wire cur_drop      = cur_beat & ~accept;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_write   <= 1'b0;
      cur_buffer  <= 1'b0;
      cur_index   <= 5'd0;
      load_count  <= 6'd0;
      first_write <= 1'b0;
    end else begin
      cur_write   <= accept;
      first_write <= accept_first;
      if (accept_first) begin
        cur_buffer <= ~cur_buffer;
        cur_index  <= 5'd0;
        load_count <= 6'd1;
      end else if (accept_later) begin
        cur_index  <= load_count[4:0];
        load_count <= load_count + 6'd1;
      end
    end
  end

  // ==========================================================================
  // Timers
  // ==========================================================================

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      newest_active <= 1'b0;
      newest_time   <= 11'd0;
      newest_last   <= 1'b0;
      older_active  <= 1'b0;
      older_time    <= 11'd0;
      older_last    <= 1'b0;
    end else begin
      if (accept_first) begin
        older_active  <= newest_active & ~newest_end;
        older_time    <= newest_time + 11'd1;
        older_last    <= newest_last;
        newest_active <= 1'b1;
        newest_time   <= TIMER_FIRST;
        newest_last   <= frame_last;
      end else begin
        if (newest_active) begin
          newest_active <= ~newest_end;
          newest_time   <= newest_time + 11'd1;
        end
        if (older_active) begin
          older_active <= ~older_end;
          older_time   <= older_time + 11'd1;
        end
      end
    end
  end

  // Phase pulses
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coarse_start <= 1'b0;
      result_start <= 1'b0;
    end else begin
      coarse_start <= newest_active & (newest_time == COARSE_TIME - 11'd1);
      result_start <= (newest_active & (newest_time == RESULT_TIME - 11'd1)) | (older_active & (older_time == RESULT_TIME - 11'd1));
    end
  end

  // ==========================================================================
  // Macroblock start
  // ==========================================================================

  // Position and configuration are taken with the first write, at t = 2,
  // and mb_start follows at t = 3.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_x    <= 8'd0;
      next_y    <= 8'd0;
      next_slot <= 3'd3;
    end else if (frame_start) begin
      next_x    <= 8'd0;
      next_y    <= 8'd0;
      next_slot <= 3'd3;
    end else if (first_write) begin
      if (row_last) begin
        next_x    <= 8'd0;
        next_y    <= next_y + 8'd1;
        next_slot <= next_slot + 3'd7;
      end else begin
        next_x    <= next_x + 8'd1;
        next_slot <= next_slot + 3'd1;
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mb_start      <= 1'b0;
      mb_x          <= 8'd0;
      mb_y          <= 8'd0;
      mb_slot       <= 3'd0;
      mb_buffer     <= 1'b0;
      mb_lambda     <= 8'd0;
      mb_edge_clamp <= 1'b0;
    end else begin
      mb_start <= first_write;
      if (first_write) begin
        mb_x          <= next_x;
        mb_y          <= next_y;
        mb_slot       <= next_slot;
        mb_buffer     <= cur_buffer;
        mb_lambda     <= lambda;
        mb_edge_clamp <= edge_clamp;
      end
    end
  end

  // ==========================================================================
  // Status
  // ==========================================================================

  wire frame_done = (newest_end & newest_last) | (older_end & older_last);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy        <= 1'b0;
      ref_dropped <= 1'b0;
      cur_dropped <= 1'b0;
      window_late <= 1'b0;
    end else if (frame_start) begin
      busy        <= 1'b1;
      ref_dropped <= 1'b0;
      cur_dropped <= 1'b0;
      window_late <= 1'b0;
    end else begin
      if (frame_done)
        busy <= 1'b0;
      if (ref_drop)
        ref_dropped <= 1'b1;
      if (cur_drop)
        cur_dropped <= 1'b1;
      if (accept_first & ~window_ready)
        window_late <= 1'b1;
    end
  end

endmodule
