// Clock gate enable watch

module xcheck_gate_probe (
  input logic CLK,
  input logic GATE,
  input logic SCE,
  input logic GCLK
);

  int  reset_unknown = 0;
  int  unknown = 0;
  int  clock_unknown = 0;
  int  first_unknown = -1;
  bit  seen_low = 1'b0;
  bit  seen_high = 1'b0;
  bit  counted = 1'b0;
  logic at_release;

  initial begin
    xcheck_tb.gates_found++;
  end

  // Sample the enable with the chip pins. Unknowns while rst_n is low are only counted, since the
  // check holds from the release on; the gated clock is judged from the release as well.
  always @(negedge xcheck_tb.clk_core) begin
    if (xcheck_tb.checking && !xcheck_tb.released) begin
      if ($isunknown(GATE)) begin
        reset_unknown++;
      end
    end
    if (xcheck_tb.released) begin
      if ($isunknown(GATE)) begin
        unknown++;
        if (first_unknown < 0) begin
          first_unknown = xcheck_tb.cycle;
        end
      end else if (GATE) begin
        seen_high = 1'b1;
      end else begin
        seen_low = 1'b1;
      end
      if ($isunknown(GCLK)) begin
        clock_unknown++;
      end
      if (!counted && (unknown > 0 || clock_unknown > 0)) begin
        counted = 1'b1;
        xcheck_tb.gates_unknown++;
      end
    end
  end

  always @(posedge xcheck_tb.released) begin
    at_release = GATE;
  end

  // List this gate when the bench asks
  always @(xcheck_tb.report) begin
    $display("xcheck: gate %m: enable %b at release, seen %s, unknown in %0d cycles after release (first %0d) and %0d in reset, gated clock unknown in %0d cycles",
             at_release, seen_low && seen_high ? "0 and 1" : seen_high ? "1 only" : seen_low ? "0 only" : "neither 0 nor 1",
             unknown, first_unknown, reset_unknown, clock_unknown);
  end

endmodule

bind sg13g2_slgcp_1 xcheck_gate_probe u_xcheck_probe (
  .CLK  (CLK),
  .GATE (GATE),
  .SCE  (SCE),
  .GCLK (GCLK)
);
