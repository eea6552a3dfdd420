// Significand multiplier tree

module vtl_fma_tree (
  input  logic [23:0] multiplicand,
  input  logic [23:0] multiplier,
  output logic [47:0] sum,
  output logic [47:0] carry
);

  localparam int ROWS = 13;

  function automatic int rows_after(int level);
    int rows;
    rows = ROWS;
    for (int step = 0; step < level; step++) begin
      rows = 2 * (rows / 3) + rows % 3;
    end
    return rows;
  endfunction

  function automatic int tree_depth();
    int depth;
    depth = 0;
    while (rows_after(depth) > 2) begin
      depth++;
    end
    return depth;
  endfunction

  localparam int DEPTH = tree_depth();

  // Recode the multiplier in radix-4 Booth digits
  logic [26:0]           multiplier_ext;
  logic [ROWS-1:0]       negative;
  logic [ROWS-1:0][47:0] partial;

  assign multiplier_ext = {2'b00, multiplier, 1'b0};

  // Select the partial products
  // Each row carries its own sign extension as leading constants and the
  // ones'-complement correction of the row below, so the sum is exact modulo
  // 2^48 without sign-extended rows.
  for (genvar digit = 0; digit < ROWS; digit++) begin : booth
    logic        one;
    logic        two;
    logic [24:0] magnitude;
    logic [24:0] selected;

    assign negative[digit] = multiplier_ext[2*digit+2];
    assign one = multiplier_ext[2*digit+1] ^ multiplier_ext[2*digit];
    assign two = (multiplier_ext[2*digit+2] & ~multiplier_ext[2*digit+1] & ~multiplier_ext[2*digit]) | (~multiplier_ext[2*digit+2] & multiplier_ext[2*digit+1] & multiplier_ext[2*digit]);
    assign magnitude = ({25{one}} & {1'b0, multiplicand}) | ({25{two}} & {multiplicand, 1'b0});
    assign selected = magnitude ^ {25{negative[digit]}};

    if (digit == 0) begin : first
      assign partial[digit] = 48'({~negative[digit], negative[digit], negative[digit], selected});
    end else if (digit < ROWS - 1) begin : middle
      assign partial[digit] = (48'({1'b1, ~negative[digit], selected}) << (2 * digit)) | (48'(negative[digit-1]) << (2 * digit - 2));
    end else begin : last
      assign partial[digit] = (48'(selected) << (2 * digit)) | (48'(negative[digit-1]) << (2 * digit - 2));
    end
  end

  // Compress three rows into two at every level
  for (genvar level = 0; level <= DEPTH; level++) begin : stage
    localparam int IN_ROWS = rows_after(level);

    logic [IN_ROWS-1:0][47:0] rows;

    if (level == 0) begin : products
      assign rows = partial;
    end else begin : compress
      localparam int GROUPS = rows_after(level - 1) / 3;
      localparam int REST = rows_after(level - 1) % 3;

      for (genvar group = 0; group < GROUPS; group++) begin : adder
        logic [47:0] x;
        logic [47:0] y;
        logic [47:0] z;

        assign x = stage[level-1].rows[3*group];
        assign y = stage[level-1].rows[3*group+1];
        assign z = stage[level-1].rows[3*group+2];
        assign rows[2*group] = x ^ y ^ z;
        assign rows[2*group+1] = ((x & y) | (x & z) | (y & z)) << 1;
      end

      for (genvar row = 0; row < REST; row++) begin : pass
        assign rows[2*GROUPS+row] = stage[level-1].rows[3*GROUPS+row];
      end
    end
  end

  assign sum = stage[DEPTH].rows[0];
  assign carry = stage[DEPTH].rows[1];

endmodule
