// ============================================================================
// me_mv_rate.v  Coded length of one vector component
// ============================================================================

module me_mv_rate #(
  parameter ROW = 0
) (
  input  [9:0] magnitude,
  output [7:0] rate
);

  // --------------------------------------------------------------------------
  // Bit costs in eighths of a bit
  // --------------------------------------------------------------------------

  function [6:0] cost;
    input       one;
    input [7:0] p;
    begin
      case (p)
        8'd39 : cost = one ? 7'd2  : 7'd22;
        8'd74 : cost = one ? 7'd4  : 7'd14;
        8'd75 : cost = one ? 7'd4  : 7'd14;
        8'd119: cost = one ? 7'd7  : 7'd9;
        8'd128: cost = one ? 7'd8  : 7'd8;
        8'd129: cost = one ? 7'd8  : 7'd8;
        8'd130: cost = one ? 7'd8  : 7'd8;
        8'd132: cost = one ? 7'd8  : 7'd8;
        8'd140: cost = one ? 7'd9  : 7'd7;
        8'd145: cost = one ? 7'd10 : 7'd7;
        8'd146: cost = one ? 7'd10 : 7'd6;
        8'd147: cost = one ? 7'd10 : 7'd6;
        8'd148: cost = one ? 7'd10 : 7'd6;
        8'd156: cost = one ? 7'd11 : 7'd6;
        8'd162: cost = one ? 7'd12 : 7'd5;
        8'd164: cost = one ? 7'd12 : 7'd5;
        8'd170: cost = one ? 7'd13 : 7'd5;
        8'd172: cost = one ? 7'd13 : 7'd5;
        8'd178: cost = one ? 7'd14 : 7'd4;
        8'd180: cost = one ? 7'd14 : 7'd4;
        8'd203: cost = one ? 7'd18 : 7'd3;
        8'd204: cost = one ? 7'd18 : 7'd3;
        8'd206: cost = one ? 7'd19 : 7'd3;
        8'd214: cost = one ? 7'd21 : 7'd2;
        8'd225: cost = one ? 7'd24 : 7'd1;
        8'd228: cost = one ? 7'd26 : 7'd1;
        8'd230: cost = one ? 7'd26 : 7'd1;
        8'd235: cost = one ? 7'd29 : 7'd1;
        8'd236: cost = one ? 7'd29 : 7'd1;
        8'd239: cost = one ? 7'd31 : 7'd1;
        8'd254: cost = one ? 7'd56 : 7'd0;
        default: cost = 7'd0;
      endcase
    end
  endfunction

  // --------------------------------------------------------------------------
  // Probabilities of the component
  // --------------------------------------------------------------------------

  localparam [7:0] IS_SHORT = ROW ? 8'd162 : 8'd164;

  localparam [7:0] T0 = ROW ? 8'd225 : 8'd204;
  localparam [7:0] T1 = ROW ? 8'd146 : 8'd170;
  localparam [7:0] T2 = ROW ? 8'd172 : 8'd119;
  localparam [7:0] T3 = ROW ? 8'd147 : 8'd235;
  localparam [7:0] T4 = ROW ? 8'd214 : 8'd140;
  localparam [7:0] T5 = ROW ? 8'd39  : 8'd230;
  localparam [7:0] T6 = ROW ? 8'd156 : 8'd228;

  localparam [7:0] L0 = 8'd128;
  localparam [7:0] L1 = ROW ? 8'd129 : 8'd130;
  localparam [7:0] L2 = ROW ? 8'd132 : 8'd130;
  localparam [7:0] L3 = ROW ? 8'd75  : 8'd74;
  localparam [7:0] L4 = ROW ? 8'd145 : 8'd148;
  localparam [7:0] L5 = ROW ? 8'd178 : 8'd180;
  localparam [7:0] L6 = ROW ? 8'd206 : 8'd203;
  localparam [7:0] L7 = ROW ? 8'd239 : 8'd236;
  localparam [7:0] L8 = 8'd254;
  localparam [7:0] L9 = 8'd254;

  // --------------------------------------------------------------------------
  // Short form, magnitude below 8
  // --------------------------------------------------------------------------

  wire       bit2 = magnitude[2];
  wire       bit1 = magnitude[1];
  wire       bit0 = magnitude[0];
  wire [7:0] middle_p = bit2 ? T4 : T1;
  wire [7:0] leaf_p = bit2 ? (bit1 ? T6 : T5) : (bit1 ? T3 : T2);
  wire [7:0] sign_short = (magnitude[2:0] != 3'd0) ? 8'd8 : 8'd0;

  wire [7:0] short_rate = cost(1'b0, IS_SHORT)
                        + cost(bit2, T0)
                        + cost(bit1, middle_p)
                        + cost(bit0, leaf_p)
                        + sign_short;

  // --------------------------------------------------------------------------
  // Long form, bit 3 coded only above 15
  // --------------------------------------------------------------------------

  wire       above_15 = |magnitude[9:4];
  wire [6:0] bit3_cost = above_15 ? cost(magnitude[3], L3) : 7'd0;

  wire [7:0] long_rate = cost(1'b1, IS_SHORT)
                       + cost(magnitude[0], L0)
                       + cost(magnitude[1], L1)
                       + cost(magnitude[2], L2)
                       + cost(magnitude[9], L9)
                       + cost(magnitude[8], L8)
                       + cost(magnitude[7], L7)
                       + cost(magnitude[6], L6)
                       + cost(magnitude[5], L5)
                       + cost(magnitude[4], L4)
                       + bit3_cost
                       + 8'd8;

  assign rate = (magnitude[9:3] == 7'd0) ? short_rate : long_rate;

endmodule
