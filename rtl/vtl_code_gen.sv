// Ranging-code generator

module vtl_code_gen (
  input  logic clk,
  input  logic rst_n,
  input  logic advance,
  output logic chip_early,
  output logic chip_prompt,
  output logic chip_late,
  output logic code_epoch
);

  logic [8:0] lfsr;
  logic       half_odd;
  logic       last_half_chip;

  // Take early straight from the register, which runs one half-chip ahead of prompt
  assign chip_early = lfsr[8];

  // Half-chip 1021 is the only odd half-chip that sees the all-ones state
  assign last_half_chip = half_odd && (lfsr == 9'h1FF);

  // Step the chip register on every second half-chip
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lfsr <= 9'h1FF;
      half_odd <= 1'b0;
      chip_prompt <= 1'b1;
      chip_late <= 1'b0;
    end else if (advance) begin
      if (!half_odd) begin
        lfsr <= {lfsr[7:0], lfsr[8] ^ lfsr[4]};
      end
      half_odd <= !half_odd;
      chip_prompt <= chip_early;
      chip_late <= chip_prompt;
    end
  end

  // Flag the first sample of each code period
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_epoch <= 1'b0;
    end else begin
      code_epoch <= advance && last_half_chip;
    end
  end

endmodule
