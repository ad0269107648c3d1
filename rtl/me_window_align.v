// ============================================================================
// me_window_align.v  Alignment shifter and row output registers
// ============================================================================

module me_window_align #(
  parameter SAD_CANDIDATES = 4
) (
  input                                 clk,
  input                                 rst_n,
  input                                 scan_mode,
  input      [255:0]                    window_data,
  input      [63:0]                     current_data,
  input      [33:0]                     read_tag,

  output reg                            fs_valid,
  output reg                            ss_valid,
  output reg [4:0]                      row,
  output reg                            side,
  output reg                            last,
  output reg [6:0]                      x0,
  output reg [5:0]                      y0,
  output reg [1:0]                      frac_x,
  output reg [1:0]                      frac_y,
  output reg [8*(SAD_CANDIDATES+15)-1:0] samples,
  output reg [127:0]                    current_row
);

  localparam integer WIDTH = SAD_CANDIDATES + 15;

  // ==========================================================================
  // Tag fields
  // ==========================================================================

  wire       tag_fs           = read_tag[33];
  wire       tag_ss           = read_tag[32];
  wire [4:0] tag_row          = read_tag[31:27];
  wire       tag_side         = read_tag[26];
  wire       tag_last         = read_tag[25];
  wire [6:0] tag_x0           = read_tag[24:18];
  wire [5:0] tag_y0           = read_tag[17:12];
  wire [1:0] tag_frac_x       = read_tag[11:10];
  wire [1:0] tag_frac_y       = read_tag[9:8];
  wire [4:0] rotate           = read_tag[7:3];
  wire       load_low         = read_tag[2];
  wire       load_row         = read_tag[1];
  wire       load_sub         = read_tag[0];

  // ==========================================================================
  // Rotation by bank, then by sample
  // ==========================================================================

  // Each step keeps only the samples that the later steps can still reach
  wire [8*32-1:0]        by_16;
  wire [8*(WIDTH+7)-1:0] by_8;
  wire [8*(WIDTH+3)-1:0] by_4;
  wire [8*(WIDTH+1)-1:0] by_2;
  wire [8*WIDTH-1:0]     by_1;

  genvar sample;

  generate
    for (sample = 0; sample < 32; sample = sample + 1) begin : g_by_16
      assign by_16[8*sample +: 8] = rotate[4] ? window_data[8*((sample + 16) % 32) +: 8]
                                              : window_data[8*sample +: 8];
    end
    for (sample = 0; sample < WIDTH + 7; sample = sample + 1) begin : g_by_8
      assign by_8[8*sample +: 8] = rotate[3] ? by_16[8*((sample + 8) % 32) +: 8]
                                             : by_16[8*sample +: 8];
    end
    for (sample = 0; sample < WIDTH + 3; sample = sample + 1) begin : g_by_4
      assign by_4[8*sample +: 8] = rotate[2] ? by_8[8*(sample + 4) +: 8]
                                             : by_8[8*sample +: 8];
    end
    for (sample = 0; sample < WIDTH + 1; sample = sample + 1) begin : g_by_2
      assign by_2[8*sample +: 8] = rotate[1] ? by_4[8*(sample + 2) +: 8]
                                             : by_4[8*sample +: 8];
    end
    for (sample = 0; sample < WIDTH; sample = sample + 1) begin : g_by_1
      assign by_1[8*sample +: 8] = rotate[0] ? by_2[8*(sample + 1) +: 8]
                                             : by_2[8*sample +: 8];
    end
  endgenerate

  // ==========================================================================
  // Output registers
  // ==========================================================================

  reg [63:0] current_low;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fs_valid <= 1'b0;
      ss_valid <= 1'b0;
    end else begin
      fs_valid <= tag_fs;
      ss_valid <= tag_ss;
    end
  end

  wire sample_clk;
  wire word_clk;
  wire row_low_clk;
  wire row_high_clk;

  clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (tag_fs || tag_ss),
    .test_enable (scan_mode),
    .gated_clk   (sample_clk)
  );

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (load_low),
    .test_enable (scan_mode),
    .gated_clk   (word_clk)
  );

  clock_gate u_row_low_gate (
    .clk         (clk),
    .enable      (load_row),
    .test_enable (scan_mode),
    .gated_clk   (row_low_clk)
  );

  clock_gate u_row_high_gate (
    .clk         (clk),
    .enable      (load_row || load_sub),
    .test_enable (scan_mode),
    .gated_clk   (row_high_clk)
  );

  always @(posedge sample_clk) begin
    row     <= tag_row;
    side    <= tag_side;
    last    <= tag_last;
    x0      <= tag_x0;
    y0      <= tag_y0;
    frac_x  <= tag_frac_x;
    frac_y  <= tag_frac_y;
    samples <= by_1;
  end

  // A row is read as two words and presented whole
  always @(posedge word_clk)
    current_low <= current_data;

  always @(posedge row_low_clk)
    current_row[63:0] <= current_low;

  always @(posedge row_high_clk)
    current_row[127:64] <= current_data;

endmodule
