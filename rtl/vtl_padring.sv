// Pad ring

module vtl_padring (
  // Pads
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
  output wire [3:0] scan_out,

  // Core side
  output wire       clk_core_core,
  output wire       rst_n_core,
  output wire       fe_clk_core,
  output wire [1:0] fe_l1_i_core,
  output wire [1:0] fe_l1_q_core,
  output wire [1:0] fe_l2_i_core,
  output wire [1:0] fe_l2_q_core,
  output wire       spi_sclk_core,
  output wire       spi_cs_n_core,
  output wire       spi_mosi_core,
  input  wire       spi_miso_core,
  input  wire       pps_core,
  input  wire       epoch_irq_core,
  input  wire       mbist_done_core,
  input  wire       mbist_fail_core,
  output wire       test_mode_core,
  output wire       scan_en_core,
  output wire       mbist_en_core,
  output wire [3:0] scan_in_core,
  input  wire [3:0] scan_out_core
);

  // North, west to east
  (* keep *) sg13g2_IOPadVdd u_pad_n01_vdd ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_n02_iovdd ();
  (* keep *) sg13g2_IOPadIOVss u_pad_n03_iovss ();
  (* keep *) sg13g2_IOPadVss u_pad_n04_vss ();

  (* keep *) sg13g2_IOPadIn u_pad_n05_clk_core (
    .pad (clk_core),
    .p2c (clk_core_core)
  );

  (* keep *) sg13g2_IOPadIn u_pad_n06_rst_n (
    .pad (rst_n),
    .p2c (rst_n_core)
  );

  (* keep *) sg13g2_IOPadIOVdd u_pad_n07_iovdd ();
  (* keep *) sg13g2_IOPadIOVss u_pad_n08_iovss ();
  (* keep *) sg13g2_IOPadVdd u_pad_n09_vdd ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_n10_iovdd ();
  (* keep *) sg13g2_IOPadIOVss u_pad_n11_iovss ();
  (* keep *) sg13g2_IOPadVss u_pad_n12_vss ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_n13_iovdd ();
  (* keep *) sg13g2_IOPadIOVss u_pad_n14_iovss ();

  // West, south to north
  (* keep *) sg13g2_IOPadVss u_pad_w01_vss ();

  (* keep *) sg13g2_IOPadIn u_pad_w02_fe_l2_q1 (
    .pad (fe_l2_q[1]),
    .p2c (fe_l2_q_core[1])
  );

  (* keep *) sg13g2_IOPadIn u_pad_w03_fe_l2_q0 (
    .pad (fe_l2_q[0]),
    .p2c (fe_l2_q_core[0])
  );

  (* keep *) sg13g2_IOPadIn u_pad_w04_fe_l2_i1 (
    .pad (fe_l2_i[1]),
    .p2c (fe_l2_i_core[1])
  );

  (* keep *) sg13g2_IOPadIn u_pad_w05_fe_l2_i0 (
    .pad (fe_l2_i[0]),
    .p2c (fe_l2_i_core[0])
  );

  (* keep *) sg13g2_IOPadVdd u_pad_w06_vdd ();

  (* keep *) sg13g2_IOPadIn u_pad_w07_fe_clk (
    .pad (fe_clk),
    .p2c (fe_clk_core)
  );

  (* keep *) sg13g2_IOPadIOVdd u_pad_w08_iovdd ();

  (* keep *) sg13g2_IOPadIn u_pad_w09_fe_l1_i0 (
    .pad (fe_l1_i[0]),
    .p2c (fe_l1_i_core[0])
  );

  (* keep *) sg13g2_IOPadIn u_pad_w10_fe_l1_i1 (
    .pad (fe_l1_i[1]),
    .p2c (fe_l1_i_core[1])
  );

  (* keep *) sg13g2_IOPadIn u_pad_w11_fe_l1_q0 (
    .pad (fe_l1_q[0]),
    .p2c (fe_l1_q_core[0])
  );

  (* keep *) sg13g2_IOPadIn u_pad_w12_fe_l1_q1 (
    .pad (fe_l1_q[1]),
    .p2c (fe_l1_q_core[1])
  );

  (* keep *) sg13g2_IOPadVss u_pad_w13_vss ();
  (* keep *) sg13g2_IOPadVdd u_pad_w14_vdd ();

  // East, south to north
  (* keep *) sg13g2_IOPadVdd u_pad_e01_vdd ();

  (* keep *) sg13g2_IOPadOut16mA u_pad_e02_mbist_done (
    .pad (mbist_done),
    .c2p (mbist_done_core)
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_e03_mbist_fail (
    .pad (mbist_fail),
    .c2p (mbist_fail_core)
  );

  (* keep *) sg13g2_IOPadIOVss u_pad_e04_iovss ();

  (* keep *) sg13g2_IOPadIn u_pad_e05_spi_sclk (
    .pad (spi_sclk),
    .p2c (spi_sclk_core)
  );

  (* keep *) sg13g2_IOPadIOVdd u_pad_e06_iovdd ();

  (* keep *) sg13g2_IOPadIn u_pad_e07_spi_cs_n (
    .pad (spi_cs_n),
    .p2c (spi_cs_n_core)
  );

  (* keep *) sg13g2_IOPadIn u_pad_e08_spi_mosi (
    .pad (spi_mosi),
    .p2c (spi_mosi_core)
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_e09_spi_miso (
    .pad (spi_miso),
    .c2p (spi_miso_core)
  );

  (* keep *) sg13g2_IOPadIOVss u_pad_e10_iovss ();

  (* keep *) sg13g2_IOPadOut16mA u_pad_e11_pps (
    .pad (pps),
    .c2p (pps_core)
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_e12_epoch_irq (
    .pad (epoch_irq),
    .c2p (epoch_irq_core)
  );

  (* keep *) sg13g2_IOPadIOVdd u_pad_e13_iovdd ();
  (* keep *) sg13g2_IOPadVss u_pad_e14_vss ();

  // South, west to east
  (* keep *) sg13g2_IOPadVss u_pad_s01_vss ();

  (* keep *) sg13g2_IOPadIn u_pad_s02_scan_in0 (
    .pad (scan_in[0]),
    .p2c (scan_in_core[0])
  );

  (* keep *) sg13g2_IOPadIn u_pad_s03_scan_in1 (
    .pad (scan_in[1]),
    .p2c (scan_in_core[1])
  );

  (* keep *) sg13g2_IOPadIn u_pad_s04_scan_in2 (
    .pad (scan_in[2]),
    .p2c (scan_in_core[2])
  );

  (* keep *) sg13g2_IOPadIn u_pad_s05_scan_in3 (
    .pad (scan_in[3]),
    .p2c (scan_in_core[3])
  );

  (* keep *) sg13g2_IOPadIn u_pad_s06_test_mode (
    .pad (test_mode),
    .p2c (test_mode_core)
  );

  (* keep *) sg13g2_IOPadIOVss u_pad_s07_iovss ();

  (* keep *) sg13g2_IOPadIn u_pad_s08_scan_en (
    .pad (scan_en),
    .p2c (scan_en_core)
  );

  (* keep *) sg13g2_IOPadIn u_pad_s09_mbist_en (
    .pad (mbist_en),
    .p2c (mbist_en_core)
  );

  (* keep *) sg13g2_IOPadVdd u_pad_s10_vdd ();

  (* keep *) sg13g2_IOPadOut16mA u_pad_s11_scan_out0 (
    .pad (scan_out[0]),
    .c2p (scan_out_core[0])
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_s12_scan_out1 (
    .pad (scan_out[1]),
    .c2p (scan_out_core[1])
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_s13_scan_out2 (
    .pad (scan_out[2]),
    .c2p (scan_out_core[2])
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_s14_scan_out3 (
    .pad (scan_out[3]),
    .c2p (scan_out_core[3])
  );

endmodule
