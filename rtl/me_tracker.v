// ============================================================================
// me_tracker.v  Full-sample trackers of the 24 split partitions
// ============================================================================

module me_tracker #(
  parameter LANES = 1
) (
  input                      clk,
  input                      rst_n,
  input                      scan_mode,
  input                      clear,
  input  [LANES-1:0]         offer_valid,
  input  [2*LANES-1:0]       offer_band,
  input  [13*LANES-1:0]      offer_vector,
  input  [LANES-1:0]         offer_zero,
  input  [48*LANES-1:0]      offer_block_sad,
  input  [52*LANES-1:0]      offer_block_key,
  input  [75*LANES-1:0]      offer_large_sad,
  input  [80*LANES-1:0]      offer_large_key,
  input  [5*LANES-1:0]       offer_fraction,
  input                      read_select,
  input  [1:0]               read_row,
  output [9*123-1:0]         records
);

  // Record of a partition: {zero sad 15, fraction 5, first key 16,
  // sads 3x15, vectors 3x13, valid 3}
  localparam RECORD = 123;

  genvar p;
  genvar l;

  // Every lane carries the band of the same slot, so lane 0 stands for all.
  // The 8x8 sums are 14 bits wide in their 15-bit sum slots.
  wire [1:0] band = offer_band[1:0];

  generate
    for (l = 0; l < LANES; l = l + 1) begin : g_unused
      wire [3:0] unused_bits = {offer_large_sad[75*l + 29], offer_large_sad[75*l + 14],
                                offer_large_key[80*l + 31], offer_large_key[80*l + 15]};
    end
    if (LANES > 1) begin : g_unused_band
      wire [2*LANES-3:0] unused_band = offer_band[2*LANES-1:2];
    end
  endgenerate

  // Rows are read by band while candidates arrive and by the split loop
  // afterwards, when no offer comes.
  wire [1:0] block_row = read_select ? read_row : band;
  wire [1:0] pair_row = {1'b0, read_select ? read_row[0] : band[1]};

  // --------------------------------------------------------------------------
  // 4x4 blocks, one list per block column, rows by band
  // --------------------------------------------------------------------------

  generate
    for (p = 0; p < 4; p = p + 1) begin : g_block
      wire [12*LANES-1:0] sad;
      wire [13*LANES-1:0] key;
      wire [2:0]          held_valid;
      wire [38:0]         held_vector;
      wire [35:0]         held_sad;
      wire [12:0]         first_key;
      wire [4:0]          first_fraction;
      wire [11:0]         zero_sad;

      for (l = 0; l < LANES; l = l + 1) begin : g_lane
        assign sad[12*l +: 12] = offer_block_sad[48*l + 12*p +: 12];
        assign key[13*l +: 13] = offer_block_key[52*l + 13*p +: 13];
      end

      me_held_list #(
        .DEPTH     (3),
        .SAD_WIDTH (12),
        .LANES     (LANES),
        .ROWS      (4)
      ) u_list (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_mode      (scan_mode),
        .clear          (clear),
        .row            (block_row),
        .offer          (offer_valid),
        .offer_vector   (offer_vector),
        .offer_sad      (sad),
        .offer_key      (key),
        .offer_fraction (offer_fraction),
        .offer_zero     (offer_zero),
        .held_valid     (held_valid),
        .held_vector    (held_vector),
        .held_sad       (held_sad),
        .first_key      (first_key),
        .first_fraction (first_fraction),
        .zero_sad       (zero_sad)
      );

      assign records[RECORD*p +: RECORD] = {
        3'd0, zero_sad, first_fraction, 3'd0, first_key,
        3'd0, held_sad[35:24], 3'd0, held_sad[23:12], 3'd0, held_sad[11:0],
        held_vector, held_valid};
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Larger partitions: 16x8 top and bottom, 8x16 left, 8x16 right,
  // 8x8 left column, 8x8 right column
  // --------------------------------------------------------------------------

  // Sum slot, width and rows of each list. The 16x8 and 8x8 lists hold the
  // upper partition from band 1 and the lower one from band 3.
  function integer large_slot;
    input integer index;
    begin
      case (index)
        0:       large_slot = 2;
        1:       large_slot = 3;
        2:       large_slot = 4;
        3:       large_slot = 0;
        default: large_slot = 1;
      endcase
    end
  endfunction

  generate
    for (p = 0; p < 5; p = p + 1) begin : g_large
      localparam WIDTH = (p < 3) ? 15 : 14;
      localparam SLOT = large_slot(p);
      localparam ROWS = (p == 1 || p == 2) ? 1 : 2;

      wire [LANES-1:0]         offer;
      wire [WIDTH*LANES-1:0]   sad;
      wire [(WIDTH+1)*LANES-1:0] key;
      wire [1:0]               held_valid;
      wire [25:0]              held_vector;
      wire [2*WIDTH-1:0]       held_sad;
      wire [WIDTH:0]           first_key;
      wire [4:0]               first_fraction;
      wire [WIDTH-1:0]         zero_sad;

      for (l = 0; l < LANES; l = l + 1) begin : g_lane
        assign offer[l] = offer_valid[l] & band[0] & (band[1] | (ROWS == 2));
        assign sad[WIDTH*l +: WIDTH] = offer_large_sad[75*l + 15*SLOT +: WIDTH];
        assign key[(WIDTH+1)*l +: WIDTH+1] = offer_large_key[80*l + 16*SLOT +: WIDTH+1];
      end

      me_held_list #(
        .DEPTH     (2),
        .SAD_WIDTH (WIDTH),
        .LANES     (LANES),
        .ROWS      (ROWS)
      ) u_list (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_mode      (scan_mode),
        .clear          (clear),
        .row            (pair_row),
        .offer          (offer),
        .offer_vector   (offer_vector),
        .offer_sad      (sad),
        .offer_key      (key),
        .offer_fraction (offer_fraction),
        .offer_zero     (offer_zero),
        .held_valid     (held_valid),
        .held_vector    (held_vector),
        .held_sad       (held_sad),
        .first_key      (first_key),
        .first_fraction (first_fraction),
        .zero_sad       (zero_sad)
      );

      wire [14:0] zero_wide;
      wire [15:0] key_wide;
      wire [14:0] sad_wide_0;
      wire [14:0] sad_wide_1;

      if (WIDTH == 15) begin : g_wide
        assign zero_wide = zero_sad;
        assign key_wide = first_key;
        assign sad_wide_0 = held_sad[WIDTH-1:0];
        assign sad_wide_1 = held_sad[2*WIDTH-1 -: WIDTH];
      end else begin : g_narrow
        assign zero_wide = {1'b0, zero_sad};
        assign key_wide = {1'b0, first_key};
        assign sad_wide_0 = {1'b0, held_sad[WIDTH-1:0]};
        assign sad_wide_1 = {1'b0, held_sad[2*WIDTH-1 -: WIDTH]};
      end

      assign records[RECORD*(4+p) +: RECORD] = {
        zero_wide, first_fraction, key_wide, 15'd0, sad_wide_1, sad_wide_0,
        13'd0, held_vector, 1'b0, held_valid};
    end
  endgenerate

endmodule
