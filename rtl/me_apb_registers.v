// ============================================================================
// me_apb_registers.v  APB3 slave and register file
// ============================================================================

module me_apb_registers (
  input             pclk,
  input             apb_rst_n,
  input             core_rst_n,
  input             scan_mode,
  input             apb_psel,
  input             apb_penable,
  input             apb_pwrite,
  input      [11:0] apb_paddr,
  input      [15:0] apb_pwdata,
  output reg [31:0] apb_prdata,
  output reg        apb_pready,
  output reg        apb_pslverr,
  output reg        start_toggle,
  output reg [15:0] start_frame_size,
  output reg        config_toggle,
  output reg [7:0]  config_lambda,
  output reg        config_edge_clamp,
  input             config_ack,
  input             core_busy,
  input             core_ref_dropped,
  input             core_cur_dropped,
  input             core_window_late
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam [2:0]  ADDRESS_ID         = 3'd0;
  localparam [2:0]  ADDRESS_CONTROL    = 3'd1;
  localparam [2:0]  ADDRESS_COMMAND    = 3'd2;
  localparam [2:0]  ADDRESS_FRAME_SIZE = 3'd3;
  localparam [2:0]  ADDRESS_LAMBDA     = 3'd4;
  localparam [2:0]  ADDRESS_STATUS     = 3'd5;

  localparam [31:0] ID_VALUE           = 32'h5638_4D45;
  localparam [15:0] FRAME_SIZE_RESET   = 16'h2D50;
  localparam [7:0]  LAMBDA_RESET       = 8'h10;

  // ==========================================================================
  // Port registers
  // ==========================================================================

  reg        psel_q;
  reg        penable_q;
  reg        psel_last;
  reg        pwrite_q;
  reg [11:0] paddr_q;
  reg [15:0] pwdata_q;

  always @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      psel_q    <= 1'b0;
      penable_q <= 1'b0;
      psel_last <= 1'b0;
    end else begin
      psel_q    <= apb_psel;
      penable_q <= apb_penable;
      psel_last <= psel_q;
    end
  end

  always @(posedge pclk) begin
    pwrite_q <= apb_pwrite;
    paddr_q  <= apb_paddr;
    pwdata_q <= apb_pwdata;
  end

  // ==========================================================================
  // Core state seen from pclk
  // ==========================================================================

  // The core reset level passes a two-flop synchronizer like any other clk
  // signal, so CORE_RESET changes only at pclk edges. The chain has no reset
  // and follows its input through both resets.
  wire core_alive_sync;
  reg  core_alive;

  sync_2ff u_core_alive_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_alive_sync)
  );

  // A third flop keeps CORE_RESET set one pclk cycle longer, to refuse a
  // START set up in the first pclk cycle after rst_n rises.
  always @(posedge pclk) begin
    core_alive <= core_alive_sync;
  end

  wire core_in_reset = ~core_alive;

  // These synchronizers have no reset, because BUSY must be right in the
  // first cycle after presetn alone.
  wire busy_sync;
  wire ref_dropped_sync;
  wire cur_dropped_sync;
  wire window_late_sync;
  wire ack_sync;

  sync_2ff u_busy_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (core_busy),
    .q     (busy_sync)
  );

  sync_2ff u_ref_dropped_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (core_ref_dropped),
    .q     (ref_dropped_sync)
  );

  sync_2ff u_cur_dropped_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (core_cur_dropped),
    .q     (cur_dropped_sync)
  );

  sync_2ff u_window_late_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (core_window_late),
    .q     (window_late_sync)
  );

  sync_2ff u_ack_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (config_ack),
    .q     (ack_sync)
  );

  // Acknowledge delay
  reg ack_delay_1;
  reg ack_delay_2;

  always @(posedge pclk) begin
    ack_delay_1 <= ack_sync;
    ack_delay_2 <= ack_delay_1;
  end

  // ==========================================================================
  // Transfer decode
  // ==========================================================================

  // A transfer is answered once, in the cycle after its setup phase is seen
  // here. A transfer held over the APB reset, whose access phase is seen
  // without its setup phase, is answered once with PSLVERR and has no effect.
  wire       setup     = psel_q & ~penable_q;
  wire       held_over = psel_q & penable_q & ~psel_last;
  wire       answer    = setup | held_over;
  wire [2:0] word      = paddr_q[4:2];
  wire       page_zero = (paddr_q[11:5] == 7'd0) & (paddr_q[1:0] == 2'd0);
  wire       mapped    = page_zero & (word <= ADDRESS_STATUS);
  wire       write     = setup & pwrite_q & mapped;
  wire       read      = setup & ~pwrite_q & mapped;

  // ==========================================================================
  // Registers
  // ==========================================================================

  reg        edge_clamp;
  reg [15:0] frame_size;
  reg [7:0]  lambda;

  always @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      edge_clamp <= 1'b0;
      frame_size <= FRAME_SIZE_RESET;
      lambda     <= LAMBDA_RESET;
    end else if (write) begin
      if (word == ADDRESS_CONTROL)
        edge_clamp <= pwdata_q[8];
      if (word == ADDRESS_FRAME_SIZE)
        frame_size <= pwdata_q;
      if (word == ADDRESS_LAMBDA)
        lambda <= pwdata_q[7:0];
    end
  end

  // ==========================================================================
  // Start command
  // ==========================================================================

  reg start_pending;

  wire busy          = start_pending | busy_sync;
  wire frame_legal   = (frame_size[7:0] != 8'd0) & (frame_size[7:0] <= 8'd128) & (frame_size[15:8] != 8'd0);
  wire start_request = write & (word == ADDRESS_COMMAND) & pwdata_q[0];
  wire start_refused = busy | core_in_reset | ~frame_legal;
  wire start_accept  = start_request & ~start_refused;

  // BUSY covers the START until the core reports the frame. This refuses a
  // second START issued before the core's busy flag arrives.
  always @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      start_toggle  <= 1'b0;
      start_pending <= 1'b0;
    end else if (start_accept) begin
      start_toggle  <= ~start_toggle;
      start_pending <= 1'b1;
    end else if (busy_sync | core_in_reset) begin
      start_pending <= 1'b0;
    end
  end

  // Frame geometry held for the core
  always @(posedge pclk) begin
    if (start_accept)
      start_frame_size <= frame_size;
  end

  // ==========================================================================
  // Configuration transfer
  // ==========================================================================

  // The held copy and its toggle are reset by the APB reset only at the
  // third pclk edge after it asserts, when the core has stopped taking
  // configuration: its flag of the APB reset falls by the third clk edge.
  // So the held copy never changes while the core may take it. The delay
  // chain has no reset; scan_mode drives the reset straight from the port.
  reg [2:0] hold_reset;

  always @(posedge pclk) begin
    hold_reset <= {hold_reset[1:0], apb_rst_n};
  end

  wire hold_rst_n = scan_mode ? apb_rst_n : hold_reset[2];

  // A write to LAMBDA or CONTROL, of any value, leaves a transfer pending.
  // The pending flag is reset by the APB reset itself, so a write answered in
  // any cycle after that reset is kept. The held copy changes only after the
  // core has acknowledged the previous one, while the core is out of reset
  // and once the held copy's own reset has ended. This keeps it stable
  // whenever the core may sample it. A write in the cycle of a transfer
  // stays pending for the next one.
  reg config_pending;

  wire config_write = write & ((word == ADDRESS_CONTROL) | (word == ADDRESS_LAMBDA));
  wire config_idle  = (config_toggle == ack_delay_2) & core_alive & hold_reset[2];
  wire config_send  = config_idle & config_pending;

  always @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n)
      config_pending <= 1'b0;
    else
      config_pending <= config_write | (config_pending & ~config_send);
  end

  always @(posedge pclk or negedge hold_rst_n) begin
    if (!hold_rst_n) begin
      config_toggle     <= 1'b0;
      config_lambda     <= LAMBDA_RESET;
      config_edge_clamp <= 1'b0;
    end else begin
      if (config_send) begin
        config_toggle     <= ~config_toggle;
        config_lambda     <= lambda;
        config_edge_clamp <= edge_clamp;
      end
    end
  end

  // ==========================================================================
  // Response
  // ==========================================================================

  reg [31:0] read_value;

  always @* begin
    case (word)
      ADDRESS_ID:         read_value = ID_VALUE;
      ADDRESS_CONTROL:    read_value = {23'd0, edge_clamp, 8'd0};
      ADDRESS_FRAME_SIZE: read_value = {16'd0, frame_size};
      ADDRESS_LAMBDA:     read_value = {24'd0, lambda};
      ADDRESS_STATUS:     read_value = {27'd0, core_in_reset, window_late_sync, cur_dropped_sync, ref_dropped_sync, busy};
      default:            read_value = 32'd0;
    endcase
  end

  always @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= 32'd0;
    end else begin
      apb_pready  <= answer;
      apb_pslverr <= held_over | (setup & (~mapped | (start_request & start_refused)));
      apb_prdata  <= read ? read_value : 32'd0;
    end
  end

endmodule
