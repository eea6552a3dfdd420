// PHt register file

module vtl_cov_pht (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [4:0]  write_index,
  input  logic [31:0] write_data,
  input  logic [4:0]  index_b,
  output logic [31:0] data_b,
  input  logic [4:0]  index_c,
  output logic [31:0] data_c
);

  logic [31:0] words [22];

  // Write one word
  always_ff @(posedge clk) begin
    for (int w = 0; w < 22; w++) begin
      if (write_enable && write_index == 5'(w)) begin
        words[w] <= write_data;
      end
    end
  end

  // Read two words, zero above the last index
  always_comb begin
    data_b = '0;
    data_c = '0;
    for (int w = 0; w < 22; w++) begin
      if (index_b == 5'(w)) begin
        data_b = words[w];
      end
      if (index_c == 5'(w)) begin
        data_c = words[w];
      end
    end
  end

endmodule
