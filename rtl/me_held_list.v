// ============================================================================
// me_held_list.v  Held candidates of partitions sharing one insertion
// ============================================================================

module me_held_list #(
  parameter DEPTH = 3,
  parameter SAD_WIDTH = 12,
  parameter LANES = 1,
  parameter ROWS = 1
) (
  input                              clk,
  input                              rst_n,
  input                              scan_mode,
  input                              clear,
  input      [1:0]                   row,
  input      [LANES-1:0]             offer,
  input      [13*LANES-1:0]          offer_vector,
  input      [SAD_WIDTH*LANES-1:0]   offer_sad,
  input      [(SAD_WIDTH+1)*LANES-1:0] offer_key,
  input      [5*LANES-1:0]           offer_fraction,
  input      [LANES-1:0]             offer_zero,
  output     [DEPTH-1:0]             held_valid,
  output     [13*DEPTH-1:0]          held_vector,
  output     [SAD_WIDTH*DEPTH-1:0]   held_sad,
  output     [SAD_WIDTH:0]           first_key,
  output     [4:0]                   first_fraction,
  output reg [SAD_WIDTH-1:0]         zero_sad
);

  localparam KEY_WIDTH = SAD_WIDTH + 1;
  localparam DATA_WIDTH = 13 + SAD_WIDTH + KEY_WIDTH;

  // Entry data layout: {vector, sad, key}
  wire [ROWS*DEPTH-1:0]            row_valid;
  wire [ROWS*DATA_WIDTH*DEPTH-1:0] row_data;
  wire [5*ROWS-1:0]                row_fraction;
  wire [SAD_WIDTH*ROWS-1:0]        row_zero;

  // --------------------------------------------------------------------------
  // Selected partition
  // --------------------------------------------------------------------------

  reg  [DEPTH-1:0]            valid;
  reg  [DATA_WIDTH*DEPTH-1:0] data;
  reg  [4:0]                  fraction;
  integer                     r;

  always @* begin
    valid = row_valid[DEPTH-1:0];
    data = row_data[DATA_WIDTH*DEPTH-1:0];
    fraction = row_fraction[4:0];
    zero_sad = row_zero[SAD_WIDTH-1:0];
    for (r = 1; r < ROWS; r = r + 1) begin
      if (row == r[1:0]) begin
        valid = row_valid[DEPTH*r +: DEPTH];
        data = row_data[DATA_WIDTH*DEPTH*r +: DATA_WIDTH*DEPTH];
        fraction = row_fraction[5*r +: 5];
        zero_sad = row_zero[SAD_WIDTH*r +: SAD_WIDTH];
      end
    end
  end

  genvar g;
  generate
    for (g = 0; g < DEPTH; g = g + 1) begin : g_output
      assign held_valid[g] = valid[g];
      assign held_vector[13*g +: 13] = data[DATA_WIDTH*g + DATA_WIDTH - 13 +: 13];
      assign held_sad[SAD_WIDTH*g +: SAD_WIDTH] = data[DATA_WIDTH*g + KEY_WIDTH +: SAD_WIDTH];
    end
  endgenerate

  assign first_key = data[KEY_WIDTH-1:0];
  assign first_fraction = fraction;

  // --------------------------------------------------------------------------
  // Insertion
  // --------------------------------------------------------------------------

  // An entry is written only where it loads, so its input needs no path that
  // keeps the old value.
  wire [DEPTH-1:0]            load;
  wire [DEPTH-1:0]            next_valid;
  wire [DATA_WIDTH*DEPTH-1:0] next_data;
  wire [4:0]                  next_fraction;
  integer                     lane;
  integer                     j;

  generate
    if (LANES == 1) begin : g_single
      wire [DATA_WIDTH-1:0] candidate = {offer_vector[12:0], offer_sad[SAD_WIDTH-1:0],
                                         offer_key[KEY_WIDTH-1:0]};
      reg                   repeat_found;
      reg  [2:0]            place;
      reg  [DEPTH-1:0]      hit;

      always @* begin
        repeat_found = 1'b0;
        place = DEPTH;
        for (j = DEPTH - 1; j >= 0; j = j - 1) begin
          if (valid[j] && data[DATA_WIDTH*j + DATA_WIDTH - 13 +: 13] == candidate[DATA_WIDTH-1 -: 13])
            repeat_found = 1'b1;
          if (!valid[j] || data[DATA_WIDTH*j +: KEY_WIDTH] > candidate[KEY_WIDTH-1:0])
            place = j[2:0];
        end
        for (j = 0; j < DEPTH; j = j + 1)
          hit[j] = offer[0] && !repeat_found && (place <= j[2:0]);
      end

      assign load = hit;
      assign next_valid[0] = 1'b1;
      assign next_data[DATA_WIDTH-1:0] = candidate;

      for (g = 1; g < DEPTH; g = g + 1) begin : g_shift
        wire insert_here = (place == g);
        assign next_valid[g] = insert_here | valid[g-1];
        assign next_data[DATA_WIDTH*g +: DATA_WIDTH] = insert_here ? candidate :
                                                       data[DATA_WIDTH*(g-1) +: DATA_WIDTH];
      end

      assign next_fraction = offer_fraction;
    end else begin : g_multi
      reg  [DEPTH-1:0]            lanes_valid;
      reg  [DATA_WIDTH*DEPTH-1:0] lanes_data;
      reg  [4:0]                  lanes_fraction;
      reg  [DEPTH-1:0]            lanes_load;
      reg                         repeat_found;
      reg  [2:0]                  place;
      reg  [DATA_WIDTH-1:0]       candidate;
      reg  [12:0]                 held_vector_j;
      reg  [KEY_WIDTH-1:0]        held_key_j;

      // Lanes in candidate order
      always @* begin
        lanes_valid = valid;
        lanes_data = data;
        lanes_fraction = fraction;
        lanes_load = {DEPTH{1'b0}};

        for (lane = 0; lane < LANES; lane = lane + 1) begin
          candidate = {offer_vector[13*lane +: 13], offer_sad[SAD_WIDTH*lane +: SAD_WIDTH],
                       offer_key[KEY_WIDTH*lane +: KEY_WIDTH]};
          repeat_found = 1'b0;
          place = DEPTH;
          for (j = DEPTH - 1; j >= 0; j = j - 1) begin
            held_vector_j = lanes_data[DATA_WIDTH*j + DATA_WIDTH - 13 +: 13];
            held_key_j = lanes_data[DATA_WIDTH*j +: KEY_WIDTH];
            if (lanes_valid[j] && held_vector_j == candidate[DATA_WIDTH-1 -: 13])
              repeat_found = 1'b1;
            if (!lanes_valid[j] || held_key_j > candidate[KEY_WIDTH-1:0])
              place = j[2:0];
          end
          if (offer[lane] && !repeat_found && place < DEPTH) begin
            for (j = DEPTH - 1; j > 0; j = j - 1) begin
              if (j[2:0] > place) begin
                lanes_data[DATA_WIDTH*j +: DATA_WIDTH] = lanes_data[DATA_WIDTH*(j-1) +: DATA_WIDTH];
                lanes_valid[j] = lanes_valid[j-1];
              end
            end
            for (j = 0; j < DEPTH; j = j + 1) begin
              if (j[2:0] >= place)
                lanes_load[j] = 1'b1;
              if (j[2:0] == place) begin
                lanes_data[DATA_WIDTH*j +: DATA_WIDTH] = candidate;
                lanes_valid[j] = 1'b1;
              end
            end
            if (place == 3'd0)
              lanes_fraction = offer_fraction[5*lane +: 5];
          end
        end
      end

      assign load = lanes_load;
      assign next_valid = lanes_valid;
      assign next_data = lanes_data;
      assign next_fraction = lanes_fraction;
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Zero-vector SAD
  // --------------------------------------------------------------------------

  wire                 zero_hit = |(offer & offer_zero);
  reg  [SAD_WIDTH-1:0] zero_value;

  always @* begin
    zero_value = offer_sad[SAD_WIDTH-1:0];
    for (lane = 1; lane < LANES; lane = lane + 1)
      if (offer_zero[lane])
        zero_value = offer_sad[SAD_WIDTH*lane +: SAD_WIDTH];
  end

  // --------------------------------------------------------------------------
  // Entries of each partition, one clock gate each
  // --------------------------------------------------------------------------

  genvar p;
  generate
    for (p = 0; p < ROWS; p = p + 1) begin : g_row
      wire             selected = (ROWS == 1) || (row == p);
      wire [DEPTH-1:0] entry_clock;
      wire             zero_clock;
      reg  [4:0]       fraction_value;
      reg  [SAD_WIDTH-1:0] zero_value_held;

      for (g = 0; g < DEPTH; g = g + 1) begin : g_entry
        reg                  valid_bit;
        reg [DATA_WIDTH-1:0] value;

        clock_gate u_gate (
          .clk         (clk),
          .enable      ((load[g] & selected) | clear),
          .test_enable (scan_mode),
          .gated_clk   (entry_clock[g])
        );

        always @(posedge entry_clock[g] or negedge rst_n) begin
          if (!rst_n)
            valid_bit <= 1'b0;
          else
            valid_bit <= next_valid[g] & ~clear;
        end

        always @(posedge entry_clock[g])
          value <= next_data[DATA_WIDTH*g +: DATA_WIDTH];

        assign row_valid[DEPTH*p + g] = valid_bit;
        assign row_data[DATA_WIDTH*(DEPTH*p + g) +: DATA_WIDTH] = value;
      end

      always @(posedge entry_clock[0])
        fraction_value <= next_fraction;

      clock_gate u_gate_zero (
        .clk         (clk),
        .enable      (zero_hit & selected),
        .test_enable (scan_mode),
        .gated_clk   (zero_clock)
      );

      always @(posedge zero_clock)
        zero_value_held <= zero_value;

      assign row_fraction[5*p +: 5] = fraction_value;
      assign row_zero[SAD_WIDTH*p +: SAD_WIDTH] = zero_value_held;
    end
  endgenerate

endmodule
