// ============================================================================
// me_command_receiver.v  Start and configuration crossing into clk
// ============================================================================

module me_command_receiver (
  input            clk,
  input            core_rst_n,
  input            apb_rst_n,
  input            start_toggle,
  input     [15:0] start_frame_size,
  input            config_toggle,
  input     [7:0]  config_lambda,
  input            config_edge_clamp,
  output           config_ack,
  output           frame_start,
  output reg [7:0] width_mb,
  output reg [7:0] height_mb,
  output reg [7:0] lambda,
  output reg       edge_clamp
);

  // ==========================================================================
  // APB state seen from clk
  // ==========================================================================

  // The APB reset level passes a two-flop synchronizer like any other pclk
  // signal, so the flag changes only at clk edges: it falls at the second or
  // third clk edge after presetn falls. The chain has no reset and follows
  // its input through both resets.
  wire apb_alive;

  sync_2ff u_apb_alive_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (apb_rst_n),
    .q     (apb_alive)
  );

  // ==========================================================================
  // Toggle synchronizers
  // ==========================================================================

  // These chains have no reset. They must hold the sender's toggles through
  // a core reset, for the last-seen copies to be reloaded from them.
  wire start_sync;
  wire config_sync;

  sync_2ff u_start_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (start_toggle),
    .q     (start_sync)
  );

  sync_2ff u_config_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (config_toggle),
    .q     (config_sync)
  );

  // Two more flops let the in-reset flag lead any toggle edge that a presetn
  // assertion makes.
  reg start_delay_1;
  reg start_delay_2;
  reg config_delay_1;
  reg config_delay_2;

  always @(posedge clk) begin
    start_delay_1  <= start_sync;
    start_delay_2  <= start_delay_1;
    config_delay_1 <= config_sync;
    config_delay_2 <= config_delay_1;
  end

  // ==========================================================================
  // Last-seen copies
  // ==========================================================================

  reg running;
  reg start_seen;
  reg config_seen;

  // The copies follow the chains every cycle. An edge counts only while the
  // APB side is out of reset and not in the first cycle after core reset.
  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      running     <= 1'b0;
      start_seen  <= 1'b0;
      config_seen <= 1'b0;
    end else begin
      running     <= 1'b1;
      start_seen  <= start_delay_2;
      config_seen <= config_delay_2;
    end
  end

  wire config_new = running & apb_alive & (config_delay_2 != config_seen);

  assign frame_start = running & apb_alive & (start_delay_2 != start_seen);
  assign config_ack  = config_seen;

  // ==========================================================================
  // Core configuration
  // ==========================================================================

  // The held configuration is taken again in the first cycle after reset,
  // unless the APB side is in reset then: the core keeps the reset values,
  // and the APB side sends its registers once it leaves reset.
  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lambda     <= 8'h10;
      edge_clamp <= 1'b0;
    end else if ((~running & apb_alive) | config_new) begin
      lambda     <= config_lambda;
      edge_clamp <= config_edge_clamp;
    end
  end

  // Frame geometry
  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      width_mb  <= 8'd0;
      height_mb <= 8'd0;
    end else if (frame_start) begin
      width_mb  <= start_frame_size[7:0];
      height_mb <= start_frame_size[15:8];
    end
  end

endmodule
