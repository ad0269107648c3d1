// ============================================================================
// me_band_queue.v  Band buffer and candidate slot sequencer
// ============================================================================

module me_band_queue #(
  parameter SAD_CANDIDATES = 4,
  parameter LANES = 1
) (
  input                           clk,
  input                           rst_n,
  input                           scan_mode,
  input                           clear,
  input                           ps_valid,
  input      [1:0]                ps_band,
  input      [6:0]                ps_x0,
  input      [5:0]                ps_y0,
  input      [48*SAD_CANDIDATES-1:0] ps_sad,
  input                           ps_last,
  output reg [LANES-1:0]          slot_valid,
  output reg [20*LANES-1:0]       slot_vector,
  output reg [1:0]                slot_band,
  output reg                      slot_group,
  output reg [1:0]                slot_index,
  output reg [48*LANES-1:0]       slot_sad,
  output reg                      slot_last
);

  localparam N = SAD_CANDIDATES;
  localparam SLOTS = (N + LANES - 1) / LANES;
  localparam WIDTH = 48 * N;
  localparam LAST_SLOT = SLOTS - 1;
  localparam LAST_CANDIDATE = N - 1;

  // --------------------------------------------------------------------------
  // Two band entries
  // --------------------------------------------------------------------------

  reg  [1:0]       entry_valid;
  reg              write_pointer;
  reg              read_pointer;
  reg  [2:0]       slot;
  reg              group;

  reg  [WIDTH-1:0] entry_sad_0;
  reg  [WIDTH-1:0] entry_sad_1;
  reg  [16:0]      entry_tag_0;
  reg  [16:0]      entry_tag_1;

  wire             write_0 = ps_valid & ~write_pointer;
  wire             write_1 = ps_valid & write_pointer;
  wire             clock_0;
  wire             clock_1;

  clock_gate u_gate_0 (
    .clk         (clk),
    .enable      (write_0),
    .test_enable (scan_mode),
    .gated_clk   (clock_0)
  );

  clock_gate u_gate_1 (
    .clk         (clk),
    .enable      (write_1),
    .test_enable (scan_mode),
    .gated_clk   (clock_1)
  );

  always @(posedge clock_0) begin
    entry_sad_0 <= ps_sad;
    entry_tag_0 <= {ps_last, group, ps_band, ps_y0, ps_x0};
  end

  always @(posedge clock_1) begin
    entry_sad_1 <= ps_sad;
    entry_tag_1 <= {ps_last, group, ps_band, ps_y0, ps_x0};
  end

  // --------------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------------

  wire             reading = entry_valid[read_pointer];
  wire             finishing = reading & (slot == LAST_SLOT[2:0]);
  wire [WIDTH-1:0] read_sad = read_pointer ? entry_sad_1 : entry_sad_0;
  wire [16:0]      read_tag = read_pointer ? entry_tag_1 : entry_tag_0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 2'b00;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      slot <= 3'd0;
      group <= 1'b0;
    end else if (clear) begin
      entry_valid <= 2'b00;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      slot <= 3'd0;
      group <= 1'b0;
    end else begin
      if (ps_valid) begin
        write_pointer <= ~write_pointer;
        group <= ~group;
      end
      entry_valid[0] <= write_0 | (entry_valid[0] & ~(finishing & ~read_pointer));
      entry_valid[1] <= write_1 | (entry_valid[1] & ~(finishing & read_pointer));
      if (finishing) begin
        read_pointer <= ~read_pointer;
        slot <= 3'd0;
      end else if (reading) begin
        slot <= slot + 3'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Slot registers
  // --------------------------------------------------------------------------

  integer              lane;
  integer              number;
  reg [6:0]            column;
  reg [2:0]            candidate;
  reg [LANES-1:0]      next_valid;
  reg [20*LANES-1:0]   next_vector;
  reg [48*LANES-1:0]   next_sad;

  always @* begin
    for (lane = 0; lane < LANES; lane = lane + 1) begin
      number = slot * LANES + lane;
      next_valid[lane] = reading & (number < N);
      candidate = (number < N) ? number[2:0] : LAST_CANDIDATE[2:0];
      column = read_tag[6:0] + {4'd0, candidate};
      next_vector[20*lane +: 20] = {read_tag[12], read_tag[12], read_tag[12:7], 2'b00,
                                    column[6], column, 2'b00};
      next_sad[48*lane +: 48] = read_sad[48*candidate +: 48];
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= {LANES{1'b0}};
      slot_last <= 1'b0;
    end else begin
      slot_valid <= next_valid;
      slot_last <= finishing & read_tag[16];
    end
  end

  always @(posedge clk) begin
    slot_band <= read_tag[14:13];
    slot_group <= read_tag[15];
    slot_index <= slot[1:0];
    slot_vector <= next_vector;
    slot_sad <= next_sad;
  end

endmodule
