// Lherzolite-VTL chip testbench

`include "tb_fp32.svh"

module vtl_chip_tb;

  // Pads
  logic       clk_core = 1'b0;
  logic       rst_n = 1'b1;
  logic       fe_clk = 1'b0;
  logic [1:0] fe_l1_i = 2'b00;
  logic [1:0] fe_l1_q = 2'b00;
  logic [1:0] fe_l2_i = 2'b00;
  logic [1:0] fe_l2_q = 2'b00;
  logic       spi_sclk = 1'b0;
  logic       spi_cs_n = 1'b1;
  logic       spi_mosi = 1'b0;
  wire        spi_miso;
  wire        pps;
  wire        epoch_irq;
  wire        mbist_done;
  wire        mbist_fail;
  logic       test_mode = 1'b0;
  logic       scan_en = 1'b0;
  logic       mbist_en = 1'b0;
  logic [3:0] scan_in = 4'b0000;
  wire  [3:0] scan_out;

  vtl_chip dut (
    .clk_core   (clk_core),
    .rst_n      (rst_n),
    .fe_clk     (fe_clk),
    .fe_l1_i    (fe_l1_i),
    .fe_l1_q    (fe_l1_q),
    .fe_l2_i    (fe_l2_i),
    .fe_l2_q    (fe_l2_q),
    .spi_sclk   (spi_sclk),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .pps        (pps),
    .epoch_irq  (epoch_irq),
    .mbist_done (mbist_done),
    .mbist_fail (mbist_fail),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .mbist_en   (mbist_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  `include "tb_common.svh"
  `include "tb_host.svh"
  `include "tb_frontend.svh"
  `include "tb_model.svh"
  `include "tb_filter.svh"
  `include "tb_kalman.svh"
  `include "tb_runs.svh"
  `include "tb_cases.svh"
  `include "tb_probes.svh"
  `include "tb_half_drop.svh"

  // Select the run
  initial begin
    setup_run();
    case (test_name)
      "workload": run_workload();
      "spi": run_spi();
      "resets": run_resets();
      "bist": run_bist();
      "dr1": run_dr1();
      "dr2": run_dr2();
      "dr5": run_dr5();
      "review": run_review();
      "probes": run_probes();
      "half_drop": run_half_drop();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
