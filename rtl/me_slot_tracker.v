// ============================================================================
// me_slot_tracker.v  Reference strip counting and slot release
// ============================================================================

module me_slot_tracker (
  input            clk,
  input            rst_n,
  input            frame_start,
  input            frame_active,
  input      [7:0] width_mb,
  input      [7:0] height_mb,
  input            ref_beat,
  input            search_done,
  input      [7:0] next_mb_x,
  input      [7:0] next_mb_y,
  output reg       ref_write,
  output reg [2:0] ref_slot,
  output reg [5:0] ref_row,
  output reg       ref_half,
  output           ref_drop,
  output           window_ready
);

  // ==========================================================================
  // Strip position
  // ==========================================================================

  reg [6:0] beat;
  reg [7:0] strip_column;
  reg [7:0] strip_row;
  reg [2:0] strip_slot;
  reg       slots_wrapped;

  // ==========================================================================
  // Oldest strip in the slot being written
  // ==========================================================================

  // old_reader is the index of the last macroblock that reads strip g-8,
  // where g is the strip being received. It steps with every strip except
  // the six at the end of a row, which are read by the row's last macroblock.
  reg [7:0]  old_column;
  reg [14:0] old_reader;
  reg [14:0] finished;

  wire [7:0] row_end       = width_mb + 8'd5;
  wire [7:0] old_column_up = (old_column == row_end) ? 8'd0 : old_column + 8'd1;
  wire       old_reader_up = (old_column_up < width_mb);

  // ==========================================================================
  // Acceptance
  // ==========================================================================

  // A dropped beat takes no place in the strip, which lets a strip sent too
  // early be sent again.
  wire in_frame  = frame_active & (strip_row != height_mb);
  wire slot_free = ~slots_wrapped | (finished > old_reader);
  wire accept    = ref_beat & in_frame & slot_free;
  wire strip_end = accept & (beat == 7'd127);

  assign ref_drop = ref_beat & ~accept;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat          <= 7'd0;
      strip_column  <= 8'd0;
      strip_row     <= 8'd0;
      strip_slot    <= 3'd0;
      slots_wrapped <= 1'b0;
      old_column    <= 8'd0;
      old_reader    <= 15'd0;
    end else if (frame_start) begin
      beat          <= 7'd0;
      strip_column  <= 8'd0;
      strip_row     <= 8'd0;
      strip_slot    <= 3'd0;
      slots_wrapped <= 1'b0;
      old_column    <= 8'd0;
      old_reader    <= 15'd0;
    end else if (accept) begin
      beat <= beat + 7'd1;
      if (strip_end) begin
        strip_slot <= strip_slot + 3'd1;
        if (strip_slot == 3'd7)
          slots_wrapped <= 1'b1;
        if (strip_column == row_end) begin
          strip_column <= 8'd0;
          strip_row    <= strip_row + 8'd1;
        end else begin
          strip_column <= strip_column + 8'd1;
        end
        if (slots_wrapped) begin
          old_column <= old_column_up;
          old_reader <= old_reader + {14'd0, old_reader_up};
        end
      end
    end
  end

  // Finished searches
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      finished <= 15'd0;
    else if (frame_start)
      finished <= 15'd0;
    else if (search_done)
      finished <= finished + 15'd1;
  end

  // ==========================================================================
  // Write outputs
  // ==========================================================================

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_write <= 1'b0;
      ref_slot  <= 3'd0;
      ref_row   <= 6'd0;
      ref_half  <= 1'b0;
    end else begin
      ref_write <= accept;
      ref_slot  <= strip_slot;
      ref_row   <= beat[6:1];
      ref_half  <= beat[0];
    end
  end

  // ==========================================================================
  // Window of the next macroblock
  // ==========================================================================

  // Complete once strip mx+6 of its row, counted from 0, has all its beats
  wire [7:0] last_strip = next_mb_x + 8'd7;

  assign window_ready = (strip_row > next_mb_y) | ((strip_row == next_mb_y) & (strip_column >= last_strip));

endmodule
