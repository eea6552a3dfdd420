// Integer and FP32 converters

module vtl_fp_cvt (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              in_valid,
  input  logic              to_int,
  input  logic [31:0]       operand,
  input  logic signed [7:0] shift,
  output logic              out_valid,
  output logic [31:0]       result
);

  // Take the integer magnitude
  logic        int_sign;
  logic [31:0] int_magnitude;
  logic [4:0]  int_zeros;
  logic        int_zero;
  logic [31:0] int_normalized;

  assign int_sign = operand[31];
  assign int_magnitude = (operand ^ {32{int_sign}}) + 32'(int_sign);

  vtl_fma_lzc #(
    .WIDTH (32)
  ) u_lzc (
    .value    (int_magnitude),
    .count    (int_zeros),
    .all_zero (int_zero)
  );

  assign int_normalized = int_magnitude << int_zeros;

  // Align the float significand
  // The shift input offsets the exponent of fp2int only, and int2fp ignores it.
  logic [7:0]        float_exp;
  logic [23:0]       float_significand;
  logic              float_zero;
  logic              float_nan;
  logic signed [9:0] float_scale;
  logic              float_saturate;
  logic              float_left;
  logic [4:0]        right_amount;
  logic [49:0]       right_shifted;
  logic [31:0]       float_magnitude;
  logic              float_guard;
  logic              float_sticky;

  assign float_exp = operand[30:23];
  assign float_significand = {1'b1, operand[22:0]};
  assign float_zero = float_exp == 8'd0;
  assign float_nan = float_exp == 8'hFF && operand[22:0] != 23'd0;
  assign float_scale = $signed({2'b0, float_exp}) + 10'(shift) - 10'sd150;
  assign float_saturate = float_exp == 8'hFF || float_scale >= 10'sd8;
  assign float_left = float_scale >= 10'sd0;
  assign right_amount = float_scale < -10'sd26 ? 5'd26 : 5'(-float_scale);
  assign right_shifted = {float_significand, 26'd0} >> right_amount;

  // Convert a NaN to 0 like a zero operand
  always_comb begin
    if (float_zero || float_nan) begin
      float_magnitude = '0;
      float_guard = 1'b0;
      float_sticky = 1'b0;
    end else if (float_left) begin
      float_magnitude = 32'(float_significand) << float_scale[2:0];
      float_guard = 1'b0;
      float_sticky = 1'b0;
    end else begin
      float_magnitude = 32'(right_shifted[49:26]);
      float_guard = right_shifted[25];
      float_sticky = |right_shifted[24:0];
    end
  end

  // Register stage 1
  logic        s1_valid;
  logic        s1_to_int;
  logic [31:0] s1_value;
  logic        s1_sign;
  logic        s1_zero;
  logic [4:0]  s1_zeros;
  logic        s1_guard;
  logic        s1_sticky;
  logic        s1_saturate;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_to_int <= 1'b0;
      s1_value <= '0;
      s1_sign <= 1'b0;
      s1_zero <= 1'b0;
      s1_zeros <= '0;
      s1_guard <= 1'b0;
      s1_sticky <= 1'b0;
      s1_saturate <= 1'b0;
    end else begin
      s1_valid <= in_valid;
      s1_to_int <= to_int;
      s1_value <= to_int ? float_magnitude : int_normalized;
      s1_sign <= operand[31];
      s1_zero <= to_int ? float_nan : int_zero;
      s1_zeros <= int_zeros;
      s1_guard <= float_guard;
      s1_sticky <= float_sticky;
      s1_saturate <= float_saturate & ~float_nan & ~float_zero;
    end
  end

  // Round the integer to 24 bits
  logic        int_round_up;
  logic [24:0] int_rounded;
  logic [7:0]  int_exp;
  logic [31:0] float_result;

  assign int_round_up = s1_value[7] & ((|s1_value[6:0]) | s1_value[8]);
  assign int_rounded = {1'b0, s1_value[31:8]} + 25'(int_round_up);
  assign int_exp = 8'd158 - 8'(s1_zeros) + 8'(int_rounded[24]);
  assign float_result = s1_zero ? 32'd0 : {s1_sign, int_exp, int_rounded[22:0]};

  // Round the float to an integer and apply the sign
  logic        float_round_up;
  logic [31:0] int_result;

  assign float_round_up = s1_guard & (s1_sticky | s1_value[0]);

  always_comb begin
    if (s1_zero) begin
      int_result = '0;
    end else if (s1_saturate) begin
      int_result = s1_sign ? 32'h80000000 : 32'h7FFFFFFF;
    end else begin
      int_result = (s1_value ^ {32{s1_sign}}) + 32'(float_round_up ^ s1_sign);
    end
  end

  // Register the result
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      result <= '0;
    end else begin
      out_valid <= s1_valid;
      result <= s1_to_int ? int_result : float_result;
    end
  end

endmodule
