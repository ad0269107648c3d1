// ============================================================================
// me_sequencer.v  Sequencer with APB registers
// ============================================================================

module me_sequencer #(
  parameter SAD_CANDIDATES = 4,
  parameter RESULT_LEAD    = 2
) (
  input         clk,
  input         rst_n,
  input         pclk,
  input         presetn,
  input         scan_mode,
  input         apb_psel,
  input         apb_penable,
  input         apb_pwrite,
  input  [11:0] apb_paddr,
  input  [15:0] apb_pwdata,
  output [31:0] apb_prdata,
  output        apb_pready,
  output        apb_pslverr,
  input         ref_beat,
  input         cur_beat,
  input         search_done,
  output        core_rst_n,
  output        ref_write,
  output [2:0]  ref_slot,
  output [5:0]  ref_row,
  output        ref_half,
  output        cur_write,
  output        cur_buffer,
  output [4:0]  cur_index,
  output        mb_start,
  output [7:0]  mb_x,
  output [7:0]  mb_y,
  output [2:0]  mb_slot,
  output        mb_buffer,
  output [7:0]  mb_lambda,
  output        mb_edge_clamp,
  output [7:0]  frame_width_mb,
  output [7:0]  frame_height_mb,
  output        coarse_start,
  output        result_start
);

  localparam INTERVAL = (SAD_CANDIDATES == 3) ? 1056 : 1024;

  // ==========================================================================
  // Resets
  // ==========================================================================

  wire apb_rst_n;

  reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .sync_rst_n (core_rst_n)
  );

  reset_sync u_apb_reset (
    .clk        (pclk),
    .rst_n      (presetn),
    .scan_mode  (scan_mode),
    .sync_rst_n (apb_rst_n)
  );

  // ==========================================================================
  // APB side
  // ==========================================================================

  wire        start_toggle;
  wire [15:0] start_frame_size;
  wire        config_toggle;
  wire [7:0]  config_lambda;
  wire        config_edge_clamp;
  wire        config_ack;
  wire        busy;
  wire        ref_dropped;
  wire        cur_dropped;
  wire        window_late;

  me_apb_registers u_registers (
    .pclk              (pclk),
    .apb_rst_n         (apb_rst_n),
    .core_rst_n        (core_rst_n),
    .scan_mode         (scan_mode),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .start_toggle      (start_toggle),
    .start_frame_size  (start_frame_size),
    .config_toggle     (config_toggle),
    .config_lambda     (config_lambda),
    .config_edge_clamp (config_edge_clamp),
    .config_ack        (config_ack),
    .core_busy         (busy),
    .core_ref_dropped  (ref_dropped),
    .core_cur_dropped  (cur_dropped),
    .core_window_late  (window_late)
  );

  // ==========================================================================
  // Core side
  // ==========================================================================

  wire       frame_start;
  wire [7:0] lambda;
  wire       edge_clamp;

  me_command_receiver u_receiver (
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .apb_rst_n         (apb_rst_n),
    .start_toggle      (start_toggle),
    .start_frame_size  (start_frame_size),
    .config_toggle     (config_toggle),
    .config_lambda     (config_lambda),
    .config_edge_clamp (config_edge_clamp),
    .config_ack        (config_ack),
    .frame_start       (frame_start),
    .width_mb          (frame_width_mb),
    .height_mb         (frame_height_mb),
    .lambda            (lambda),
    .edge_clamp        (edge_clamp)
  );

  wire [7:0] next_mb_x;
  wire [7:0] next_mb_y;
  wire       ref_drop;
  wire       window_ready;

  me_slot_tracker u_slots (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .frame_start  (frame_start),
    .frame_active (busy),
    .width_mb     (frame_width_mb),
    .height_mb    (frame_height_mb),
    .ref_beat     (ref_beat),
    .search_done  (search_done),
    .next_mb_x    (next_mb_x),
    .next_mb_y    (next_mb_y),
    .ref_write    (ref_write),
    .ref_slot     (ref_slot),
    .ref_row      (ref_row),
    .ref_half     (ref_half),
    .ref_drop     (ref_drop),
    .window_ready (window_ready)
  );

  me_frame_control #(
    .INTERVAL    (INTERVAL),
    .RESULT_LEAD (RESULT_LEAD)
  ) u_frame (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .frame_start   (frame_start),
    .width_mb      (frame_width_mb),
    .height_mb     (frame_height_mb),
    .lambda        (lambda),
    .edge_clamp    (edge_clamp),
    .cur_beat      (cur_beat),
    .window_ready  (window_ready),
    .ref_drop      (ref_drop),
    .next_mb_x     (next_mb_x),
    .next_mb_y     (next_mb_y),
    .cur_write     (cur_write),
    .cur_buffer    (cur_buffer),
    .cur_index     (cur_index),
    .mb_start      (mb_start),
    .mb_x          (mb_x),
    .mb_y          (mb_y),
    .mb_slot       (mb_slot),
    .mb_buffer     (mb_buffer),
    .mb_lambda     (mb_lambda),
    .mb_edge_clamp (mb_edge_clamp),
    .coarse_start  (coarse_start),
    .result_start  (result_start),
    .busy          (busy),
    .ref_dropped   (ref_dropped),
    .cur_dropped   (cur_dropped),
    .window_late   (window_late)
  );

endmodule
