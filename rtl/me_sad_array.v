// ============================================================================
// me_sad_array.v  SAD array with 4x4 partial sums
// ============================================================================

module me_sad_array #(
  parameter SAD_CANDIDATES = 4
) (
  input                                clk,
  input                                rst_n,
  input                                scan_mode,

  input                                fs_valid,
  input                                fs_group,
  input      [3:0]                     fs_row,
  input      [8*(SAD_CANDIDATES+15)-1:0] fs_ref,
  input      [127:0]                   fs_cur,
  input      [6:0]                     fs_x0,
  input      [5:0]                     fs_y0,
  input                                fs_last,

  output reg                           ps_valid,
  output reg [1:0]                     ps_band,
  output reg [6:0]                     ps_x0,
  output reg [5:0]                     ps_y0,
  output reg [48*SAD_CANDIDATES-1:0]   ps_sad,
  output reg                           ps_last,

  input                                ip_valid,
  input      [63:0]                    ip_pred,
  input      [63:0]                    ip_cur,
  input                                ip_last,

  output reg                           sub_valid,
  output reg [15:0]                    sub_sad
);

  localparam integer N = SAD_CANDIDATES;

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
  // Full-sample path
  // ==========================================================================

  reg  [128*N-1:0] diff_q;
  reg  [40*N-1:0]  quad_q;
  reg  [48*N-1:0]  acc_a;
  reg  [48*N-1:0]  acc_b;

  reg              diff_valid;
  reg              diff_group;
  reg  [3:0]       diff_row;
  reg  [6:0]       diff_x0;
  reg  [5:0]       diff_y0;
  reg              diff_last;

  reg              quad_valid;
  reg              quad_group;
  reg  [3:0]       quad_row;
  reg  [6:0]       quad_x0;
  reg  [5:0]       quad_y0;
  reg              quad_last;

  wire             band_start = quad_row[1:0] == 2'd0;
  wire             band_end   = quad_row[1:0] == 2'd3;

  // Control pipeline
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      diff_valid <= 1'b0;
      quad_valid <= 1'b0;
      ps_valid   <= 1'b0;
      ps_last    <= 1'b0;
    end else begin
      diff_valid <= fs_valid;
      quad_valid <= diff_valid;
      ps_valid   <= quad_valid & band_end;
      ps_last    <= quad_valid & quad_last & (quad_row == 4'd15);
    end
  end

  // Stage clocks: each stage is clocked only when it takes a valid row
  wire diff_clk;
  wire quad_clk;
  wire band_clk;
  wire acc_a_clk;
  wire acc_b_clk;

  clock_gate u_diff_gate (
    .clk         (clk),
    .enable      (fs_valid),
    .test_enable (scan_mode),
    .gated_clk   (diff_clk)
  );

  clock_gate u_quad_gate (
    .clk         (clk),
    .enable      (diff_valid),
    .test_enable (scan_mode),
    .gated_clk   (quad_clk)
  );

  clock_gate u_band_gate (
    .clk         (clk),
    .enable      (quad_valid & band_end),
    .test_enable (scan_mode),
    .gated_clk   (band_clk)
  );

  clock_gate u_acc_a_gate (
    .clk         (clk),
    .enable      (quad_valid & ~band_end & ~quad_group),
    .test_enable (scan_mode),
    .gated_clk   (acc_a_clk)
  );

  clock_gate u_acc_b_gate (
    .clk         (clk),
    .enable      (quad_valid & ~band_end & quad_group),
    .test_enable (scan_mode),
    .gated_clk   (acc_b_clk)
  );

  always @(posedge diff_clk) begin
    diff_group <= fs_group;
    diff_row   <= fs_row;
    diff_x0    <= fs_x0;
    diff_y0    <= fs_y0;
    diff_last  <= fs_last;
  end

  always @(posedge quad_clk) begin
    quad_group <= diff_group;
    quad_row   <= diff_row;
    quad_x0    <= diff_x0;
    quad_y0    <= diff_y0;
    quad_last  <= diff_last;
  end

  always @(posedge band_clk) begin
    ps_band <= quad_row[3:2];
    ps_x0   <= quad_x0;
    ps_y0   <= quad_y0;
  end

  genvar c;
  genvar k;
  genvar b;
  generate
    for (c = 0; c < N; c = c + 1) begin : g_candidate

      // Absolute differences
      for (k = 0; k < 16; k = k + 1) begin : g_sample
        always @(posedge diff_clk) begin
          diff_q[8*(16*c+k) +: 8] <= abs_diff(fs_ref[8*(c+k) +: 8], fs_cur[8*k +: 8]);
        end
      end

      for (b = 0; b < 4; b = b + 1) begin : g_block
        wire [7:0]  d0 = diff_q[8*(16*c+4*b)   +: 8];
        wire [7:0]  d1 = diff_q[8*(16*c+4*b+1) +: 8];
        wire [7:0]  d2 = diff_q[8*(16*c+4*b+2) +: 8];
        wire [7:0]  d3 = diff_q[8*(16*c+4*b+3) +: 8];
        wire [9:0]  quad = quad_q[10*(4*c+b) +: 10];
        wire [11:0] held = quad_group ? acc_b[12*(4*c+b) +: 12] : acc_a[12*(4*c+b) +: 12];
        wire [11:0] base = band_start ? 12'd0 : held;
        wire [11:0] total = base + {2'b00, quad};

        // Row sums of four samples
        always @(posedge quad_clk) begin
          quad_q[10*(4*c+b) +: 10] <= {2'b00, d0} + {2'b00, d1} + {2'b00, d2} + {2'b00, d3};
        end

        // Band accumulation per group
        always @(posedge band_clk)
          ps_sad[12*(4*c+b) +: 12] <= total;

        always @(posedge acc_a_clk)
          acc_a[12*(4*c+b) +: 12] <= total;

        always @(posedge acc_b_clk)
          acc_b[12*(4*c+b) +: 12] <= total;
      end
    end
  endgenerate

  // ==========================================================================
  // Sub-sample path
  // ==========================================================================

  reg  [63:0] sub_diff;
  reg         sub_diff_valid;
  reg         sub_diff_last;
  reg  [10:0] sub_row_sum;
  reg         sub_sum_valid;
  reg         sub_sum_last;
  reg  [15:0] sub_acc;
  reg         sub_first;

  wire [15:0] sub_base  = sub_first ? 16'd0 : sub_acc;
  wire [15:0] sub_total = sub_base + {5'd0, sub_row_sum};

  // Absolute differences
  wire sub_diff_clk;
  wire sub_sum_clk;
  wire sub_acc_clk;
  wire sub_sad_clk;

  clock_gate u_sub_diff_gate (
    .clk         (clk),
    .enable      (ip_valid),
    .test_enable (scan_mode),
    .gated_clk   (sub_diff_clk)
  );

  clock_gate u_sub_sum_gate (
    .clk         (clk),
    .enable      (sub_diff_valid),
    .test_enable (scan_mode),
    .gated_clk   (sub_sum_clk)
  );

  clock_gate u_sub_acc_gate (
    .clk         (clk),
    .enable      (sub_sum_valid),
    .test_enable (scan_mode),
    .gated_clk   (sub_acc_clk)
  );

  clock_gate u_sub_sad_gate (
    .clk         (clk),
    .enable      (sub_sum_valid & sub_sum_last),
    .test_enable (scan_mode),
    .gated_clk   (sub_sad_clk)
  );

  genvar s;
  generate
    for (s = 0; s < 8; s = s + 1) begin : g_sub_sample
      always @(posedge sub_diff_clk) begin
        sub_diff[8*s +: 8] <= abs_diff(ip_pred[8*s +: 8], ip_cur[8*s +: 8]);
      end
    end
  endgenerate

  // Half row sum
  always @(posedge sub_sum_clk) begin
    sub_row_sum <= {3'd0, sub_diff[7:0]} + {3'd0, sub_diff[15:8]}
                 + {3'd0, sub_diff[23:16]} + {3'd0, sub_diff[31:24]}
                 + {3'd0, sub_diff[39:32]} + {3'd0, sub_diff[47:40]}
                 + {3'd0, sub_diff[55:48]} + {3'd0, sub_diff[63:56]};
  end

  always @(posedge clk) begin
    sub_diff_last <= ip_last;
    sub_sum_last  <= sub_diff_last;
  end

  // Candidate accumulation
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sub_diff_valid <= 1'b0;
      sub_sum_valid  <= 1'b0;
      sub_valid      <= 1'b0;
      sub_first      <= 1'b1;
    end else begin
      sub_diff_valid <= ip_valid;
      sub_sum_valid  <= sub_diff_valid;
      sub_valid      <= sub_sum_valid & sub_sum_last;
      if (sub_sum_valid)
        sub_first <= sub_sum_last;
    end
  end

  always @(posedge sub_acc_clk)
    sub_acc <= sub_total;

  always @(posedge sub_sad_clk)
    sub_sad <= sub_total;

endmodule
