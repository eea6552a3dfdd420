// Lherzolite-VTL core logic

module vtl_core
  import vtl_pkg::*;
#(
  parameter int N_LANES = 8
) (
  input  logic       clk_core,
  input  logic       rst_n,
  input  logic       fe_clk,
  input  logic [1:0] fe_l1_i,
  input  logic [1:0] fe_l1_q,
  input  logic [1:0] fe_l2_i,
  input  logic [1:0] fe_l2_q,
  input  logic       spi_sclk,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  output logic       pps,
  output logic       epoch_irq,
  output logic       mbist_done,
  output logic       mbist_fail,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       mbist_en,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out
);

  // Clocks and resets
  logic clk_smp;
  logic clk_spi;
  logic rst_core_n;
  logic rst_smp_n;
  logic rst_spi_n;
  logic rst_lane_n;
  logic rst_dump_n;
  logic rst_xfer_smp_n;
  logic rst_xfer_core_n;
  logic rst_filt_n;
  logic quiesce_smp;
  logic quiesce_dump_smp;
  logic quiesce_core;
  logic lane_reset_active;
  logic filt_reset_active;
  logic bist_hold;
  logic bist_held;
  logic chip_core_n;
  logic mbist_en_sync;
  logic ctrl_lane_rst;
  logic ctrl_filt_rst;
  logic test_enable;

  vtl_clkrst u_clkrst (
    .clk_core          (clk_core),
    .fe_clk            (fe_clk),
    .spi_sclk          (spi_sclk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .mbist_en          (mbist_en),
    .lane_rst_req      (ctrl_lane_rst),
    .filt_rst_req      (ctrl_filt_rst),
    .bist_hold         (bist_hold),
    .clk_smp           (clk_smp),
    .clk_spi           (clk_spi),
    .rst_core_n        (rst_core_n),
    .rst_smp_n         (rst_smp_n),
    .rst_spi_n         (rst_spi_n),
    .rst_lane_n        (rst_lane_n),
    .rst_dump_n        (rst_dump_n),
    .rst_xfer_smp_n    (rst_xfer_smp_n),
    .rst_xfer_core_n   (rst_xfer_core_n),
    .rst_filt_n        (rst_filt_n),
    .quiesce_smp       (quiesce_smp),
    .quiesce_dump_smp  (quiesce_dump_smp),
    .quiesce_core      (quiesce_core),
    .lane_reset_active (lane_reset_active),
    .filt_reset_active (filt_reset_active),
    .bist_held         (bist_held),
    .chip_core_n       (chip_core_n),
    .mbist_en_sync     (mbist_en_sync)
  );

  // Stop the sequencer's memory accesses only for a filter reset or BIST hold
  // A lane reset quiesces the sample side and the crossings but leaves a running filter cycle
  // its memories, so that the cycle still writes the measurement half that it publishes.
  logic quiesce_filt;

  assign quiesce_filt = quiesce_core & filt_reset_active;

  // Clock gates open in scan shift and capture
  assign test_enable = test_mode | scan_en;

  // Scan chains are stitched after placement
  assign scan_out = 4'b0000;

  // Front-end capture
  logic [1:0] sample_l1_i;
  logic [1:0] sample_l1_q;
  logic [1:0] sample_l2_i;
  logic [1:0] sample_l2_q;

  vtl_fe_capture u_fe_capture (
    .clk_smp     (clk_smp),
    .rst_smp_n   (rst_smp_n),
    .fe_l1_i     (fe_l1_i),
    .fe_l1_q     (fe_l1_q),
    .fe_l2_i     (fe_l2_i),
    .fe_l2_q     (fe_l2_q),
    .sample_l1_i (sample_l1_i),
    .sample_l1_q (sample_l1_q),
    .sample_l2_i (sample_l2_i),
    .sample_l2_q (sample_l2_q)
  );

  // Rate transfer, sample side
  logic [N_LANES-1:0] rate_write;
  logic ctrl_write;
  logic pps_write;
  logic [7:0] xfer_seq;
  logic [31:0] xfer_word0;
  logic [31:0] xfer_word1;

  // Epoch timer
  logic [15:0] sample_count;
  logic [15:0] epoch_count;
  logic epoch_tick;

  vtl_epoch_timer u_epoch_timer (
    .clk_smp         (clk_smp),
    .rst_smp_n       (rst_smp_n),
    .ctrl_write      (ctrl_write),
    .ctrl_irq_enable (xfer_word1[31]),
    .ctrl_pps_enable (xfer_word1[30]),
    .pps_write       (pps_write),
    .pps_offset      (xfer_word0[15:0]),
    .pps_epoch       (xfer_word0[25:16]),
    .sample_count    (sample_count),
    .epoch_count     (epoch_count),
    .epoch_tick      (epoch_tick),
    .epoch_irq       (epoch_irq),
    .pps             (pps)
  );

  // Correlator lanes
  logic [N_LANES-1:0] dump_request;
  logic [N_LANES-1:0] dump_half;
  logic [N_LANES-1:0][31:0] dump_data;
  logic [N_LANES-1:0] dump_ack;
  logic [3:0] dump_word;

  for (genvar lane = 0; lane < N_LANES; lane++) begin : g_lane
    vtl_lane u_lane (
      .clk_smp         (clk_smp),
      .rst_smp_n       (rst_smp_n),
      .rst_lane_n      (rst_lane_n),
      .test_enable     (test_enable),
      .sample_l1_i     (sample_l1_i),
      .sample_l1_q     (sample_l1_q),
      .sample_l2_i     (sample_l2_i),
      .sample_l2_q     (sample_l2_q),
      .epoch_tick      (epoch_tick),
      .filter_epoch    (epoch_count),
      .sample_in_epoch (sample_count),
      .ctrl_write      (ctrl_write),
      .ctrl_enable     (xfer_word0[lane]),
      .ctrl_band       (xfer_word1[lane]),
      .rate_write      (rate_write[lane]),
      .rate_code       (xfer_word0),
      .rate_carr       (xfer_word1),
      .rate_seq        (xfer_seq),
      .dump_request    (dump_request[lane]),
      .dump_half       (dump_half[lane]),
      .dump_word       (dump_word),
      .dump_ack        (dump_ack[lane]),
      .dump_data       (dump_data[lane])
    );
  end

  // Dump writer into port A
  logic dump_a_men;
  logic dump_a_wen;
  logic [7:0] dump_a_addr;
  logic [31:0] dump_a_din;
  logic half_toggle;
  logic half_index;
  logic [15:0] half_epoch;
  logic [N_LANES-1:0] half_written;

  vtl_dump_writer #(
    .N_LANES (N_LANES)
  ) u_dump_writer (
    .clk_smp      (clk_smp),
    .rst_smp_n    (rst_smp_n),
    .rst_lane_n   (rst_lane_n),
    .rst_dump_n   (rst_dump_n),
    .rst_xfer_smp_n (rst_xfer_smp_n),
    .quiesce_smp  (quiesce_smp),
    .quiesce_dump_smp (quiesce_dump_smp),
    .epoch_tick   (epoch_tick),
    .epoch_count  (epoch_count),
    .dump_request (dump_request),
    .dump_half    (dump_half),
    .dump_data    (dump_data),
    .dump_word    (dump_word),
    .dump_ack     (dump_ack),
    .a_men        (dump_a_men),
    .a_wen        (dump_a_wen),
    .a_addr       (dump_a_addr),
    .a_din        (dump_a_din),
    .half_toggle  (half_toggle),
    .half_index   (half_index),
    .half_epoch   (half_epoch),
    .half_written (half_written)
  );

  // Rate transfer between core and sample clocks
  logic seq_xfer_valid;
  logic seq_xfer_ready;
  logic [3:0] seq_xfer_index;
  logic [7:0] seq_xfer_seq;
  logic [31:0] seq_xfer_word0;
  logic [31:0] seq_xfer_word1;
  logic seq_xfer_done;
  logic seq_xfer_dropped;
  logic host_xfer_valid;
  logic host_xfer_ready;
  logic [3:0] host_xfer_index;
  logic [7:0] host_xfer_seq;
  logic [31:0] host_xfer_word0;
  logic [31:0] host_xfer_word1;
  logic host_xfer_done;
  logic host_xfer_dropped;

  vtl_rate_xfer #(
    .N_LANES (N_LANES)
  ) u_rate_xfer (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .rst_xfer_core_n (rst_xfer_core_n),
    .quiesce_core    (quiesce_core),
    .test_enable     (test_enable),
    .seq_valid       (seq_xfer_valid),
    .seq_ready       (seq_xfer_ready),
    .seq_index       (seq_xfer_index),
    .seq_seq         (seq_xfer_seq),
    .seq_word0       (seq_xfer_word0),
    .seq_word1       (seq_xfer_word1),
    .seq_done        (seq_xfer_done),
    .seq_dropped     (seq_xfer_dropped),
    .host_valid      (host_xfer_valid),
    .host_ready      (host_xfer_ready),
    .host_index      (host_xfer_index),
    .host_seq        (host_xfer_seq),
    .host_word0      (host_xfer_word0),
    .host_word1      (host_xfer_word1),
    .host_done       (host_xfer_done),
    .host_dropped    (host_xfer_dropped),
    .clk_smp         (clk_smp),
    .rst_xfer_smp_n  (rst_xfer_smp_n),
    .quiesce_smp     (quiesce_smp),
    .rate_write      (rate_write),
    .ctrl_write      (ctrl_write),
    .pps_write       (pps_write),
    .xfer_seq        (xfer_seq),
    .xfer_word0      (xfer_word0),
    .xfer_word1      (xfer_word1)
  );

  // Memory BIST ports, in macro order cov0, cov1, fp0, fp1, chan, filt, meas
  logic [6:0][31:0] sp_dout;
  logic [6:0] sp_bist_en;
  logic [6:0] sp_bist_men;
  logic [6:0] sp_bist_wen;
  logic [6:0] sp_bist_ren;
  logic [6:0][7:0] sp_bist_addr;
  logic [6:0][31:0] sp_bist_din;
  logic dump_bist_en;
  logic dump_bist_a_men;
  logic dump_bist_a_wen;
  logic [7:0] dump_bist_a_addr;
  logic [31:0] dump_bist_a_din;
  logic dump_bist_b_men;
  logic dump_bist_b_ren;
  logic [7:0] dump_bist_b_addr;
  logic [7:0] mbist_fail_bits;
  logic mbist_misr_fail;
  logic mbist_busy;

  // Dump buffer
  logic dump_b_men;
  logic dump_b_ren;
  logic [7:0] dump_b_addr;
  logic [31:0] dump_b_dout;

  vtl_sram_dp u_mem_dump (
    .a_clk       (clk_smp),
    .a_men       (dump_a_men),
    .a_wen       (dump_a_wen),
    .a_addr      (dump_a_addr),
    .a_din       (dump_a_din),
    .b_clk       (clk_core),
    .b_men       (dump_b_men),
    .b_ren       (dump_b_ren),
    .b_addr      (dump_b_addr),
    .b_dout      (dump_b_dout),
    .bist_clk    (clk_core),
    .bist_en     (dump_bist_en),
    .bist_a_men  (dump_bist_a_men),
    .bist_a_wen  (dump_bist_a_wen),
    .bist_a_addr (dump_bist_a_addr),
    .bist_a_din  (dump_bist_a_din),
    .bist_b_men  (dump_bist_b_men),
    .bist_b_ren  (dump_bist_b_ren),
    .bist_b_addr (dump_bist_b_addr)
  );

  // Strip macros of the covariance loop
  logic [3:0] strip_men;
  logic [3:0] strip_wen;
  logic [3:0] strip_ren;
  logic [3:0][7:0] strip_addr;
  logic [3:0][31:0] strip_din;

  vtl_sram_sp u_mem_cov0 (
    .clk       (clk_core),
    .men       (strip_men[0]),
    .wen       (strip_wen[0]),
    .ren       (strip_ren[0]),
    .addr      (strip_addr[0]),
    .din       (strip_din[0]),
    .dout      (sp_dout[0]),
    .bist_en   (sp_bist_en[0]),
    .bist_men  (sp_bist_men[0]),
    .bist_wen  (sp_bist_wen[0]),
    .bist_ren  (sp_bist_ren[0]),
    .bist_addr (sp_bist_addr[0]),
    .bist_din  (sp_bist_din[0])
  );

  vtl_sram_sp u_mem_cov1 (
    .clk       (clk_core),
    .men       (strip_men[1]),
    .wen       (strip_wen[1]),
    .ren       (strip_ren[1]),
    .addr      (strip_addr[1]),
    .din       (strip_din[1]),
    .dout      (sp_dout[1]),
    .bist_en   (sp_bist_en[1]),
    .bist_men  (sp_bist_men[1]),
    .bist_wen  (sp_bist_wen[1]),
    .bist_ren  (sp_bist_ren[1]),
    .bist_addr (sp_bist_addr[1]),
    .bist_din  (sp_bist_din[1])
  );

  vtl_sram_sp u_mem_fp0 (
    .clk       (clk_core),
    .men       (strip_men[2]),
    .wen       (strip_wen[2]),
    .ren       (strip_ren[2]),
    .addr      (strip_addr[2]),
    .din       (strip_din[2]),
    .dout      (sp_dout[2]),
    .bist_en   (sp_bist_en[2]),
    .bist_men  (sp_bist_men[2]),
    .bist_wen  (sp_bist_wen[2]),
    .bist_ren  (sp_bist_ren[2]),
    .bist_addr (sp_bist_addr[2]),
    .bist_din  (sp_bist_din[2])
  );

  vtl_sram_sp u_mem_fp1 (
    .clk       (clk_core),
    .men       (strip_men[3]),
    .wen       (strip_wen[3]),
    .ren       (strip_ren[3]),
    .addr      (strip_addr[3]),
    .din       (strip_din[3]),
    .dout      (sp_dout[3]),
    .bist_en   (sp_bist_en[3]),
    .bist_men  (sp_bist_men[3]),
    .bist_wen  (sp_bist_wen[3]),
    .bist_ren  (sp_bist_ren[3]),
    .bist_addr (sp_bist_addr[3]),
    .bist_din  (sp_bist_din[3])
  );

  // Host-side macros, in bridge order chan, filt, meas
  logic [2:0] host_men;
  logic [2:0] host_wen;
  logic [2:0] host_ren;
  logic [2:0][7:0] host_addr;
  logic [2:0][31:0] host_din;

  vtl_sram_sp u_mem_chan (
    .clk       (clk_core),
    .men       (host_men[0]),
    .wen       (host_wen[0]),
    .ren       (host_ren[0]),
    .addr      (host_addr[0]),
    .din       (host_din[0]),
    .dout      (sp_dout[4]),
    .bist_en   (sp_bist_en[4]),
    .bist_men  (sp_bist_men[4]),
    .bist_wen  (sp_bist_wen[4]),
    .bist_ren  (sp_bist_ren[4]),
    .bist_addr (sp_bist_addr[4]),
    .bist_din  (sp_bist_din[4])
  );

  vtl_sram_sp u_mem_filt (
    .clk       (clk_core),
    .men       (host_men[1]),
    .wen       (host_wen[1]),
    .ren       (host_ren[1]),
    .addr      (host_addr[1]),
    .din       (host_din[1]),
    .dout      (sp_dout[5]),
    .bist_en   (sp_bist_en[5]),
    .bist_men  (sp_bist_men[5]),
    .bist_wen  (sp_bist_wen[5]),
    .bist_ren  (sp_bist_ren[5]),
    .bist_addr (sp_bist_addr[5]),
    .bist_din  (sp_bist_din[5])
  );

  vtl_sram_sp u_mem_meas (
    .clk       (clk_core),
    .men       (host_men[2]),
    .wen       (host_wen[2]),
    .ren       (host_ren[2]),
    .addr      (host_addr[2]),
    .din       (host_din[2]),
    .dout      (sp_dout[6]),
    .bist_en   (sp_bist_en[6]),
    .bist_men  (sp_bist_men[6]),
    .bist_wen  (sp_bist_wen[6]),
    .bist_ren  (sp_bist_ren[6]),
    .bist_addr (sp_bist_addr[6]),
    .bist_din  (sp_bist_din[6])
  );

  // Sequencer and covariance path
  logic seq_req;
  logic [1:0] seq_sel;
  logic seq_we;
  logic [7:0] seq_addr;
  logic [31:0] seq_wdata;
  logic [31:0] seq_rdata;
  logic cov_start;
  logic [3:0] cov_op;
  logic [1:0] cov_fn;
  logic [4:0] cov_index;
  logic [31:0] cov_a;
  logic [31:0] cov_b;
  logic [31:0] cov_c;
  logic cov_done;
  logic [31:0] cov_result;
  logic cov_filt_req;
  logic cov_filt_we;
  logic [7:0] cov_filt_addr;
  logic [31:0] cov_filt_wdata;
  logic filt_busy;
  logic filt_half_dropped;
  logic [31:0] filt_cycles;
  logic [11:0] lane_skip;
  logic [15:0] filt_epoch;
  logic meas_pub_half;
  logic meas_pub_valid;
  logic [15:0] meas_pub_epoch;
  logic ctrl_filt_run;
  logic [11:0] lane_en;
  logic clk_filt;

  vtl_sequencer #(
    .N_LANES (N_LANES)
  ) u_sequencer (
    .clk_core       (clk_core),
    .test_enable    (test_enable),
    .clk_filt       (clk_filt),
    .rst_filt_n     (rst_filt_n),
    .rst_xfer_n     (rst_xfer_core_n),
    .quiesce        (quiesce_filt),
    .mbist_active   (mbist_busy),
    .filt_run       (ctrl_filt_run),
    .lane_enable    (lane_en),
    .half_toggle    (half_toggle),
    .half_index     (half_index),
    .half_epoch     (half_epoch),
    .half_written   (12'(half_written)),
    .b_men          (dump_b_men),
    .b_ren          (dump_b_ren),
    .b_addr         (dump_b_addr),
    .b_dout         (dump_b_dout),
    .seq_req        (seq_req),
    .seq_sel        (seq_sel),
    .seq_we         (seq_we),
    .seq_addr       (seq_addr),
    .seq_wdata      (seq_wdata),
    .seq_rdata      (seq_rdata),
    .xfer_valid     (seq_xfer_valid),
    .xfer_ready     (seq_xfer_ready),
    .xfer_index     (seq_xfer_index),
    .xfer_seq       (seq_xfer_seq),
    .xfer_word0     (seq_xfer_word0),
    .xfer_word1     (seq_xfer_word1),
    .xfer_done      (seq_xfer_done),
    .xfer_dropped   (seq_xfer_dropped),
    .busy           (filt_busy),
    .half_dropped   (filt_half_dropped),
    .filter_cycles  (filt_cycles),
    .lane_skip      (lane_skip),
    .last_epoch     (filt_epoch),
    .meas_pub_half  (meas_pub_half),
    .meas_pub_valid (meas_pub_valid),
    .meas_pub_epoch (meas_pub_epoch),
    .cov_start      (cov_start),
    .cov_op         (cov_op),
    .cov_fn         (cov_fn),
    .cov_index      (cov_index),
    .cov_a          (cov_a),
    .cov_b          (cov_b),
    .cov_c          (cov_c),
    .cov_done       (cov_done),
    .cov_result     (cov_result),
    .cov_filt_req   (cov_filt_req),
    .cov_filt_we    (cov_filt_we),
    .cov_filt_addr  (cov_filt_addr),
    .cov_filt_wdata (cov_filt_wdata)
  );

  vtl_cov_path u_cov_path (
    .clk_filt       (clk_filt),
    .rst_filt_n     (rst_filt_n),
    .quiesce        (quiesce_filt),
    .mbist_active   (mbist_busy),
    .cov_start      (cov_start),
    .cov_op         (cov_op),
    .cov_fn         (cov_fn),
    .cov_index      (cov_index),
    .cov_a          (cov_a),
    .cov_b          (cov_b),
    .cov_c          (cov_c),
    .cov_done       (cov_done),
    .cov_result     (cov_result),
    .cov_filt_req   (cov_filt_req),
    .cov_filt_we    (cov_filt_we),
    .cov_filt_addr  (cov_filt_addr),
    .cov_filt_wdata (cov_filt_wdata),
    .seq_rdata      (seq_rdata),
    .cov0_men       (strip_men[0]),
    .cov0_wen       (strip_wen[0]),
    .cov0_ren       (strip_ren[0]),
    .cov0_addr      (strip_addr[0]),
    .cov0_din       (strip_din[0]),
    .cov0_dout      (sp_dout[0]),
    .cov1_men       (strip_men[1]),
    .cov1_wen       (strip_wen[1]),
    .cov1_ren       (strip_ren[1]),
    .cov1_addr      (strip_addr[1]),
    .cov1_din       (strip_din[1]),
    .cov1_dout      (sp_dout[1]),
    .fp0_men        (strip_men[2]),
    .fp0_wen        (strip_wen[2]),
    .fp0_ren        (strip_ren[2]),
    .fp0_addr       (strip_addr[2]),
    .fp0_din        (strip_din[2]),
    .fp0_dout       (sp_dout[2]),
    .fp1_men        (strip_men[3]),
    .fp1_wen        (strip_wen[3]),
    .fp1_ren        (strip_ren[3]),
    .fp1_addr       (strip_addr[3]),
    .fp1_din        (strip_din[3]),
    .fp1_dout       (sp_dout[3])
  );

  // SPI slave and host bridge
  logic spi_req_toggle;
  logic spi_req_write;
  logic [9:0] spi_req_addr;
  logic [31:0] spi_req_wdata;
  logic spi_ack_toggle;
  logic [31:0] spi_rdata;
  logic ctrl_pps_en;
  logic ctrl_irq_en;
  logic [11:0] lane_band;

  vtl_spi_slave u_spi_slave (
    .clk        (clk_spi),
    .rst_n      (rst_spi_n),
    .chip_rst_n (rst_n),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .req_toggle (spi_req_toggle),
    .req_write  (spi_req_write),
    .req_addr   (spi_req_addr),
    .req_wdata  (spi_req_wdata),
    .ack_toggle (spi_ack_toggle),
    .rdata      (spi_rdata)
  );

  vtl_host_bridge u_host_bridge (
    .clk               (clk_core),
    .rst_n             (rst_core_n),
    .chip_core_n       (chip_core_n),
    .test_enable       (test_enable),
    .spi_req_toggle    (spi_req_toggle),
    .spi_req_write     (spi_req_write),
    .spi_req_addr      (spi_req_addr),
    .spi_req_wdata     (spi_req_wdata),
    .spi_ack_toggle    (spi_ack_toggle),
    .spi_rdata         (spi_rdata),
    .ctrl_filt_run     (ctrl_filt_run),
    .ctrl_lane_rst     (ctrl_lane_rst),
    .ctrl_filt_rst     (ctrl_filt_rst),
    .ctrl_pps_en       (ctrl_pps_en),
    .ctrl_irq_en       (ctrl_irq_en),
    .lane_en           (lane_en),
    .lane_band         (lane_band),
    .lane_reset_active (lane_reset_active),
    .filt_reset_active (filt_reset_active),
    .filt_busy         (filt_busy),
    .filt_half_dropped (filt_half_dropped),
    .filt_epoch        (filt_epoch),
    .meas_pub_half     (meas_pub_half),
    .meas_pub_valid    (meas_pub_valid),
    .meas_pub_epoch    (meas_pub_epoch),
    .filt_cycles       (filt_cycles),
    .lane_skip         (lane_skip),
    .mbist_fail_bits   (mbist_fail_bits),
    .mbist_done        (mbist_done),
    .mbist_fail        (mbist_fail),
    .mbist_misr_fail   (mbist_misr_fail),
    .mbist_busy        (mbist_busy),
    .rst_filt_n        (rst_filt_n),
    .rst_xfer_core_n   (rst_xfer_core_n),
    .quiesce_core      (quiesce_core),
    .seq_req           (seq_req),
    .seq_sel           (seq_sel),
    .seq_we            (seq_we),
    .seq_addr          (seq_addr),
    .seq_wdata         (seq_wdata),
    .seq_rdata         (seq_rdata),
    .mem_men           (host_men),
    .mem_wen           (host_wen),
    .mem_ren           (host_ren),
    .mem_addr          (host_addr),
    .mem_din           (host_din),
    .mem_dout          (sp_dout[6:4]),
    .host_valid        (host_xfer_valid),
    .host_ready        (host_xfer_ready),
    .host_index        (host_xfer_index),
    .host_seq          (host_xfer_seq),
    .host_word0        (host_xfer_word0),
    .host_word1        (host_xfer_word1),
    .host_done         (host_xfer_done),
    .host_dropped      (host_xfer_dropped)
  );

  // Memory BIST
  vtl_mbist_ctrl u_mbist_ctrl (
    .clk              (clk_core),
    .rst_n            (rst_core_n),
    .test_enable      (test_enable),
    .mbist_en         (mbist_en_sync),
    .bist_held        (bist_held),
    .bist_hold        (bist_hold),
    .mbist_busy       (mbist_busy),
    .sp_dout          (sp_dout),
    .sp_bist_en       (sp_bist_en),
    .sp_bist_men      (sp_bist_men),
    .sp_bist_wen      (sp_bist_wen),
    .sp_bist_ren      (sp_bist_ren),
    .sp_bist_addr     (sp_bist_addr),
    .sp_bist_din      (sp_bist_din),
    .dump_b_dout      (dump_b_dout),
    .dump_bist_en     (dump_bist_en),
    .dump_bist_a_men  (dump_bist_a_men),
    .dump_bist_a_wen  (dump_bist_a_wen),
    .dump_bist_a_addr (dump_bist_a_addr),
    .dump_bist_a_din  (dump_bist_a_din),
    .dump_bist_b_men  (dump_bist_b_men),
    .dump_bist_b_ren  (dump_bist_b_ren),
    .dump_bist_b_addr (dump_bist_b_addr),
    .mbist_done       (mbist_done),
    .mbist_fail       (mbist_fail),
    .mbist_fail_bits  (mbist_fail_bits),
    .mbist_misr_fail  (mbist_misr_fail)
  );

endmodule
