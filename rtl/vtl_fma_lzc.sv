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

  // Build the tree from single bits, merging neighbouring blocks upwards
  for (genvar level = 0; level <= LEVELS; level++) begin : tier
    localparam int NODES = PADDED >> level;

    logic [NODES-1:0]             found;
    logic [NODES-1:0][LEVELS-1:0] zeros;

    if (level == 0) begin : leaf
      // Pad below the LSB so that the count is taken from the MSB
      assign found = {value, {(PADDED - WIDTH){1'b0}}};
      assign zeros = '0;
    end else begin : merge
      for (genvar block = 0; block < NODES; block++) begin : node
        logic upper_found;
        logic lower_found;

        assign upper_found = tier[level-1].found[2*block+1];
        assign lower_found = tier[level-1].found[2*block];
        assign found[block] = upper_found | lower_found;
        assign zeros[block] = upper_found ? tier[level-1].zeros[2*block+1] : (tier[level-1].zeros[2*block] | LEVELS'(1 << (level - 1)));
      end
    end
  end

  assign count = tier[LEVELS].zeros[0];
  assign all_zero = ~tier[LEVELS].found[0];

endmodule
