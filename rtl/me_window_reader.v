// ============================================================================
// me_window_reader.v  Window and current buffer read sequencer
// ============================================================================

module me_window_reader #(
  parameter SAD_CANDIDATES = 4
) (
  input             clk,
  input             rst_n,

  input             hit_valid,
  input             pred_valid,
  input      [2:0]  mb_slot,
  input             mb_buffer,
  output            phase_start,
  output reg        search_buffer,

  output            group_step,
  input      [6:0]  group_x0,
  input      [5:0]  group_y0,

  input             sub_request,
  // Window arithmetic wraps, so the top bits of each component go unused
  /* verilator lint_off UNUSEDSIGNAL */
  input      [19:0] sub_vector,
  /* verilator lint_on UNUSEDSIGNAL */
  output reg        sub_ready,

  output reg [7:0]  read_banks,
  output reg [5:0]  read_row,
  output reg [15:0] read_group,
  output            current_read,
  output     [4:0]  current_word,

  output     [33:0] read_tag
);

  localparam integer N              = SAD_CANDIDATES;
  localparam integer GROUPS_PER_ROW = (4 + N - 1) / N;
  localparam integer LAST_PAIR      = 4 * GROUPS_PER_ROW + 4;

  // ==========================================================================
  // Full-sample phase
  // ==========================================================================

  reg        hit_seen;
  reg        prepare;
  reg        pairs_active;
  reg  [4:0] pair_cycle;
  reg  [3:0] pair_index;
  reg  [2:0] search_slot;
  reg  [6:0] origin_a_x;
  reg  [5:0] origin_a_y;
  reg  [6:0] origin_b_x;
  reg  [5:0] origin_b_y;

  wire       last_pair   = pair_index == LAST_PAIR[3:0];
  wire       pair_end    = pairs_active && (pair_cycle == 5'd31);
  wire       pairs_done  = pair_end && last_pair;
  wire       load_a      = prepare || (pair_end && !last_pair);
  wire       load_b      = pairs_active && (pair_cycle == 5'd0);

  assign phase_start = (hit_seen || hit_valid) && pred_valid;
  assign group_step  = load_a || load_b;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_seen     <= 1'b0;
      prepare      <= 1'b0;
      pairs_active <= 1'b0;
      pair_cycle   <= 5'd0;
      pair_index   <= 4'd0;
    end else begin
      hit_seen <= (hit_seen || hit_valid) && !phase_start;

      prepare <= phase_start;

      if (prepare) begin
        pairs_active <= 1'b1;
        pair_cycle   <= 5'd0;
        pair_index   <= 4'd0;
      end else if (pairs_active) begin
        pair_cycle <= pair_cycle + 5'd1;
        if (pair_end)
          pair_index <= pair_index + 4'd1;
        if (pairs_done)
          pairs_active <= 1'b0;
      end
    end
  end

  // Group origins and the macroblock's slot and buffer
  always @(posedge clk) begin
    if (phase_start) begin
      search_slot   <= mb_slot;
      search_buffer <= mb_buffer;
    end
    if (load_a) begin
      origin_a_x <= group_x0;
      origin_a_y <= group_y0;
    end
    if (load_b) begin
      origin_b_x <= group_x0;
      origin_b_y <= group_y0;
    end
  end

  // ==========================================================================
  // Sub-sample phase
  // ==========================================================================

  reg        sub_active;
  reg  [5:0] sub_index;
  reg  [5:0] sub_row_base;
  reg  [6:0] sub_column_base;
  reg  [1:0] sub_frac_x;
  reg  [1:0] sub_frac_y;

  wire       sub_accept      = sub_request && sub_ready;
  wire       sub_end         = sub_index == 6'd41;
  wire       sub_active_next = sub_accept || (sub_active && !sub_end);
  wire [5:0] sub_index_next  = sub_accept ? 6'd0 : sub_index + 6'd1;
  wire       busy_next       = phase_start || prepare || (pairs_active && !pairs_done);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sub_active <= 1'b0;
      sub_index  <= 6'd0;
      sub_ready  <= 1'b0;
    end else begin
      sub_active <= sub_active_next;
      if (sub_active_next)
        sub_index <= sub_index_next;
      sub_ready <= !busy_next && (!sub_active_next || (sub_index_next == 6'd41));
    end
  end

  // Input rows start two above the block and outputs two left of it
  always @(posedge clk) begin
    if (sub_accept) begin
      sub_row_base    <= sub_vector[17:12] + 6'd22;
      sub_column_base <= {search_slot, 4'd0} + sub_vector[8:2] - 7'd2;
      sub_frac_x      <= sub_vector[1:0];
      sub_frac_y      <= sub_vector[11:10];
    end
  end

  // ==========================================================================
  // Read address
  // ==========================================================================

  wire [6:0] pair_x0       = pair_cycle[0] ? origin_b_x : origin_a_x;
  wire [5:0] pair_y0       = pair_cycle[0] ? origin_b_y : origin_a_y;
  wire [5:0] pair_row      = pair_y0 + {2'd0, pair_cycle[4:1]} + 6'd24;
  wire [6:0] pair_column   = {search_slot, 4'd0} + pair_x0;
  wire [5:0] sub_row       = sub_row_base + {1'b0, sub_index[5:1]};
  wire [6:0] sub_column    = sub_column_base + {3'd0, sub_index[0], 3'd0};

  wire       next_enable   = pairs_active || sub_active;
  wire [5:0] next_row      = pairs_active ? pair_row : sub_row;
  wire [6:0] next_column   = pairs_active ? pair_column : sub_column;

  // A read of 32 samples from word P takes word P + ((b - P) mod 8) from bank b
  integer bank;

  // Only the banks that hold the samples in use are read: N + 15 from the
  // read column in the full-sample phase, 13 for a sub-sample half row.
  // The others keep their last output, which the shifter does not select.
  localparam integer FULL_SPAN = N + 15;
  localparam integer HALF_SPAN = 13;

  wire [4:0]  span_last    = {3'd0, next_column[1:0]} + (pairs_active ? FULL_SPAN[4:0] : HALF_SPAN[4:0]) - 5'd1;
  wire [8:0]  span_banks   = (9'd2 << span_last[4:2]) - 9'd1;
  wire [15:0] placed_banks = {8'd0, span_banks[7:0]} << next_column[4:2];
  wire [7:0]  next_banks   = placed_banks[7:0] | placed_banks[15:8];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      read_banks <= 8'd0;
    else
      read_banks <= {8{next_enable}} & next_banks;
  end

  always @(posedge clk) begin
    if (next_enable) begin
      read_row <= next_row;
      for (bank = 0; bank < 8; bank = bank + 1)
        read_group[2*bank +: 2] <= next_column[6:5] + {1'b0, (bank < next_column[4:2])};
    end
  end

  // ==========================================================================
  // Current buffer read
  // ==========================================================================

  // Pairs read current word c+1 in pair cycle c, one row ahead of use
  wire       pair_current = prepare || (pairs_active && !pairs_done);
  wire       sub_current  = sub_active && (sub_index >= 6'd10);
  wire [4:0] pair_word    = prepare ? 5'd0 : pair_cycle + 5'd1;
  wire [4:0] sub_word     = sub_index[4:0] - 5'd10;

  assign current_read = pair_current || sub_current;
  assign current_word = pair_current ? pair_word : sub_word;

  // ==========================================================================
  // Tag pipeline
  // ==========================================================================

  wire [33:0] next_tag;

  assign next_tag[33]    = pairs_active;
  assign next_tag[32]    = sub_active && !pairs_active;
  assign next_tag[31:27] = pairs_active ? {1'b0, pair_cycle[4:1]} : sub_index[5:1];
  assign next_tag[26]    = pairs_active ? pair_cycle[0] : sub_index[0];
  assign next_tag[25]    = pairs_active && last_pair && pair_cycle[0];
  assign next_tag[24:18] = pair_x0;
  assign next_tag[17:12] = pair_y0;
  assign next_tag[11:10] = sub_frac_x;
  assign next_tag[9:8]   = sub_frac_y;
  assign next_tag[7:3]   = next_column[4:0];
  assign next_tag[2]     = pair_current && !pair_word[0];
  assign next_tag[1]     = pair_current && pair_word[0];
  assign next_tag[0]     = sub_current && !pair_current;

  reg  [33:0] tag_address;
  reg  [33:0] tag_macro;
  reg  [33:0] tag_capture;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_address <= 34'd0;
      tag_macro   <= 34'd0;
      tag_capture <= 34'd0;
    end else begin
      tag_address <= next_tag;
      tag_macro   <= tag_address;
      tag_capture <= tag_macro;
    end
  end

  assign read_tag = tag_capture;

endmodule
