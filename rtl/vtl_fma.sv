// FP32 fused multiply-add

module vtl_fma (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic        sub,
  input  logic [31:0] c,
  output logic        out_valid,
  output logic [31:0] result,
  output logic        out_invalid,
  output logic        out_overflow
);

  // The sum window holds the addend significand at its top (bits 74:51 when
  // unshifted), the product in bits 48:1 and a sticky bit at bit 0. Bit 74
  // weighs 2^(top_exp - 127).
  localparam int WINDOW = 75;
  localparam int MAX_SHIFT = 74;

  // Classify A and B
  logic        a_zero;
  logic        a_inf;
  logic        a_nan;
  logic        b_zero;
  logic        b_inf;
  logic        b_nan;
  logic [23:0] a_significand;
  logic [23:0] b_significand;
  logic [47:0] tree_sum;
  logic [47:0] tree_carry;

  assign a_zero = a[30:23] == 8'd0;
  assign a_inf = a[30:23] == 8'hFF && a[22:0] == 23'd0;
  assign a_nan = a[30:23] == 8'hFF && a[22:0] != 23'd0;
  assign b_zero = b[30:23] == 8'd0;
  assign b_inf = b[30:23] == 8'hFF && b[22:0] == 23'd0;
  assign b_nan = b[30:23] == 8'hFF && b[22:0] != 23'd0;
  assign a_significand = a_zero ? 24'd0 : {1'b1, a[22:0]};
  assign b_significand = b_zero ? 24'd0 : {1'b1, b[22:0]};

  vtl_fma_tree u_tree (
    .multiplicand (a_significand),
    .multiplier   (b_significand),
    .sum          (tree_sum),
    .carry        (tree_carry)
  );

  // Register stage 1
  logic        s1_valid;
  logic [47:0] s1_sum;
  logic [47:0] s1_carry;
  logic [8:0]  s1_exp_sum;
  logic        s1_zero;
  logic        s1_inf;
  logic        s1_invalid;
  logic        s1_sign;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_sum <= '0;
      s1_carry <= '0;
      s1_exp_sum <= '0;
      s1_zero <= 1'b0;
      s1_inf <= 1'b0;
      s1_invalid <= 1'b0;
      s1_sign <= 1'b0;
    end else begin
      s1_valid <= in_valid;
      s1_sum <= tree_sum;
      s1_carry <= tree_carry;
      s1_exp_sum <= {1'b0, a[30:23]} + {1'b0, b[30:23]};
      s1_zero <= a_zero | b_zero;
      s1_inf <= a_inf | b_inf;
      s1_invalid <= a_nan | b_nan | (a_inf & b_zero) | (b_inf & a_zero);
      s1_sign <= a[31] ^ b[31] ^ sub;
    end
  end

  // Resolve the product and its window exponent
  logic        [47:0] product;
  logic signed [9:0]  product_top_exp;
  logic signed [9:0]  product_limit_exp;

  assign product = s1_sum + s1_carry;
  assign product_top_exp = s1_zero ? 10'sd0 : $signed({1'b0, s1_exp_sum}) - 10'sd100;
  assign product_limit_exp = product_top_exp - 10'(MAX_SHIFT);

  // Register stage 2
  logic               s2_valid;
  logic        [47:0] s2_product;
  logic signed [9:0]  s2_top_exp;
  logic signed [9:0]  s2_limit_exp;
  logic               s2_inf;
  logic               s2_invalid;
  logic               s2_sign;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_product <= '0;
      s2_top_exp <= '0;
      s2_limit_exp <= '0;
      s2_inf <= 1'b0;
      s2_invalid <= 1'b0;
      s2_sign <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s2_product <= product;
      s2_top_exp <= product_top_exp;
      s2_limit_exp <= product_limit_exp;
      s2_inf <= s1_inf;
      s2_invalid <= s1_invalid;
      s2_sign <= s1_sign;
    end
  end

  // Classify C
  logic        c_zero;
  logic        c_inf;
  logic        c_nan;
  logic [23:0] c_significand;

  assign c_zero = c[30:23] == 8'd0;
  assign c_inf = c[30:23] == 8'hFF && c[22:0] == 23'd0;
  assign c_nan = c[30:23] == 8'hFF && c[22:0] != 23'd0;
  assign c_significand = c_zero ? 24'd0 : {1'b1, c[22:0]};

  // Find the addend shift
  logic signed [9:0] c_exp;
  logic        [6:0] shift_amount;
  logic              shift_negative;
  logic              shift_saturated;
  logic signed [9:0] top_exp;

  assign c_exp = $signed({2'b0, c[30:23]});
  assign shift_amount = s2_top_exp[6:0] - c[29:23];
  assign shift_negative = s2_top_exp < c_exp;
  assign shift_saturated = s2_limit_exp > c_exp;
  assign top_exp = (shift_negative && !c_zero) ? c_exp : s2_top_exp;

  // Align the addend
  // Shift by the low difference bits and clamp behind the shifter, so that
  // the range compares run beside the shifter instead of in front of it.
  logic [WINDOW+22:0] addend_shifted;
  logic [WINDOW-1:0]  addend_window;
  logic [WINDOW-1:0]  product_window;

  assign addend_shifted = {c_significand, {(WINDOW - 1){1'b0}}} >> shift_amount;

  always_comb begin
    if (shift_negative) begin
      addend_window = {c_significand, {(WINDOW - 24){1'b0}}};
    end else if (shift_saturated) begin
      addend_window = {{(WINDOW - 1){1'b0}}, ~c_zero};
    end else begin
      addend_window = {addend_shifted[WINDOW+22:24], |addend_shifted[23:0]};
    end
  end

  assign product_window = {26'd0, s2_product, 1'b0};

  // Add and subtract both ways
  // All three sums run in parallel and the effective operation only selects
  // behind them, because its fan-out to every window bit costs a buffer tree.
  logic              effective_sub;
  logic [WINDOW-1:0] magnitude_sum;
  logic [WINDOW:0]   product_minus_addend;
  logic [WINDOW-1:0] addend_minus_product;
  logic [WINDOW-1:0] magnitude;
  logic              magnitude_sign;

  assign effective_sub = s2_sign ^ c[31];
  assign magnitude_sum = product_window + addend_window;
  assign product_minus_addend = {1'b0, product_window} - {1'b0, addend_window};
  assign addend_minus_product = addend_window - product_window;

  always_comb begin
    if (!effective_sub) begin
      magnitude = magnitude_sum;
      magnitude_sign = s2_sign;
    end else if (product_minus_addend[WINDOW]) begin
      magnitude = addend_minus_product;
      magnitude_sign = c[31];
    end else begin
      magnitude = product_minus_addend[WINDOW-1:0];
      magnitude_sign = s2_sign;
    end
  end

  // Register stage 3
  logic               s3_valid;
  logic [WINDOW-1:0]  s3_magnitude;
  logic               s3_sign;
  logic signed [9:0]  s3_top_exp;
  logic               s3_effective_sub;
  logic               s3_invalid;
  logic               s3_inf;
  logic               s3_inf_sign;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_magnitude <= '0;
      s3_sign <= 1'b0;
      s3_top_exp <= '0;
      s3_effective_sub <= 1'b0;
      s3_invalid <= 1'b0;
      s3_inf <= 1'b0;
      s3_inf_sign <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      s3_magnitude <= magnitude;
      s3_sign <= magnitude_sign;
      s3_top_exp <= top_exp;
      s3_effective_sub <= effective_sub;
      s3_invalid <= s2_invalid | c_nan | (s2_inf & c_inf & effective_sub);
      s3_inf <= s2_inf | c_inf;
      s3_inf_sign <= s2_inf ? s2_sign : c[31];
    end
  end

  // Count leading zeros
  logic [6:0] leading_zeros;
  logic       magnitude_zero;

  vtl_fma_lzc #(
    .WIDTH (WINDOW)
  ) u_lzc (
    .value    (s3_magnitude),
    .count    (leading_zeros),
    .all_zero (magnitude_zero)
  );

  // Normalize and collect the sticky bit
  logic [WINDOW-1:0] normalized;
  logic [WINDOW-1:0] sticky_mask;
  logic              normalized_sticky;
  logic signed [9:0] normalized_exp;

  assign normalized = s3_magnitude << leading_zeros;
  assign sticky_mask = {WINDOW{1'b1}} >> (8'(leading_zeros) + 8'd25);
  assign normalized_sticky = |(s3_magnitude & sticky_mask);
  assign normalized_exp = s3_top_exp - $signed({3'b0, leading_zeros});

  // Register stage 4
  logic               s4_valid;
  logic [23:0]        s4_significand;
  logic               s4_guard;
  logic               s4_sticky;
  logic signed [9:0]  s4_exp;
  logic               s4_sign;
  logic               s4_zero;
  logic               s4_effective_sub;
  logic               s4_invalid;
  logic               s4_inf;
  logic               s4_inf_sign;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
      s4_significand <= '0;
      s4_guard <= 1'b0;
      s4_sticky <= 1'b0;
      s4_exp <= '0;
      s4_sign <= 1'b0;
      s4_zero <= 1'b0;
      s4_effective_sub <= 1'b0;
      s4_invalid <= 1'b0;
      s4_inf <= 1'b0;
      s4_inf_sign <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
      s4_significand <= normalized[WINDOW-1:WINDOW-24];
      s4_guard <= normalized[WINDOW-25];
      s4_sticky <= normalized_sticky;
      s4_exp <= normalized_exp;
      s4_sign <= s3_sign;
      s4_zero <= magnitude_zero;
      s4_effective_sub <= s3_effective_sub;
      s4_invalid <= s3_invalid;
      s4_inf <= s3_inf;
      s4_inf_sign <= s3_inf_sign;
    end
  end

  // Round to nearest even
  logic              round_up;
  logic [24:0]       rounded;
  logic signed [9:0] rounded_exp;
  logic              overflow;
  logic              underflow;

  assign round_up = s4_guard & (s4_sticky | s4_significand[0]);
  assign rounded = {1'b0, s4_significand} + 25'(round_up);
  assign rounded_exp = s4_exp + $signed({9'b0, rounded[24]});
  assign overflow = rounded_exp > 10'sd254;
  assign underflow = rounded_exp < 10'sd1;

  // Select special results
  logic [31:0] final_result;
  logic        final_overflow;

  always_comb begin
    final_overflow = 1'b0;
    if (s4_invalid) begin
      final_result = 32'h7FC00000;
    end else if (s4_inf) begin
      final_result = {s4_inf_sign, 8'hFF, 23'd0};
    end else if (s4_zero) begin
      final_result = {s4_sign & ~s4_effective_sub, 31'd0};
    end else if (overflow) begin
      final_result = {s4_sign, 8'hFF, 23'd0};
      final_overflow = 1'b1;
    end else if (underflow) begin
      final_result = {s4_sign, 31'd0};
    end else begin
      final_result = {s4_sign, rounded_exp[7:0], rounded[22:0]};
    end
  end

  // Register the result
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      result <= '0;
      out_invalid <= 1'b0;
      out_overflow <= 1'b0;
    end else begin
      out_valid <= s4_valid;
      result <= final_result;
      out_invalid <= s4_invalid;
      out_overflow <= final_overflow;
    end
  end

endmodule
