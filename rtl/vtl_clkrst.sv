// Clocks and resets

module vtl_clkrst (
  input  logic clk_core,
  input  logic fe_clk,
  input  logic spi_sclk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic mbist_en,
  input  logic lane_rst_req,
  input  logic filt_rst_req,
  input  logic bist_hold,
  output logic clk_smp,
  output logic clk_spi,
  output logic rst_core_n,
  output logic rst_smp_n,
  output logic rst_spi_n,
  output logic rst_lane_n,
  output logic rst_dump_n,
  output logic rst_xfer_smp_n,
  output logic rst_xfer_core_n,
  output logic rst_filt_n,
  output logic quiesce_smp,
  output logic quiesce_dump_smp,
  output logic quiesce_core,
  output logic lane_reset_active,
  output logic filt_reset_active,
  output logic bist_held,
  output logic chip_core_n,
  output logic mbist_en_sync
);

  logic lane_clear;
  logic filt_clear;
  logic dump_clear;
  logic xfer_clear;

  // Test clock muxes
  vtl_clkmux u_clkmux_smp (
    .clk0   (fe_clk),
    .clk1   (clk_core),
    .select (test_mode),
    .clk    (clk_smp)
  );

  vtl_clkmux u_clkmux_spi (
    .clk0   (spi_sclk),
    .clk1   (clk_core),
    .select (test_mode),
    .clk    (clk_spi)
  );

  // Assert the chip reset in the core domain on a core clock edge
  // A reset synchronizer catches a chip reset of any length, and two more flops without a reset
  // pass it on, so that every core register clears in step with the clock and no macro sees its
  // enable, address or data change inside its setup and hold window.
  logic chip_caught_n;
  logic chip_synced_n;

  vtl_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_sync_chip_catch (
    .clk   (clk_core),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (chip_caught_n)
  );

  vtl_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_sync_chip_core (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (chip_caught_n),
    .q     (chip_synced_n)
  );

  // Take rst_n itself in test mode, so that the shifting flops above cannot reset the chains
  vtl_clkmux u_bypass_chip (
    .clk0   (chip_synced_n),
    .clk1   (rst_n),
    .select (test_mode),
    .clk    (chip_core_n)
  );

  // Chip reset, one synchronizer per domain
  vtl_rst_sync u_rst_sync_core (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .chip_n     (chip_core_n),
    .clear      (1'b0),
    .test_mode  (test_mode),
    .rst_sync_n (rst_core_n)
  );

  vtl_rst_sync u_rst_sync_smp (
    .clk        (clk_smp),
    .rst_n      (rst_n),
    .chip_n     (rst_n),
    .clear      (1'b0),
    .test_mode  (test_mode),
    .rst_sync_n (rst_smp_n)
  );

  vtl_rst_sync u_rst_sync_spi (
    .clk        (clk_spi),
    .rst_n      (rst_n),
    .chip_n     (rst_n),
    .clear      (1'b0),
    .test_mode  (test_mode),
    .rst_sync_n (rst_spi_n)
  );

  // Host and BIST resets, each end released by its own synchronizer
  vtl_rst_sync u_rst_sync_lane (
    .clk        (clk_smp),
    .rst_n      (rst_n),
    .chip_n     (rst_n),
    .clear      (lane_clear),
    .test_mode  (test_mode),
    .rst_sync_n (rst_lane_n)
  );

  vtl_rst_sync u_rst_sync_dump (
    .clk        (clk_smp),
    .rst_n      (rst_n),
    .chip_n     (rst_n),
    .clear      (dump_clear),
    .test_mode  (test_mode),
    .rst_sync_n (rst_dump_n)
  );

  vtl_rst_sync u_rst_sync_xfer_smp (
    .clk        (clk_smp),
    .rst_n      (rst_n),
    .chip_n     (rst_n),
    .clear      (xfer_clear),
    .test_mode  (test_mode),
    .rst_sync_n (rst_xfer_smp_n)
  );

  vtl_rst_sync u_rst_sync_xfer_core (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .chip_n     (chip_core_n),
    .clear      (xfer_clear),
    .test_mode  (test_mode),
    .rst_sync_n (rst_xfer_core_n)
  );

  vtl_rst_sync u_rst_sync_filt (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .chip_n     (chip_core_n),
    .clear      (filt_clear),
    .test_mode  (test_mode),
    .rst_sync_n (rst_filt_n)
  );

  // Reset sequencing
  vtl_rst_ctrl u_rst_ctrl (
    .clk               (clk_core),
    .rst_n             (rst_core_n),
    .clk_smp           (clk_smp),
    .rst_smp_n         (rst_smp_n),
    .lane_rst_req      (lane_rst_req),
    .filt_rst_req      (filt_rst_req),
    .bist_hold         (bist_hold),
    .filt_released     (rst_filt_n),
    .xfer_core_released (rst_xfer_core_n),
    .lane_released     (rst_lane_n),
    .dump_released     (rst_dump_n),
    .xfer_smp_released (rst_xfer_smp_n),
    .quiesce_core      (quiesce_core),
    .quiesce_smp       (quiesce_smp),
    .quiesce_dump_smp  (quiesce_dump_smp),
    .lane_clear        (lane_clear),
    .filt_clear        (filt_clear),
    .dump_clear        (dump_clear),
    .xfer_clear        (xfer_clear),
    .lane_reset_active (lane_reset_active),
    .filt_reset_active (filt_reset_active),
    .bist_held         (bist_held)
  );

  // BIST start pin
  vtl_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_sync_mbist_en (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (mbist_en),
    .q     (mbist_en_sync)
  );

endmodule
