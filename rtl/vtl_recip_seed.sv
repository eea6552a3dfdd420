// Reciprocal seed

module vtl_recip_seed (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [31:0] x,
  output logic        out_valid,
  output logic [31:0] seed,
  output logic        recip_flag
);

  // Look up eight mantissa bits of 2/(1.m) - 1
  // Entry i is min(255, round(256 * (2 / (1 + (i + 0.5) / 128) - 1))), which is
  // 256 * (255 - 2i) / (257 + 2i) rounded. The odd denominator leaves no ties.
  logic [6:0] index;
  logic [7:0] entry;

  assign index = x[22:16];

  always_comb begin
    case (index)
      7'd0  : entry = 8'd254;
      7'd1  : entry = 8'd250;
      7'd2  : entry = 8'd246;
      7'd3  : entry = 8'd242;
      7'd4  : entry = 8'd239;
      7'd5  : entry = 8'd235;
      7'd6  : entry = 8'd231;
      7'd7  : entry = 8'd228;
      7'd8  : entry = 8'd224;
      7'd9  : entry = 8'd221;
      7'd10 : entry = 8'd217;
      7'd11 : entry = 8'd214;
      7'd12 : entry = 8'd210;
      7'd13 : entry = 8'd207;
      7'd14 : entry = 8'd204;
      7'd15 : entry = 8'd201;
      7'd16 : entry = 8'd198;
      7'd17 : entry = 8'd194;
      7'd18 : entry = 8'd191;
      7'd19 : entry = 8'd188;
      7'd20 : entry = 8'd185;
      7'd21 : entry = 8'd182;
      7'd22 : entry = 8'd179;
      7'd23 : entry = 8'd177;
      7'd24 : entry = 8'd174;
      7'd25 : entry = 8'd171;
      7'd26 : entry = 8'd168;
      7'd27 : entry = 8'd165;
      7'd28 : entry = 8'd163;
      7'd29 : entry = 8'd160;
      7'd30 : entry = 8'd157;
      7'd31 : entry = 8'd155;
      7'd32 : entry = 8'd152;
      7'd33 : entry = 8'd150;
      7'd34 : entry = 8'd147;
      7'd35 : entry = 8'd145;
      7'd36 : entry = 8'd142;
      7'd37 : entry = 8'd140;
      7'd38 : entry = 8'd138;
      7'd39 : entry = 8'd135;
      7'd40 : entry = 8'd133;
      7'd41 : entry = 8'd131;
      7'd42 : entry = 8'd128;
      7'd43 : entry = 8'd126;
      7'd44 : entry = 8'd124;
      7'd45 : entry = 8'd122;
      7'd46 : entry = 8'd120;
      7'd47 : entry = 8'd117;
      7'd48 : entry = 8'd115;
      7'd49 : entry = 8'd113;
      7'd50 : entry = 8'd111;
      7'd51 : entry = 8'd109;
      7'd52 : entry = 8'd107;
      7'd53 : entry = 8'd105;
      7'd54 : entry = 8'd103;
      7'd55 : entry = 8'd101;
      7'd56 : entry = 8'd99;
      7'd57 : entry = 8'd97;
      7'd58 : entry = 8'd95;
      7'd59 : entry = 8'd94;
      7'd60 : entry = 8'd92;
      7'd61 : entry = 8'd90;
      7'd62 : entry = 8'd88;
      7'd63 : entry = 8'd86;
      7'd64 : entry = 8'd84;
      7'd65 : entry = 8'd83;
      7'd66 : entry = 8'd81;
      7'd67 : entry = 8'd79;
      7'd68 : entry = 8'd78;
      7'd69 : entry = 8'd76;
      7'd70 : entry = 8'd74;
      7'd71 : entry = 8'd73;
      7'd72 : entry = 8'd71;
      7'd73 : entry = 8'd69;
      7'd74 : entry = 8'd68;
      7'd75 : entry = 8'd66;
      7'd76 : entry = 8'd64;
      7'd77 : entry = 8'd63;
      7'd78 : entry = 8'd61;
      7'd79 : entry = 8'd60;
      7'd80 : entry = 8'd58;
      7'd81 : entry = 8'd57;
      7'd82 : entry = 8'd55;
      7'd83 : entry = 8'd54;
      7'd84 : entry = 8'd52;
      7'd85 : entry = 8'd51;
      7'd86 : entry = 8'd50;
      7'd87 : entry = 8'd48;
      7'd88 : entry = 8'd47;
      7'd89 : entry = 8'd45;
      7'd90 : entry = 8'd44;
      7'd91 : entry = 8'd43;
      7'd92 : entry = 8'd41;
      7'd93 : entry = 8'd40;
      7'd94 : entry = 8'd39;
      7'd95 : entry = 8'd37;
      7'd96 : entry = 8'd36;
      7'd97 : entry = 8'd35;
      7'd98 : entry = 8'd33;
      7'd99 : entry = 8'd32;
      7'd100: entry = 8'd31;
      7'd101: entry = 8'd30;
      7'd102: entry = 8'd28;
      7'd103: entry = 8'd27;
      7'd104: entry = 8'd26;
      7'd105: entry = 8'd25;
      7'd106: entry = 8'd23;
      7'd107: entry = 8'd22;
      7'd108: entry = 8'd21;
      7'd109: entry = 8'd20;
      7'd110: entry = 8'd19;
      7'd111: entry = 8'd18;
      7'd112: entry = 8'd16;
      7'd113: entry = 8'd15;
      7'd114: entry = 8'd14;
      7'd115: entry = 8'd13;
      7'd116: entry = 8'd12;
      7'd117: entry = 8'd11;
      7'd118: entry = 8'd10;
      7'd119: entry = 8'd9;
      7'd120: entry = 8'd8;
      7'd121: entry = 8'd7;
      7'd122: entry = 8'd6;
      7'd123: entry = 8'd5;
      7'd124: entry = 8'd4;
      7'd125: entry = 8'd3;
      7'd126: entry = 8'd2;
      7'd127: entry = 8'd1;
    endcase
  end

  // Form the seed exponent
  logic        operand_special;
  logic        seed_underflow;
  logic [7:0]  seed_exp;
  logic [31:0] next_seed;

  assign operand_special = x[30:23] == 8'd0 || x[30:23] == 8'hFF;
  assign seed_underflow = x[30:23] >= 8'd253;
  assign seed_exp = 8'd253 - x[30:23];

  // Select the largest finite value for a zero, infinite or NaN operand
  always_comb begin
    if (operand_special) begin
      next_seed = {x[31], 31'h7F7FFFFF};
    end else if (seed_underflow) begin
      next_seed = {x[31], 31'd0};
    end else begin
      next_seed = {x[31], seed_exp, entry, 15'd0};
    end
  end

  // Register the seed
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      seed <= '0;
      recip_flag <= 1'b0;
    end else begin
      out_valid <= in_valid;
      seed <= next_seed;
      recip_flag <= operand_special;
    end
  end

endmodule
