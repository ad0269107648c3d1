// ============================================================================
// me_window.v  Window manager with decimators
// ============================================================================

module me_window #(
  parameter SAD_CANDIDATES = 4
) (
  input                                  clk,
  input                                  core_rst_n,
  input                                  scan_mode,

  input                                  ref_valid,
  input      [63:0]                      ref_data,
  input                                  cur_valid,
  input      [63:0]                      cur_data,
  output                                 ref_beat,
  output                                 cur_beat,

  input                                  ref_write,
  input      [2:0]                       ref_slot,
  input      [5:0]                       ref_row,
  input                                  ref_half,
  input                                  cur_write,
  input                                  cur_buffer,
  input      [4:0]                       cur_index,
  input                                  mb_start,
  input      [7:0]                       mb_y,
  input      [2:0]                       mb_slot,
  input                                  mb_buffer,
  input                                  mb_edge_clamp,
  input      [7:0]                       frame_height_mb,
  input                                  coarse_start,

  input      [19:0]                      pred_nearest,
  input      [19:0]                      pred_near,
  input      [19:0]                      pred_best,
  input                                  pred_valid,
  input                                  sub_request,
  input      [19:0]                      sub_vector,
  output                                 sub_ready,

  output                                 fs_valid,
  output                                 fs_group,
  output     [3:0]                       fs_row,
  output     [8*(SAD_CANDIDATES+15)-1:0] fs_ref,
  output     [127:0]                     fs_cur,
  output     [6:0]                       fs_x0,
  output     [5:0]                       fs_y0,
  output                                 fs_last,

  output                                 ss_valid,
  output     [4:0]                       ss_row,
  output                                 ss_half,
  output     [103:0]                     ss_ref,
  output     [63:0]                      ss_cur,
  output     [1:0]                       ss_frac_x,
  output     [1:0]                       ss_frac_y
);

  // ==========================================================================
  // Stream input registers
  // ==========================================================================

  reg         ref_valid_port;
  reg  [63:0] ref_data_port;
  reg         cur_valid_port;
  reg  [63:0] cur_data_port;

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ref_valid_port <= 1'b0;
      cur_valid_port <= 1'b0;
    end else begin
      ref_valid_port <= ref_valid;
      cur_valid_port <= cur_valid;
    end
  end

  always @(posedge clk) begin
    ref_data_port <= ref_data;
    cur_data_port <= cur_data;
  end

  assign ref_beat = ref_valid_port;
  assign cur_beat = cur_valid_port;

  // ==========================================================================
  // Beat hold and quad sums
  // ==========================================================================

  // The sequencer places a beat one cycle after it sees it, so the beat is
  // held here for that cycle. The quad sums are formed on the way.
  reg  [63:0] ref_hold;
  reg  [9:0]  ref_sum_low;
  reg  [9:0]  ref_sum_high;
  reg  [63:0] cur_hold;
  reg  [9:0]  cur_sum_low;
  reg  [9:0]  cur_sum_high;

  function [9:0] quad_sum;
    input [31:0] quad;
    begin
      quad_sum = ({2'b00, quad[7:0]} + {2'b00, quad[15:8]})
               + ({2'b00, quad[23:16]} + {2'b00, quad[31:24]});
    end
  endfunction

  // Quad sums of each beat
  wire [9:0] ref_quad_low  = quad_sum(ref_data_port[31:0]);
  wire [9:0] ref_quad_high = quad_sum(ref_data_port[63:32]);
  wire [9:0] cur_quad_low  = quad_sum(cur_data_port[31:0]);
  wire [9:0] cur_quad_high = quad_sum(cur_data_port[63:32]);

  wire ref_hold_clk;
  wire cur_hold_clk;

  clock_gate u_ref_hold_gate (
    .clk         (clk),
    .enable      (ref_valid_port),
    .test_enable (scan_mode),
    .gated_clk   (ref_hold_clk)
  );

  clock_gate u_cur_hold_gate (
    .clk         (clk),
    .enable      (cur_valid_port),
    .test_enable (scan_mode),
    .gated_clk   (cur_hold_clk)
  );

  always @(posedge ref_hold_clk) begin
    ref_hold     <= ref_data_port;
    ref_sum_low  <= ref_quad_low;
    ref_sum_high <= ref_quad_high;
  end

  always @(posedge cur_hold_clk) begin
    cur_hold     <= cur_data_port;
    cur_sum_low  <= cur_quad_low;
    cur_sum_high <= cur_quad_high;
  end

  // ==========================================================================
  // Window bank writes
  // ==========================================================================

  reg  [7:0]  bank_write;
  reg  [7:0]  bank_address;
  reg  [63:0] bank_data;

  // Bank b takes quad b[0] of a beat when b[2] is slot[0] and b[1] is half
  wire [7:0]  slot_banks = ref_slot[0] ? 8'hf0 : 8'h0f;
  wire [7:0]  half_banks = ref_half ? 8'hcc : 8'h33;

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n)
      bank_write <= 8'd0;
    else
      bank_write <= {8{ref_write}} & slot_banks & half_banks;
  end

  wire ref_write_clk;

  clock_gate u_ref_write_gate (
    .clk         (clk),
    .enable      (ref_write),
    .test_enable (scan_mode),
    .gated_clk   (ref_write_clk)
  );

  always @(posedge ref_write_clk) begin
    bank_address <= {ref_row, ref_slot[2:1]};
    bank_data    <= ref_hold;
  end

  // ==========================================================================
  // Reference decimator
  // ==========================================================================

  wire [7:0] ref_mean_low;
  wire [7:0] ref_mean_high;

  me_window_decimator u_ref_decimator (
    .clk       (clk),
    .enable    (ref_write),
    .first_row (ref_row[1:0] == 2'd0),
    .half      (ref_half),
    .sum_low   (ref_sum_low),
    .sum_high  (ref_sum_high),
    .mean_low  (ref_mean_low),
    .mean_high (ref_mean_high)
  );

  reg         coarse_write;
  reg  [7:0]  coarse_address;
  reg  [15:0] coarse_data;

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n)
      coarse_write <= 1'b0;
    else
      coarse_write <= ref_write && (ref_row[1:0] == 2'd3);
  end

  always @(posedge ref_write_clk) begin
    coarse_address <= {ref_row[5:2], ref_slot, ref_half};
    coarse_data    <= {ref_mean_high, ref_mean_low};
  end

  // ==========================================================================
  // Current block decimator
  // ==========================================================================

  wire [7:0]   cur_mean_low;
  wire [7:0]   cur_mean_high;
  reg  [127:0] cur_coarse;

  me_window_decimator u_cur_decimator (
    .clk       (clk),
    .enable    (cur_write),
    .first_row (cur_index[2:1] == 2'd0),
    .half      (cur_index[0]),
    .sum_low   (cur_sum_low),
    .sum_high  (cur_sum_high),
    .mean_low  (cur_mean_low),
    .mean_high (cur_mean_high)
  );

  // Q(i, j) sits in byte 4j+i, with j = beat[4:3] and i = 2 beat[0] + k.
  // Each pair has its own write enable, because the slang front end wrote
  // every pair to bits 15:0 when the index was a concatenation.
  wire [2:0] cur_pair = {cur_index[4:3], cur_index[0]};
  wire       cur_mean_clk;

  clock_gate u_cur_mean_gate (
    .clk         (clk),
    .enable      (cur_write && (cur_index[2:1] == 2'd3)),
    .test_enable (scan_mode),
    .gated_clk   (cur_mean_clk)
  );

  genvar pair;
  generate
    for (pair = 0; pair < 8; pair = pair + 1) begin : g_cur_pair
      always @(posedge cur_mean_clk) begin
        if (cur_pair == pair)
          cur_coarse[16*pair +: 16] <= {cur_mean_high, cur_mean_low};
      end
    end
  endgenerate

  // ==========================================================================
  // Coarse window and search
  // ==========================================================================

  // The last current beat reaches cur_coarse two cycles after coarse_start
  // can first come, so the search starts that much later.
  reg  [1:0]  coarse_delay;

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n)
      coarse_delay <= 2'd0;
    else
      coarse_delay <= {coarse_delay[0], coarse_start};
  end

  wire        coarse_read;
  wire [7:0]  coarse_read_address;
  wire [15:0] coarse_read_data;
  wire        hit_valid;
  wire [4:0]  hit1_x;
  wire [3:0]  hit1_y;
  wire [4:0]  hit2_x;
  wire [3:0]  hit2_y;

  sram_2p_256x16 u_coarse (
    .clk         (clk),
    .test_enable (scan_mode),
    .wr_en       (coarse_write),
    .wr_addr     (coarse_address),
    .wr_data     (coarse_data),
    .rd_en       (coarse_read),
    .rd_addr     (coarse_read_address),
    .rd_data     (coarse_read_data)
  );

  me_coarse_search u_coarse_search (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_mode    (scan_mode),
    .mb_start     (mb_start),
    .mb_slot      (mb_slot),
    .coarse_start (coarse_delay[1]),
    .cur_coarse   (cur_coarse),
    .rd_en        (coarse_read),
    .rd_addr      (coarse_read_address),
    .rd_data      (coarse_read_data),
    .hit_valid    (hit_valid),
    .hit1_x       (hit1_x),
    .hit1_y       (hit1_y),
    .hit2_x       (hit2_x),
    .hit2_y       (hit2_y)
  );

  // ==========================================================================
  // Group table and read sequencer
  // ==========================================================================

  wire        phase_start;
  wire        search_buffer;
  wire        group_step;
  wire [6:0]  group_x0;
  wire [5:0]  group_y0;
  wire [7:0]  read_banks;
  wire [5:0]  read_row;
  wire [15:0] read_group;
  wire        current_read;
  wire [4:0]  current_word;
  wire [33:0] read_tag;

  me_window_groups #(
    .SAD_CANDIDATES (SAD_CANDIDATES)
  ) u_groups (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .hit_valid    (hit_valid),
    .hit1_x       (hit1_x),
    .hit1_y       (hit1_y),
    .hit2_x       (hit2_x),
    .hit2_y       (hit2_y),
    .start        (phase_start),
    .pred_nearest (pred_nearest),
    .pred_near    (pred_near),
    .pred_best    (pred_best),
    .step         (group_step),
    .group_x0     (group_x0),
    .group_y0     (group_y0)
  );

  me_window_reader #(
    .SAD_CANDIDATES (SAD_CANDIDATES)
  ) u_reader (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .hit_valid     (hit_valid),
    .pred_valid    (pred_valid),
    .mb_slot       (mb_slot),
    .mb_buffer     (mb_buffer),
    .phase_start   (phase_start),
    .search_buffer (search_buffer),
    .group_step    (group_step),
    .group_x0      (group_x0),
    .group_y0      (group_y0),
    .sub_request   (sub_request),
    .sub_vector    (sub_vector),
    .sub_ready     (sub_ready),
    .read_banks    (read_banks),
    .read_row      (read_row),
    .read_group    (read_group),
    .current_read  (current_read),
    .current_word  (current_word),
    .read_tag      (read_tag)
  );

  // Row limits for reads beyond the frame, unused in this revision
  /* verilator lint_off UNUSEDSIGNAL */
  reg  [7:0]  search_mb_y;
  reg  [7:0]  search_height_mb;
  reg         search_edge_clamp;
  /* verilator lint_on UNUSEDSIGNAL */

  always @(posedge clk) begin
    if (phase_start) begin
      search_mb_y       <= mb_y;
      search_height_mb  <= frame_height_mb;
      search_edge_clamp <= mb_edge_clamp;
    end
  end

  // ==========================================================================
  // Window banks
  // ==========================================================================

  wire [255:0] window_data;

  sram_2p_256x32 u_bank_0 (
    .clk         (clk),
    .test_enable (scan_mode),
    .wr_en       (bank_write[0]),
    .wr_addr     (bank_address),
    .wr_data     (bank_data[31:0]),
    .rd_en       (read_banks[0]),
    .rd_addr     ({read_row, read_group[1:0]}),
    .rd_data     (window_data[31:0])
  );

  sram_2p_256x32 u_bank_1 (
    .clk         (clk),
    .test_enable (scan_mode),
    .wr_en       (bank_write[1]),
    .wr_addr     (bank_address),
    .wr_data     (bank_data[63:32]),
    .rd_en       (read_banks[1]),
    .rd_addr     ({read_row, read_group[3:2]}),
    .rd_data     (window_data[63:32])
  );

  sram_2p_256x32 u_bank_2 (
    .clk         (clk),
    .test_enable (scan_mode),
    .wr_en       (bank_write[2]),
    .wr_addr     (bank_address),
    .wr_data     (bank_data[31:0]),
    .rd_en       (read_banks[2]),
    .rd_addr     ({read_row, read_group[5:4]}),
    .rd_data     (window_data[95:64])
  );

  sram_2p_256x32 u_bank_3 (
    .clk         (clk),
    .test_enable (scan_mode),
    .wr_en       (bank_write[3]),
    .wr_addr     (bank_address),
    .wr_data     (bank_data[63:32]),
    .rd_en       (read_banks[3]),
    .rd_addr     ({read_row, read_group[7:6]}),
    .rd_data     (window_data[127:96])
  );

  sram_2p_256x32 u_bank_4 (
    .clk         (clk),
    .test_enable (scan_mode),
    .wr_en       (bank_write[4]),
    .wr_addr     (bank_address),
    .wr_data     (bank_data[31:0]),
    .rd_en       (read_banks[4]),
    .rd_addr     ({read_row, read_group[9:8]}),
    .rd_data     (window_data[159:128])
  );

  sram_2p_256x32 u_bank_5 (
    .clk         (clk),
    .test_enable (scan_mode),
    .wr_en       (bank_write[5]),
    .wr_addr     (bank_address),
    .wr_data     (bank_data[63:32]),
    .rd_en       (read_banks[5]),
    .rd_addr     ({read_row, read_group[11:10]}),
    .rd_data     (window_data[191:160])
  );

  sram_2p_256x32 u_bank_6 (
    .clk         (clk),
    .test_enable (scan_mode),
    .wr_en       (bank_write[6]),
    .wr_addr     (bank_address),
    .wr_data     (bank_data[31:0]),
    .rd_en       (read_banks[6]),
    .rd_addr     ({read_row, read_group[13:12]}),
    .rd_data     (window_data[223:192])
  );

  sram_2p_256x32 u_bank_7 (
    .clk         (clk),
    .test_enable (scan_mode),
    .wr_en       (bank_write[7]),
    .wr_addr     (bank_address),
    .wr_data     (bank_data[63:32]),
    .rd_en       (read_banks[7]),
    .rd_addr     ({read_row, read_group[15:14]}),
    .rd_data     (window_data[255:224])
  );

  // ==========================================================================
  // Current buffers
  // ==========================================================================

  reg  [1:0]  current_enable;
  reg  [1:0]  current_write;
  reg  [4:0]  current_address_0;
  reg  [4:0]  current_address_1;
  reg  [63:0] current_store;
  wire [63:0] current_data_0;
  wire [63:0] current_data_1;

  // A write wins over a read, which only a stream error can collide with
  wire        store_0 = cur_write && !cur_buffer;
  wire        store_1 = cur_write && cur_buffer;
  wire        fetch_0 = current_read && !search_buffer;
  wire        fetch_1 = current_read && search_buffer;

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      current_enable <= 2'd0;
      current_write  <= 2'd0;
    end else begin
      current_enable <= {store_1 || fetch_1, store_0 || fetch_0};
      current_write  <= {store_1, store_0};
    end
  end

  always @(posedge clk) begin
    if (store_0 || fetch_0)
      current_address_0 <= store_0 ? cur_index : current_word;
    if (store_1 || fetch_1)
      current_address_1 <= store_1 ? cur_index : current_word;
  end

  wire cur_write_clk;

  clock_gate u_cur_write_gate (
    .clk         (clk),
    .enable      (cur_write),
    .test_enable (scan_mode),
    .gated_clk   (cur_write_clk)
  );

  always @(posedge cur_write_clk)
    current_store <= cur_hold;

  sram_1p_64x64 u_current_0 (
    .clk         (clk),
    .test_enable (scan_mode),
    .enable      (current_enable[0]),
    .write       (current_write[0]),
    .address     ({1'b0, current_address_0}),
    .wr_data     (current_store),
    .rd_data     (current_data_0)
  );

  sram_1p_64x64 u_current_1 (
    .clk         (clk),
    .test_enable (scan_mode),
    .enable      (current_enable[1]),
    .write       (current_write[1]),
    .address     ({1'b0, current_address_1}),
    .wr_data     (current_store),
    .rd_data     (current_data_1)
  );

  // ==========================================================================
  // Alignment and row outputs
  // ==========================================================================

  wire [4:0]   out_row;
  wire         out_side;
  wire [127:0] current_row;
  wire [8*(SAD_CANDIDATES+15)-1:0] samples;

  me_window_align #(
    .SAD_CANDIDATES (SAD_CANDIDATES)
  ) u_align (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_mode    (scan_mode),
    .window_data  (window_data),
    .current_data (search_buffer ? current_data_1 : current_data_0),
    .read_tag     (read_tag),
    .fs_valid     (fs_valid),
    .ss_valid     (ss_valid),
    .row          (out_row),
    .side         (out_side),
    .last         (fs_last),
    .x0           (fs_x0),
    .y0           (fs_y0),
    .frac_x       (ss_frac_x),
    .frac_y       (ss_frac_y),
    .samples      (samples),
    .current_row  (current_row)
  );

  assign fs_group = out_side;
  assign fs_row   = out_row[3:0];
  assign fs_ref   = samples;
  assign fs_cur   = current_row;
  assign ss_row   = out_row;
  assign ss_half  = out_side;
  assign ss_ref   = samples[103:0];
  assign ss_cur   = current_row[127:64];

endmodule
