// Reset synchronizer

module vtl_rst_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic chip_n,
  input  logic clear,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic assert_n;
  logic released;

  // Ignore the clear in test mode so that scan shifting cannot reset the chain
  assign assert_n = chip_n & ~(clear & ~test_mode);

  // Assert with the chip reset or the clear, release after two clock edges
  vtl_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_sync_release (
    .clk   (clk),
    .rst_n (assert_n),
    .d     (1'b1),
    .q     (released)
  );

  // Bypass the synchronizer in test mode through a mux cell, which does not glitch on one changing input
  vtl_clkmux u_bypass (
    .clk0   (released),
    .clk1   (rst_n),
    .select (test_mode),
    .clk    (rst_sync_n)
  );

endmodule
