// Behavioural kit cells for Verilator runs

// Stand in for the kit's clock gate, whose model needs its specify block to
// drive the delayed clock and so never ticks in Verilator.
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
