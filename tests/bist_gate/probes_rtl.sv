// BIST gate probes of the RTL

module bist_gate_probes (
  input  logic       stuck,
  output logic [8:0] gated_clk,
  output logic       bist_enable,
  output logic       internal,
  output logic       rst_core_n,
  output logic       mbist_en_sync,
  output logic       detect,
  output logic       start_request,
  output logic       clk_enable,
  output logic [2:0] state,
  output logic [3:0] count
);

  // Gate cell outputs, the controller's first
  assign gated_clk[0] = bist_gate_tb.dut.u_core.u_mbist_ctrl.u_clkgate.u_cell.GCLK;
  assign gated_clk[1] = bist_gate_tb.dut.u_core.u_mbist_ctrl.g_sp[0].u_engine.u_clkgate.u_cell.GCLK;
  assign gated_clk[2] = bist_gate_tb.dut.u_core.u_mbist_ctrl.g_sp[1].u_engine.u_clkgate.u_cell.GCLK;
  assign gated_clk[3] = bist_gate_tb.dut.u_core.u_mbist_ctrl.g_sp[2].u_engine.u_clkgate.u_cell.GCLK;
  assign gated_clk[4] = bist_gate_tb.dut.u_core.u_mbist_ctrl.g_sp[3].u_engine.u_clkgate.u_cell.GCLK;
  assign gated_clk[5] = bist_gate_tb.dut.u_core.u_mbist_ctrl.g_sp[4].u_engine.u_clkgate.u_cell.GCLK;
  assign gated_clk[6] = bist_gate_tb.dut.u_core.u_mbist_ctrl.g_sp[5].u_engine.u_clkgate.u_cell.GCLK;
  assign gated_clk[7] = bist_gate_tb.dut.u_core.u_mbist_ctrl.g_sp[6].u_engine.u_clkgate.u_cell.GCLK;
  assign gated_clk[8] = bist_gate_tb.dut.u_core.u_mbist_ctrl.u_engine_dump.u_clkgate.u_cell.GCLK;

  // BIST enable pin of u_mem_cov0's macro
  assign bist_enable = bist_gate_tb.dut.u_core.u_mem_cov0.u_macro.A_BIST_EN;

  // Start logic and controller state
  assign internal = 1'b1;
  assign rst_core_n = bist_gate_tb.dut.u_core.u_clkrst.rst_core_n;
  assign mbist_en_sync = bist_gate_tb.dut.u_core.u_mbist_ctrl.mbist_en;
  assign detect = bist_gate_tb.dut.u_core.u_mbist_ctrl.detect;
  assign start_request = bist_gate_tb.dut.u_core.u_mbist_ctrl.start_request;
  assign clk_enable = bist_gate_tb.dut.u_core.u_mbist_ctrl.clk_enable;
  assign state = bist_gate_tb.dut.u_core.u_mbist_ctrl.state;
  assign count = bist_gate_tb.dut.u_core.u_mbist_ctrl.count;

  // Read data bit 5 of u_mem_fp0 stuck at 1 while stuck is high
  always @(stuck) begin
    if (stuck) begin
      force bist_gate_tb.dut.u_core.u_mem_fp0.u_macro.A_DOUT[5] = 1'b1;
    end else begin
      release bist_gate_tb.dut.u_core.u_mem_fp0.u_macro.A_DOUT[5];
    end
  end

endmodule
