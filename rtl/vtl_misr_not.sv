// MISR-NOT compactor

module vtl_misr_not #(
  // Internal XOR taps of x^32 + x^22 + x^2 + x + 1, checked by scripts/misr_signature.py
  parameter logic [31:0] TAPS = 32'h0040_0006
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        step,
  input  logic [31:0] data,
  output logic [31:0] signature
);

  logic        feedback;
  logic [31:0] next_signature;

  // Invert the main feedback right after the last stage, as in the MISR-NOT of
  // "Dependable Testing of Compactor MISR: an Imperceptible Problem?", section 2 and
  // its Fig. 3, so that the register moves from the zero state with zero input and
  // can be checked without the memory's read data.
  assign feedback = ~signature[31];

  // Shift with internal XOR feedback and compact the input
  always_comb begin
    next_signature[0] = feedback ^ data[0];
    for (int bit_index = 1; bit_index < 32; bit_index++) begin
      next_signature[bit_index] = signature[bit_index - 1] ^ (TAPS[bit_index] & feedback) ^ data[bit_index];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      signature <= '0;
    end else if (clear) begin
      signature <= '0;
    end else if (step) begin
      signature <= next_signature;
    end
  end

endmodule
