// ============================================================================
// me_held_list.v  Held candidates of one split partition
// ============================================================================

module me_held_list #(
  parameter DEPTH = 3,
  parameter SAD_WIDTH = 12,
  parameter LANES = 1
) (
  input                              clk,
  input                              rst_n,
  input                              scan_mode,
  input                              clear,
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
  wire [DEPTH-1:0]            valid;
  wire [DATA_WIDTH*DEPTH-1:0] data;
  reg  [4:0]                  fraction;

  // --------------------------------------------------------------------------
  // Insertion, lanes in candidate order
  // --------------------------------------------------------------------------

  reg  [DEPTH-1:0]            next_valid;
  reg  [DATA_WIDTH*DEPTH-1:0] next_data;
  reg  [4:0]                  next_fraction;
  reg  [DEPTH-1:0]            load;
  reg                         repeat_found;
  reg  [2:0]                  place;
  reg  [DATA_WIDTH-1:0]       candidate;
  reg  [12:0]                 held_vector_j;
  reg  [KEY_WIDTH-1:0]        held_key_j;
  integer                     lane;
  integer                     j;

  always @* begin
    next_valid = valid;
    next_data = data;
    next_fraction = fraction;
    load = {DEPTH{1'b0}};

    for (lane = 0; lane < LANES; lane = lane + 1) begin
      candidate = {offer_vector[13*lane +: 13], offer_sad[SAD_WIDTH*lane +: SAD_WIDTH],
                   offer_key[KEY_WIDTH*lane +: KEY_WIDTH]};
      repeat_found = 1'b0;
      place = DEPTH;
      for (j = DEPTH - 1; j >= 0; j = j - 1) begin
        held_vector_j = next_data[DATA_WIDTH*j + DATA_WIDTH - 13 +: 13];
        held_key_j = next_data[DATA_WIDTH*j +: KEY_WIDTH];
        if (next_valid[j] && held_vector_j == candidate[DATA_WIDTH-1 -: 13])
          repeat_found = 1'b1;
        if (!next_valid[j] || held_key_j > candidate[KEY_WIDTH-1:0])
          place = j[2:0];
      end
      if (offer[lane] && !repeat_found && place < DEPTH) begin
        for (j = DEPTH - 1; j > 0; j = j - 1) begin
          if (j[2:0] > place) begin
            next_data[DATA_WIDTH*j +: DATA_WIDTH] = next_data[DATA_WIDTH*(j-1) +: DATA_WIDTH];
            next_valid[j] = next_valid[j-1];
          end
        end
        for (j = 0; j < DEPTH; j = j + 1) begin
          if (j[2:0] >= place)
            load[j] = 1'b1;
          if (j[2:0] == place) begin
            next_data[DATA_WIDTH*j +: DATA_WIDTH] = candidate;
            next_valid[j] = 1'b1;
          end
        end
        if (place == 3'd0)
          next_fraction = offer_fraction[5*lane +: 5];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Entries, one clock gate each
  // --------------------------------------------------------------------------

  wire [DEPTH-1:0] entry_clock;

  genvar g;
  generate
    for (g = 0; g < DEPTH; g = g + 1) begin : g_entry
      reg                  valid_bit;
      reg [DATA_WIDTH-1:0] value;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (load[g] | clear),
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

      assign valid[g] = valid_bit;
      assign data[DATA_WIDTH*g +: DATA_WIDTH] = value;
      assign held_valid[g] = valid_bit;
      assign held_vector[13*g +: 13] = value[DATA_WIDTH-1 -: 13];
      assign held_sad[SAD_WIDTH*g +: SAD_WIDTH] = value[KEY_WIDTH +: SAD_WIDTH];
    end
  endgenerate

  always @(posedge entry_clock[0])
    fraction <= next_fraction;

  assign first_key = data[KEY_WIDTH-1:0];
  assign first_fraction = fraction;

  // --------------------------------------------------------------------------
  // Zero-vector SAD
  // --------------------------------------------------------------------------

  wire                 zero_hit = |(offer & offer_zero);
  reg  [SAD_WIDTH-1:0] zero_value;
  wire                 zero_clock;

  always @* begin
    zero_value = offer_sad[SAD_WIDTH-1:0];
    for (lane = 1; lane < LANES; lane = lane + 1)
      if (offer_zero[lane])
        zero_value = offer_sad[SAD_WIDTH*lane +: SAD_WIDTH];
  end

  clock_gate u_gate_zero (
    .clk         (clk),
    .enable      (zero_hit),
    .test_enable (scan_mode),
    .gated_clk   (zero_clock)
  );

  always @(posedge zero_clock)
    zero_sad <= zero_value;

endmodule
