// FP32 arithmetic of the filter datapath

// A class keeps these functions out of line; inlined into the filter model's loops they make
// a bench too large to compile
class fp32;

  static function logic [31:0] one();
    return 32'h3F80_0000;
  endfunction

  // Bit length of a wide magnitude
  static function int wide_length(input logic [511:0] value);
    for (int chunk = 7; chunk >= 0; chunk--) begin
      if (value[64 * chunk +: 64] != 64'd0) begin
        for (int k = 63; k >= 0; k--) if (value[64 * chunk + k]) return 64 * chunk + k + 1;
      end
    end
    return 0;
  endfunction

  // Round sign * magnitude * 2^scale, nearest even, with results below 2^-126 flushed to zero
  static function logic [31:0] round(input bit sign, input logic [511:0] magnitude, input int scale);
    int length;
    int shift;
    int biased;
    logic [511:0] quotient;
    bit guard;
    bit sticky;
    length = wide_length(magnitude);
    if (length > 24) begin
      shift = length - 24;
      quotient = magnitude >> shift;
      guard = magnitude[shift - 1];
      sticky = shift > 1 && ((magnitude & ((512'd1 << (shift - 1)) - 512'd1)) != 512'd0);
      if (guard && (sticky || quotient[0])) quotient = quotient + 512'd1;
      if (quotient[24]) begin
        quotient = quotient >> 1;
        shift++;
      end
    end else begin
      shift = length - 24;
      quotient = magnitude << (24 - length);
    end
    biased = scale + shift + 150;
    if (biased < 1) return {sign, 31'd0};
    if (biased > 254) return {sign, 8'hFF, 23'd0};
    return {sign, 8'(biased), quotient[22:0]};
  endfunction

  // R = C + A*B, or C - A*B with sub set, rounded once
  static function logic [31:0] fused(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c,
                                     input bit sub);
    bit sign_p;
    bit inf_p;
    bit inf_c;
    bit zero_p;
    bit zero_c;
    int scale_p;
    int scale_c;
    int scale;
    logic [511:0] term_p;
    logic [511:0] term_c;
    logic [511:0] total;
    bit negative;
    longint unsigned product;
    sign_p = a[31] ^ b[31] ^ sub;

    // NaN, infinite and zero operands
    if ((a[30:23] == 8'hFF && a[22:0] != 0) || (b[30:23] == 8'hFF && b[22:0] != 0) ||
        (c[30:23] == 8'hFF && c[22:0] != 0)) return 32'h7FC0_0000;
    inf_p = (a[30:0] == 31'h7F80_0000) || (b[30:0] == 31'h7F80_0000);
    inf_c = (c[30:0] == 31'h7F80_0000);
    zero_p = (a[30:23] == 8'd0) || (b[30:23] == 8'd0);
    zero_c = (c[30:23] == 8'd0);
    if (inf_p && zero_p) return 32'h7FC0_0000;
    if (inf_p && inf_c && c[31] != sign_p) return 32'h7FC0_0000;
    if (inf_p) return {sign_p, 8'hFF, 23'd0};
    if (inf_c) return c;
    if (zero_p && zero_c) return {sign_p & c[31], 31'd0};
    if (zero_p) return c;

    // Exact sum on a common scale
    product = longint'({1'b1, a[22:0]}) * longint'({1'b1, b[22:0]});
    scale_p = int'(a[30:23]) + int'(b[30:23]) - 300;
    if (zero_c) begin
      scale_c = scale_p;
      term_c = '0;
    end else begin
      scale_c = int'(c[30:23]) - 150;
      term_c = 512'({1'b1, c[22:0]});
    end
    scale = scale_p < scale_c ? scale_p : scale_c;
    term_p = 512'(product) << (scale_p - scale);
    term_c = term_c << (scale_c - scale);
    if (sign_p == c[31] || zero_c) begin
      total = term_p + term_c;
      negative = sign_p;
    end else if (term_p >= term_c) begin
      total = term_p - term_c;
      negative = sign_p;
    end else begin
      total = term_c - term_p;
      negative = c[31];
    end
    if (total == '0) return 32'd0;
    return round(negative, total, scale);
  endfunction

  static function logic [31:0] fma(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    return fused(a, b, c, 1'b0);
  endfunction

  static function logic [31:0] fms(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    return fused(a, b, c, 1'b1);
  endfunction

  static function logic [31:0] pass(input logic [31:0] value);
    return fused(32'd0, 32'd0, value, 1'b0);
  endfunction

  // Seed table entry, rounded half up
  static function logic [7:0] seed_entry(input int index);
    int numerator;
    int denominator;
    int rounded;
    numerator = 256 * (255 - 2 * index);
    denominator = 257 + 2 * index;
    rounded = (2 * numerator + denominator) / (2 * denominator);
    return 8'(rounded > 255 ? 255 : rounded);
  endfunction

  // Reciprocal: the seed, then two Newton-Raphson steps unless the seed is flagged
  static function logic [31:0] recip(input logic [31:0] value, output bit flag);
    logic [31:0] y;
    logic [31:0] error;
    int exponent;
    exponent = int'(value[30:23]);
    flag = (exponent == 0 || exponent == 255);
    if (flag) return {value[31], 31'h7F7F_FFFF};
    if (253 - exponent < 1) begin
      y = {value[31], 31'd0};
    end else begin
      y = {value[31], 8'(253 - exponent), seed_entry(int'(value[22:16])), 15'd0};
    end
    for (int step = 0; step < 2; step++) begin
      error = fms(value, y, one());
      y = fma(y, error, y);
    end
    return y;
  endfunction

  // Signed integer to FP32, nearest even
  static function logic [31:0] from_int(input int value);
    longint magnitude;
    if (value == 0) return 32'd0;
    magnitude = value < 0 ? -longint'(value) : longint'(value);
    return round(value < 0, 512'(magnitude), 0);
  endfunction

  // FP32 to a signed integer, nearest even and saturating; NaN gives 0
  static function int to_int(input logic [31:0] value);
    longint magnitude;
    longint significand;
    longint remainder;
    longint half;
    int scale;
    if (value[30:23] == 8'd0) return 0;
    if (value[30:23] == 8'hFF) return value[22:0] != 0 ? 0 : (value[31] ? 32'h8000_0000 : 32'h7FFF_FFFF);
    significand = longint'({1'b1, value[22:0]});
    scale = int'(value[30:23]) - 150;
    if (scale > 8) return value[31] ? 32'h8000_0000 : 32'h7FFF_FFFF;
    if (scale >= 0) begin
      magnitude = significand << scale;
    end else if (scale < -40) begin
      magnitude = 0;
    end else begin
      magnitude = significand >> (-scale);
      remainder = significand & ((longint'(1) << (-scale)) - 1);
      half = longint'(1) << (-scale - 1);
      if (remainder > half || (remainder == half && magnitude[0])) magnitude++;
    end
    if (value[31]) magnitude = -magnitude;
    if (magnitude > 64'sd2147483647) return 32'h7FFF_FFFF;
    if (magnitude < -64'sd2147483648) return 32'h8000_0000;
    return int'(magnitude);
  endfunction

  // Ordering key of FMIN and FMAX
  static function logic [31:0] key(input logic [31:0] value);
    return value[31] ? ~value : (value | 32'h8000_0000);
  endfunction

endclass
