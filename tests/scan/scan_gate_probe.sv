// Clock gate watch during the scan shift

module scan_gate_probe (
  input logic CLK,
  input logic GATE,
  input logic SCE,
  input logic GCLK
);

  int cycles = 0;
  int test_enabled = 0;
  int pulses = 0;
  logic last_clock = 1'bx;

  initial begin
    scan_shift_tb.gates_found++;
  end

  // Count the shift cycles with the test enable high and the pulses that pass the gate
  always @(posedge scan_shift_tb.clk_core) begin
    if (scan_shift_tb.shifting) begin
      cycles++;
      if (SCE === 1'b1) begin
        test_enabled++;
      end
    end
  end

  // Count only clean rises, since a gated clock that goes unknown also makes a posedge
  always @(GCLK) begin
    if (scan_shift_tb.shifting && last_clock === 1'b0 && GCLK === 1'b1) begin
      pulses++;
    end
    last_clock = GCLK;
  end

  // List this gate when the bench asks, and count it if it stopped a shift edge
  always @(scan_shift_tb.report) begin
    $display("scan_shift: gate %m: test enable 1 in %0d of %0d shift cycles, %0d gated clock pulses, %s",
             test_enabled, cycles, pulses, test_enabled == cycles && pulses == cycles ? "PASS" : "FAIL");
    if (test_enabled != cycles || pulses != cycles) begin
      scan_shift_tb.gates_failed++;
    end
  end

endmodule

bind sg13g2_slgcp_1 scan_gate_probe u_scan_probe (
  .CLK  (CLK),
  .GATE (GATE),
  .SCE  (SCE),
  .GCLK (GCLK)
);
