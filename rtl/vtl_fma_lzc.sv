// Leading-zero counter

module vtl_fma_lzc #(
  parameter int WIDTH = 75,
  parameter int COUNT_WIDTH = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]       value,
  output logic [COUNT_WIDTH-1:0] count,
  output logic                   all_zero
);

  localparam int LEVELS = COUNT_WIDTH;
  localparam int PADDED = 1 << LEVELS;

  logic [PADDED-1:0]  padded;
  logic               found [LEVELS+1][PADDED];
  logic [LEVELS-1:0]  zeros [LEVELS+1][PADDED];

  // Pad below the LSB so that the count is taken from the MSB
  assign padded = {value, {(PADDED - WIDTH){1'b0}}};

  // Seed the tree with single bits
  for (genvar i = 0; i < PADDED; i++) begin : leaf
    assign found[0][i] = padded[i];
    assign zeros[0][i] = '0;
  end

  // Merge neighbouring blocks, the upper one first
  for (genvar level = 0; level < LEVELS; level++) begin : merge
    for (genvar block = 0; block < (PADDED >> (level + 1)); block++) begin : node
      assign found[level+1][block] = found[level][2*block+1] | found[level][2*block];
      assign zeros[level+1][block] = found[level][2*block+1] ? zeros[level][2*block+1] : (zeros[level][2*block] | LEVELS'(1 << level));
    end
  end

  assign count = zeros[LEVELS][0];
  assign all_zero = ~found[LEVELS][0];

endmodule
