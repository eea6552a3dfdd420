// Significand multiplier tree

module vtl_fma_tree (
  input  logic [23:0] multiplicand,
  input  logic [23:0] multiplier,
  output logic [47:0] sum,
  output logic [47:0] carry
);

  localparam int ROWS = 24;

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

  logic [47:0] rows [DEPTH+1][ROWS];

  // Form the partial products
  for (genvar row = 0; row < ROWS; row++) begin : partial
    assign rows[0][row] = multiplier[row] ? (48'(multiplicand) << row) : '0;
  end

  // Compress three rows into two at every level
  for (genvar level = 0; level < DEPTH; level++) begin : compress
    localparam int IN_ROWS = rows_after(level);
    localparam int GROUPS = IN_ROWS / 3;
    localparam int REST = IN_ROWS % 3;

    for (genvar group = 0; group < GROUPS; group++) begin : adder
      logic [47:0] x;
      logic [47:0] y;
      logic [47:0] z;
      assign x = rows[level][3*group];
      assign y = rows[level][3*group+1];
      assign z = rows[level][3*group+2];
      assign rows[level+1][2*group] = x ^ y ^ z;
      assign rows[level+1][2*group+1] = ((x & y) | (x & z) | (y & z)) << 1;
    end

    for (genvar row = 0; row < REST; row++) begin : pass
      assign rows[level+1][2*GROUPS+row] = rows[level][3*GROUPS+row];
    end
  end

  assign sum = rows[DEPTH][0];
  assign carry = rows[DEPTH][1];

endmodule
