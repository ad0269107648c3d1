// ============================================================================
// me_coarse_search.v  Exhaustive search of the coarse window
// ============================================================================

module me_coarse_search (
  input              clk,
  input              rst_n,
  input              scan_mode,
  input              mb_start,
  input      [2:0]   mb_slot,
  input              coarse_start,
  input      [127:0] cur_coarse,
  output             rd_en,
  output     [7:0]   rd_addr,
  input      [15:0]  rd_data,
  output reg         hit_valid,
  output     [4:0]   hit1_x,
  output     [3:0]   hit1_y,
  output     [4:0]   hit2_x,
  output     [3:0]   hit2_y
);

  function [7:0] abs_diff;
    input [7:0] first;
    input [7:0] second;
    begin
      if (first > second)
        abs_diff = first - second;
      else
        abs_diff = second - first;
    end
  endfunction

  // ==========================================================================
  // Coarse memory reads
  // ==========================================================================

  // Rows 1 to 4 are read after mb_start, rows 5 to 14 from coarse_start on,
  // 12 words a row from the pair that holds column u0-10.
  reg        read_active;
  reg [3:0]  read_row;
  reg [3:0]  read_pair;
  reg [3:0]  read_word;
  reg [3:0]  read_last_row;
  reg [3:0]  first_pair;

  wire [3:0] slot_pair = {mb_slot, 1'b0} - 4'd5;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active   <= 1'b0;
      read_row      <= 4'd0;
      read_pair     <= 4'd0;
      read_word     <= 4'd0;
      read_last_row <= 4'd0;
      first_pair    <= 4'd0;
    end else if (mb_start) begin
      read_active   <= 1'b1;
      read_row      <= 4'd1;
      read_pair     <= slot_pair;
      read_word     <= 4'd0;
      read_last_row <= 4'd4;
      first_pair    <= slot_pair;
    end else if (coarse_start) begin
      read_active   <= 1'b1;
      read_row      <= 4'd5;
      read_pair     <= first_pair;
      read_word     <= 4'd0;
      read_last_row <= 4'd14;
    end else if (read_active) begin
      if (read_word == 4'd11) begin
        read_word <= 4'd0;
        read_pair <= first_pair;
        if (read_row == read_last_row)
          read_active <= 1'b0;
        else
          read_row <= read_row + 4'd1;
      end else begin
        read_word <= read_word + 4'd1;
        read_pair <= read_pair + 4'd1;
      end
    end
  end

  assign rd_en   = read_active;
  assign rd_addr = {read_row, read_pair};

  // Read data tracking
  reg       fill_valid_early;
  reg [1:0] fill_buffer_early;
  reg       fill_valid;
  reg [1:0] fill_buffer;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_valid_early <= 1'b0;
      fill_valid       <= 1'b0;
    end else begin
      fill_valid_early <= read_active;
      fill_valid       <= fill_valid_early;
    end
  end

  always @(posedge clk) begin
    fill_buffer_early <= read_row[1:0];
    fill_buffer       <= fill_buffer_early;
  end

  // ==========================================================================
  // Search schedule
  // ==========================================================================

  // One slot of 12 cycles per row of displacements b, two displacements a
  // per cycle in steps 0 to 10. The slots start three cycles after
  // coarse_start, when the first word of row 5 returns.
  reg       start_early;
  reg       start_late;
  reg       search_active;
  reg [3:0] search_slot;
  reg [3:0] search_step;

  wire      slot_end = search_step == 4'd11;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_early   <= 1'b0;
      start_late    <= 1'b0;
      search_active <= 1'b0;
      search_slot   <= 4'd0;
      search_step   <= 4'd0;
    end else begin
      start_early <= coarse_start;
      start_late  <= start_early;
      if (start_late) begin
        search_active <= 1'b1;
        search_slot   <= 4'd0;
        search_step   <= 4'd0;
      end else if (search_active) begin
        if (slot_end) begin
          search_step <= 4'd0;
          search_slot <= search_slot + 4'd1;
          if (search_slot == 4'd10)
            search_active <= 1'b0;
        end else begin
          search_step <= search_step + 4'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Line buffer
  // ==========================================================================

  // Buffer k holds the coarse rows v with v mod 4 = k, 12 words each, word 0
  // in bits 15:0. During the search every buffer rotates by one word a cycle,
  // so words 0 to 2 always hold the five columns of the current pair of
  // displacements. The row that the slot uses for the last time is replaced
  // word by word as it rotates, by the row four below it.
  wire [4*192-1:0] line;

  genvar k;
  generate
    for (k = 0; k < 4; k = k + 1) begin : g_line
      wire         fill  = fill_valid & (fill_buffer == k);
      reg  [191:0] buffer;
      wire [15:0]  entry = fill ? rd_data : buffer[15:0];
      wire         line_clk;

      clock_gate u_line_gate (
        .clk         (clk),
        .enable      (search_active | fill),
        .test_enable (scan_mode),
        .gated_clk   (line_clk)
      );

      always @(posedge line_clk)
        buffer <= {entry, buffer[191:16]};

      assign line[192*k +: 192] = buffer;
    end
  endgenerate

  // Current block, rows rotated so that row k of current matches buffer k.
  // Row j of the block starts in buffer (j+1) mod 4, because the first slot
  // compares rows 1 to 4.
  reg [127:0] current;
  wire        current_clk;

  clock_gate u_current_gate (
    .clk         (clk),
    .enable      (coarse_start | (search_active & slot_end)),
    .test_enable (scan_mode),
    .gated_clk   (current_clk)
  );

  always @(posedge current_clk) begin
    if (coarse_start)
      current <= {cur_coarse[95:0], cur_coarse[127:96]};
    else
      current <= {current[95:0], current[127:96]};
  end

  // ==========================================================================
  // Coarse SADs
  // ==========================================================================

  reg        sum_valid_even;
  reg        sum_valid_odd;
  reg        sum_last;
  reg [4:0]  sum_a;
  reg [3:0]  sum_b;
  reg [79:0] row_sums;

  wire       compute_even = search_active & (search_step <= 4'd10);
  wire       compute_odd  = search_active & (search_step <= 4'd9);
  wire       compute_last = search_active & (search_slot == 4'd10) & (search_step == 4'd10);

  // Row sums per buffer, even displacement in bits 20k+9:20k, odd above it
  generate
    for (k = 0; k < 4; k = k + 1) begin : g_row
      wire [7:0] q0 = current[32*k    +: 8];
      wire [7:0] q1 = current[32*k+8  +: 8];
      wire [7:0] q2 = current[32*k+16 +: 8];
      wire [7:0] q3 = current[32*k+24 +: 8];
      wire [7:0] c0 = line[192*k    +: 8];
      wire [7:0] c1 = line[192*k+8  +: 8];
      wire [7:0] c2 = line[192*k+16 +: 8];
      wire [7:0] c3 = line[192*k+24 +: 8];
      wire [7:0] c4 = line[192*k+32 +: 8];

      always @(posedge clk) begin
        row_sums[20*k +: 10] <= {2'b00, abs_diff(q0, c0)} + {2'b00, abs_diff(q1, c1)}
                              + {2'b00, abs_diff(q2, c2)} + {2'b00, abs_diff(q3, c3)};
        row_sums[20*k+10 +: 10] <= {2'b00, abs_diff(q0, c1)} + {2'b00, abs_diff(q1, c2)}
                                 + {2'b00, abs_diff(q2, c3)} + {2'b00, abs_diff(q3, c4)};
      end
    end
  endgenerate

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid_even <= 1'b0;
      sum_valid_odd  <= 1'b0;
      sum_last       <= 1'b0;
    end else begin
      sum_valid_even <= compute_even;
      sum_valid_odd  <= compute_odd;
      sum_last       <= compute_last;
    end
  end

  always @(posedge clk) begin
    sum_a <= {search_step, 1'b0} - 5'd10;
    sum_b <= search_slot - 4'd5;
  end

  // Position totals
  reg        sad_valid_even;
  reg        sad_valid_odd;
  reg        sad_last;
  reg [4:0]  sad_a;
  reg [3:0]  sad_b;
  reg [11:0] sad_even;
  reg [11:0] sad_odd;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sad_valid_even <= 1'b0;
      sad_valid_odd  <= 1'b0;
      sad_last       <= 1'b0;
    end else begin
      sad_valid_even <= sum_valid_even;
      sad_valid_odd  <= sum_valid_odd;
      sad_last       <= sum_last;
    end
  end

  always @(posedge clk) begin
    sad_a    <= sum_a;
    sad_b    <= sum_b;
    sad_even <= {2'b00, row_sums[9:0]} + {2'b00, row_sums[29:20]}
              + {2'b00, row_sums[49:40]} + {2'b00, row_sums[69:60]};
    sad_odd  <= {2'b00, row_sums[19:10]} + {2'b00, row_sums[39:30]}
              + {2'b00, row_sums[59:50]} + {2'b00, row_sums[79:70]};
  end

  // ==========================================================================
  // Two best positions
  // ==========================================================================

  // An empty entry holds SAD 4095, above the largest coarse SAD of 4080, so
  // that any position beats it.
  reg [11:0] best_sad;
  reg [4:0]  best_a;
  reg [3:0]  best_b;
  reg [11:0] second_sad;
  reg [4:0]  second_a;
  reg [3:0]  second_b;

  wire [4:0] odd_a = {sad_a[4:1], 1'b1};

  // The even position is taken first. All compares are made on the old
  // entries in parallel and then select the outcome of both positions.
  wire even_best   = sad_valid_even & (sad_even < best_sad);
  wire even_second = sad_valid_even & (sad_even < second_sad);
  wire odd_even    = sad_odd < sad_even;
  wire odd_best    = sad_odd < best_sad;
  wire odd_second  = sad_odd < second_sad;

  wire odd_beats_best   = sad_valid_odd & (even_best ? odd_even : odd_best);
  wire odd_beats_second = sad_valid_odd & (even_best ? odd_best : (even_second ? odd_even : odd_second));

  // Entries after the even position
  wire [11:0] mid_best_sad   = even_best ? sad_even : best_sad;
  wire [4:0]  mid_best_a     = even_best ? sad_a    : best_a;
  wire [3:0]  mid_best_b     = even_best ? sad_b    : best_b;
  wire [11:0] mid_second_sad = even_best ? best_sad : (even_second ? sad_even : second_sad);
  wire [4:0]  mid_second_a   = even_best ? best_a   : (even_second ? sad_a    : second_a);
  wire [3:0]  mid_second_b   = even_best ? best_b   : (even_second ? sad_b    : second_b);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_sad   <= 12'hfff;
      best_a     <= 5'd0;
      best_b     <= 4'd0;
      second_sad <= 12'hfff;
      second_a   <= 5'd0;
      second_b   <= 4'd0;
      hit_valid  <= 1'b0;
    end else begin
      hit_valid <= sad_last;
      if (coarse_start) begin
        best_sad   <= 12'hfff;
        second_sad <= 12'hfff;
      end else if (odd_beats_best) begin
        best_sad   <= sad_odd;
        best_a     <= odd_a;
        best_b     <= sad_b;
        second_sad <= mid_best_sad;
        second_a   <= mid_best_a;
        second_b   <= mid_best_b;
      end else if (odd_beats_second) begin
        best_sad   <= mid_best_sad;
        best_a     <= mid_best_a;
        best_b     <= mid_best_b;
        second_sad <= sad_odd;
        second_a   <= odd_a;
        second_b   <= sad_b;
      end else begin
        best_sad   <= mid_best_sad;
        best_a     <= mid_best_a;
        best_b     <= mid_best_b;
        second_sad <= mid_second_sad;
        second_a   <= mid_second_a;
        second_b   <= mid_second_b;
      end
    end
  end

  assign hit1_x = best_a;
  assign hit1_y = best_b;
  assign hit2_x = second_a;
  assign hit2_y = second_b;

endmodule
