// Clock gate for the proof

// Pass the clock straight through. Both engines of the miter share one gate, so a proof over
// every edge of the free clock also holds for the subset of edges that a gate lets through.
module vtl_clkgate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  assign gated_clk = clk;

endmodule
