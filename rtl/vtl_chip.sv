// Lherzolite-VTL chip top

module vtl_chip #(
  parameter int N_LANES = 8
) (
  input  wire       clk_core,
  input  wire       rst_n,
  input  wire       fe_clk,
  input  wire [1:0] fe_l1_i,
  input  wire [1:0] fe_l1_q,
  input  wire [1:0] fe_l2_i,
  input  wire [1:0] fe_l2_q,
  input  wire       spi_sclk,
  input  wire       spi_cs_n,
  input  wire       spi_mosi,
  output wire       spi_miso,
  output wire       pps,
  output wire       epoch_irq,
  output wire       mbist_done,
  output wire       mbist_fail,
  input  wire       test_mode,
  input  wire       scan_en,
  input  wire       mbist_en,
  input  wire [3:0] scan_in,
  output wire [3:0] scan_out
);

  // Core side of the pads
  wire clk_core_core;
  wire rst_n_core;
  wire fe_clk_core;
  wire [1:0] fe_l1_i_core;
  wire [1:0] fe_l1_q_core;
  wire [1:0] fe_l2_i_core;
  wire [1:0] fe_l2_q_core;
  wire spi_sclk_core;
  wire spi_cs_n_core;
  wire spi_mosi_core;
  wire spi_miso_core;
  wire pps_core;
  wire epoch_irq_core;
  wire mbist_done_core;
  wire mbist_fail_core;
  wire test_mode_core;
  wire scan_en_core;
  wire mbist_en_core;
  wire [3:0] scan_in_core;
  wire [3:0] scan_out_core;

  vtl_padring u_padring (
    .clk_core        (clk_core),
    .rst_n           (rst_n),
    .fe_clk          (fe_clk),
    .fe_l1_i         (fe_l1_i),
    .fe_l1_q         (fe_l1_q),
    .fe_l2_i         (fe_l2_i),
    .fe_l2_q         (fe_l2_q),
    .spi_sclk        (spi_sclk),
    .spi_cs_n        (spi_cs_n),
    .spi_mosi        (spi_mosi),
    .spi_miso        (spi_miso),
    .pps             (pps),
    .epoch_irq       (epoch_irq),
    .mbist_done      (mbist_done),
    .mbist_fail      (mbist_fail),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .mbist_en        (mbist_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .clk_core_core   (clk_core_core),
    .rst_n_core      (rst_n_core),
    .fe_clk_core     (fe_clk_core),
    .fe_l1_i_core    (fe_l1_i_core),
    .fe_l1_q_core    (fe_l1_q_core),
    .fe_l2_i_core    (fe_l2_i_core),
    .fe_l2_q_core    (fe_l2_q_core),
    .spi_sclk_core   (spi_sclk_core),
    .spi_cs_n_core   (spi_cs_n_core),
    .spi_mosi_core   (spi_mosi_core),
    .spi_miso_core   (spi_miso_core),
    .pps_core        (pps_core),
    .epoch_irq_core  (epoch_irq_core),
    .mbist_done_core (mbist_done_core),
    .mbist_fail_core (mbist_fail_core),
    .test_mode_core  (test_mode_core),
    .scan_en_core    (scan_en_core),
    .mbist_en_core   (mbist_en_core),
    .scan_in_core    (scan_in_core),
    .scan_out_core   (scan_out_core)
  );

  vtl_core #(
    .N_LANES (N_LANES)
  ) u_core (
    .clk_core   (clk_core_core),
    .rst_n      (rst_n_core),
    .fe_clk     (fe_clk_core),
    .fe_l1_i    (fe_l1_i_core),
    .fe_l1_q    (fe_l1_q_core),
    .fe_l2_i    (fe_l2_i_core),
    .fe_l2_q    (fe_l2_q_core),
    .spi_sclk   (spi_sclk_core),
    .spi_cs_n   (spi_cs_n_core),
    .spi_mosi   (spi_mosi_core),
    .spi_miso   (spi_miso_core),
    .pps        (pps_core),
    .epoch_irq  (epoch_irq_core),
    .mbist_done (mbist_done_core),
    .mbist_fail (mbist_fail_core),
    .test_mode  (test_mode_core),
    .scan_en    (scan_en_core),
    .mbist_en   (mbist_en_core),
    .scan_in    (scan_in_core),
    .scan_out   (scan_out_core)
  );

endmodule
