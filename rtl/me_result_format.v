// ============================================================================
// me_result_format.v  Result beats and result port registers
// ============================================================================

module me_result_format #(
  parameter RESULT_LEAD = 2
) (
  input             clk,
  input             rst_n,
  input             result_start,
  input      [7:0]  mb_x,
  input      [7:0]  mb_y,
  input      [2:0]  mode,
  input      [1:0]  mode16,
  input      [1:0]  split,
  input      [16:0] cost16,
  input      [19:0] mv16,
  input      [17:0] cost_split,
  input      [15:0] sad16,
  input      [19:0] best,
  input      [24*15-1:0] partitions,
  output reg        res_valid,
  output reg [63:0] res_data
);

  // --------------------------------------------------------------------------
  // Start delay, so that beat 0 is on the port RESULT_LEAD cycles after
  // result_start
  // --------------------------------------------------------------------------

  wire begin_beats;

  generate
    if (RESULT_LEAD > 2) begin : g_delay
      reg [RESULT_LEAD-3:0] delay;
      integer               i;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          delay <= {(RESULT_LEAD-2){1'b0}};
        end else begin
          delay[0] <= result_start;
          for (i = 1; i < RESULT_LEAD - 2; i = i + 1)
            delay[i] <= delay[i-1];
        end
      end

      assign begin_beats = delay[RESULT_LEAD-3];
    end else begin : g_direct
      assign begin_beats = result_start;
    end
  endgenerate

  reg       sending;
  reg [2:0] beat;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending <= 1'b0;
      beat <= 3'd0;
    end else if (begin_beats) begin
      sending <= 1'b1;
      beat <= 3'd0;
    end else if (sending) begin
      if (beat == 3'd5)
        sending <= 1'b0;
      beat <= beat + 3'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Block entries of the best split
  // --------------------------------------------------------------------------

  function [4:0] partition_of;
    input [1:0] split_type;
    input [3:0] block;
    begin
      case (split_type)
        2'd0:    partition_of = block[3] ? 5'd17 : 5'd16;
        2'd1:    partition_of = block[1] ? 5'd19 : 5'd18;
        2'd2:    partition_of = 5'd20 + {3'd0, block[3], block[1]};
        default: partition_of = {1'b0, block};
      endcase
    end
  endfunction

  function first_of;
    input [1:0] split_type;
    input [3:0] block;
    begin
      case (split_type)
        2'd0:    first_of = (block[2:0] == 3'd0);
        2'd1:    first_of = (block[3:2] == 2'd0) && (block[0] == 1'b0);
        2'd2:    first_of = (block[2] == 1'b0) && (block[0] == 1'b0);
        default: first_of = 1'b1;
      endcase
    end
  endfunction

  reg [63:0] row_word;
  reg [3:0]  block;
  reg [14:0] entry;
  integer    column;

  always @* begin
    row_word = 64'd0;
    for (column = 0; column < 4; column = column + 1) begin
      block = {beat[1:0] - 2'd2, column[1:0]};
      entry = partitions[15*partition_of(split, block) +: 15];
      row_word[16*column +: 16] = {first_of(split, block), entry};
    end
  end

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------

  reg [63:0] word;

  always @* begin
    case (beat)
      3'd0:    word = {mb_y, mb_x, mode, mode16, split, 1'b0, 3'd0, cost16, mv16};
      3'd1:    word = {2'd0, cost_split, sad16, 8'd0, best};
      default: word = row_word;
    endcase
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_data <= 64'd0;
    end else begin
      res_valid <= sending;
      res_data <= sending ? word : 64'd0;
    end
  end

endmodule
