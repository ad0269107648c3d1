// ============================================================================
// vp8_me.v  VP8 motion estimation engine
// ============================================================================

module vp8_me #(
  parameter SAD_CANDIDATES = 3
) (
  input         clk,
  input         rst_n,
  input         pclk,
  input         presetn,
  input         ref_valid,
  input  [63:0] ref_data,
  input         cur_valid,
  input  [63:0] cur_data,
  output        res_valid,
  output [63:0] res_data,
  input         apb_psel,
  input         apb_penable,
  input         apb_pwrite,
  input  [11:0] apb_paddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [31:0] apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output [31:0] apb_prdata,
  output        apb_pready,
  output        apb_pslverr,
  /* verilator lint_off UNUSEDSIGNAL */
  input         scan_en,
  input         scan_mode,
  input  [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output [7:0]  scan_out
);

  localparam integer N           = SAD_CANDIDATES;
  localparam integer RESULT_LEAD = 2;

  // Chains are stitched after synthesis
  assign scan_out = 8'd0;

  // ==========================================================================
  // Sequencer outputs
  // ==========================================================================

  wire              core_rst_n;
  wire              ref_write;
  wire [2:0]        ref_slot;
  wire [5:0]        ref_row;
  wire              ref_half;
  wire              cur_write;
  wire              cur_buffer;
  wire [4:0]        cur_index;
  wire              mb_start;
  wire [7:0]        mb_x;
  wire [7:0]        mb_y;
  wire [2:0]        mb_slot;
  wire              mb_buffer;
  wire [7:0]        mb_lambda;
  wire              mb_edge_clamp;
  wire [7:0]        frame_width_mb;
  wire [7:0]        frame_height_mb;
  wire              coarse_start;
  wire              result_start;

  // ==========================================================================
  // Unit interfaces
  // ==========================================================================

  wire              ref_beat;
  wire              cur_beat;
  wire              search_done;

  wire              fs_valid;
  wire              fs_group;
  wire [3:0]        fs_row;
  wire [8*(N+15)-1:0] fs_ref;
  wire [127:0]      fs_cur;
  wire [6:0]        fs_x0;
  wire [5:0]        fs_y0;
  wire              fs_last;

  wire              ss_valid;
  wire [4:0]        ss_row;
  wire              ss_half;
  wire [103:0]      ss_ref;
  wire [63:0]       ss_cur;
  wire [1:0]        ss_frac_x;
  wire [1:0]        ss_frac_y;

  wire              ip_valid;
  wire [63:0]       ip_pred;
  wire [63:0]       ip_cur;
  wire              ip_last;

  wire              ps_valid;
  wire [1:0]        ps_band;
  wire [6:0]        ps_x0;
  wire [5:0]        ps_y0;
  wire [48*N-1:0]   ps_sad;
  wire              ps_last;
  wire              sub_valid;
  wire [15:0]       sub_sad;

  wire [19:0]       pred_nearest;
  wire [19:0]       pred_near;
  wire [19:0]       pred_best;
  wire              pred_valid;
  wire              sub_request;
  wire [19:0]       sub_vector;
  wire              sub_ready;

  // ==========================================================================
  // Window manager
  // ==========================================================================

  me_window #(
    .SAD_CANDIDATES (N)
  ) u_window (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .scan_mode       (scan_mode),
    .ref_valid       (ref_valid),
    .ref_data        (ref_data),
    .cur_valid       (cur_valid),
    .cur_data        (cur_data),
    .ref_beat        (ref_beat),
    .cur_beat        (cur_beat),
    .ref_write       (ref_write),
    .ref_slot        (ref_slot),
    .ref_row         (ref_row),
    .ref_half        (ref_half),
    .cur_write       (cur_write),
    .cur_buffer      (cur_buffer),
    .cur_index       (cur_index),
    .mb_start        (mb_start),
    .mb_y            (mb_y),
    .mb_slot         (mb_slot),
    .mb_buffer       (mb_buffer),
    .mb_edge_clamp   (mb_edge_clamp),
    .frame_height_mb (frame_height_mb),
    .coarse_start    (coarse_start),
    .pred_nearest    (pred_nearest),
    .pred_near       (pred_near),
    .pred_best       (pred_best),
    .pred_valid      (pred_valid),
    .sub_request     (sub_request),
    .sub_vector      (sub_vector),
    .sub_ready       (sub_ready),
    .fs_valid        (fs_valid),
    .fs_group        (fs_group),
    .fs_row          (fs_row),
    .fs_ref          (fs_ref),
    .fs_cur          (fs_cur),
    .fs_x0           (fs_x0),
    .fs_y0           (fs_y0),
    .fs_last         (fs_last),
    .ss_valid        (ss_valid),
    .ss_row          (ss_row),
    .ss_half         (ss_half),
    .ss_ref          (ss_ref),
    .ss_cur          (ss_cur),
    .ss_frac_x       (ss_frac_x),
    .ss_frac_y       (ss_frac_y)
  );

  // ==========================================================================
  // SAD array
  // ==========================================================================

  me_sad_array #(
    .SAD_CANDIDATES (N)
  ) u_sad (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_mode (scan_mode),
    .fs_valid  (fs_valid),
    .fs_group  (fs_group),
    .fs_row    (fs_row),
    .fs_ref    (fs_ref),
    .fs_cur    (fs_cur),
    .fs_x0     (fs_x0),
    .fs_y0     (fs_y0),
    .fs_last   (fs_last),
    .ps_valid  (ps_valid),
    .ps_band   (ps_band),
    .ps_x0     (ps_x0),
    .ps_y0     (ps_y0),
    .ps_sad    (ps_sad),
    .ps_last   (ps_last),
    .ip_valid  (ip_valid),
    .ip_pred   (ip_pred),
    .ip_cur    (ip_cur),
    .ip_last   (ip_last),
    .sub_valid (sub_valid),
    .sub_sad   (sub_sad)
  );

  // ==========================================================================
  // Interpolator
  // ==========================================================================

  me_interp u_interp (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_mode (scan_mode),
    .ss_valid  (ss_valid),
    .ss_row    (ss_row),
    .ss_half   (ss_half),
    .ss_ref    (ss_ref),
    .ss_cur    (ss_cur),
    .ss_frac_x (ss_frac_x),
    .ss_frac_y (ss_frac_y),
    .ip_valid  (ip_valid),
    .ip_pred   (ip_pred),
    .ip_cur    (ip_cur),
    .ip_last   (ip_last)
  );

  // ==========================================================================
  // Decision unit
  // ==========================================================================

  me_decision #(
    .SAD_CANDIDATES (N),
    .RESULT_LEAD    (RESULT_LEAD)
  ) u_decision (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_mode       (scan_mode),
    .mb_start        (mb_start),
    .mb_x            (mb_x),
    .mb_y            (mb_y),
    .mb_lambda       (mb_lambda),
    .frame_width_mb  (frame_width_mb),
    .frame_height_mb (frame_height_mb),
    .coarse_start    (coarse_start),
    .result_start    (result_start),
    .ps_valid        (ps_valid),
    .ps_band         (ps_band),
    .ps_x0           (ps_x0),
    .ps_y0           (ps_y0),
    .ps_sad          (ps_sad),
    .ps_last         (ps_last),
    .sub_valid       (sub_valid),
    .sub_sad         (sub_sad),
    .pred_nearest    (pred_nearest),
    .pred_near       (pred_near),
    .pred_best       (pred_best),
    .pred_valid      (pred_valid),
    .sub_request     (sub_request),
    .sub_vector      (sub_vector),
    .sub_ready       (sub_ready),
    .search_done     (search_done),
    .res_valid       (res_valid),
    .res_data        (res_data)
  );

  // ==========================================================================
  // Sequencer with APB registers
  // ==========================================================================

  me_sequencer #(
    .SAD_CANDIDATES (N),
    .RESULT_LEAD    (RESULT_LEAD)
  ) u_sequencer (
    .clk             (clk),
    .rst_n           (rst_n),
    .pclk            (pclk),
    .presetn         (presetn),
    .scan_mode       (scan_mode),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata[15:0]),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .ref_beat        (ref_beat),
    .cur_beat        (cur_beat),
    .search_done     (search_done),
    .core_rst_n      (core_rst_n),
    .ref_write       (ref_write),
    .ref_slot        (ref_slot),
    .ref_row         (ref_row),
    .ref_half        (ref_half),
    .cur_write       (cur_write),
    .cur_buffer      (cur_buffer),
    .cur_index       (cur_index),
    .mb_start        (mb_start),
    .mb_x            (mb_x),
    .mb_y            (mb_y),
    .mb_slot         (mb_slot),
    .mb_buffer       (mb_buffer),
    .mb_lambda       (mb_lambda),
    .mb_edge_clamp   (mb_edge_clamp),
    .frame_width_mb  (frame_width_mb),
    .frame_height_mb (frame_height_mb),
    .coarse_start    (coarse_start),
    .result_start    (result_start)
  );

endmodule
