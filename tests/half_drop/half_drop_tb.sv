// Half ready during a filter cycle

`timescale 1ns/1ps

module half_drop_tb;

  localparam int LANES = 8;

  // Core ports
  logic       clk_core = 1'b0;
  logic       rst_n = 1'b1;
  logic       fe_clk = 1'b0;
  logic [1:0] fe_l1_i = 2'b01;
  logic [1:0] fe_l1_q = 2'b10;
  logic [1:0] fe_l2_i = 2'b11;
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

  vtl_core #(
    .N_LANES (LANES)
  ) dut (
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

  // Cycles to watch, and the bounds on a cycle's length in epochs that give exactly one tick
  // inside every cycle
  localparam int CYCLES = 3;
  localparam real LENGTH_MIN = 1.1;
  localparam real LENGTH_MAX = 1.9;
  localparam real EPOCH_NS = 1.0e6;

  always @(posedge fe_clk) sample_index++;

  // Half readies at the sequencer, the cycles that they start and the ones that they do not
  bit          watching = 1'b0;
  bit          busy_before = 1'b0;
  bit          accept_before = 1'b0;
  logic [15:0] accept_epoch;
  int          arrivals = 0;
  int          started_epoch [$];
  realtime     started_time [$];
  realtime     ended_time [$];
  int          dropped_epoch [$];
  realtime     dropped_time [$];
  int          ignored = 0;
  bit          flag_expected = 1'b0;
  int          flag_errors = 0;

  // Sample the sequencer between core clock edges, where every register has settled
  always @(negedge clk_core) begin
    logic arrival;
    logic busy;
    if (watching) begin
      arrival = dut.u_sequencer.toggle_sync ^ dut.u_sequencer.toggle_seen;
      busy = dut.u_sequencer.busy;

      // The flag behind STATUS[6] rises in the core cycle after the first dropped half ready and stays
      if (dut.u_sequencer.half_dropped !== flag_expected) begin
        flag_errors++;
        if (flag_errors == 1) begin
          fail($sformatf("STATUS[6] flag %b at %.1f us after %0d dropped half readies, expected %b",
                         dut.u_sequencer.half_dropped, $realtime / 1000.0, dropped_epoch.size(), flag_expected));
        end
      end

      // A cycle may start only in the core cycle after a half ready arrives while idle
      if (busy && !busy_before) begin
        check(accept_before, $sformatf("a filter cycle started at %.1f us with no half ready arriving", $realtime / 1000.0));
        check(dut.u_sequencer.epoch_sel == accept_epoch,
              $sformatf("the cycle started at %.1f us took epoch %0d, the arriving half ready carried %0d",
                        $realtime / 1000.0, dut.u_sequencer.epoch_sel, accept_epoch));
        started_epoch.push_back(int'(dut.u_sequencer.epoch_sel));
        started_time.push_back($realtime);
        $display("HALF cycle of epoch %0d started at %.1f us", dut.u_sequencer.epoch_sel, $realtime / 1000.0);
      end
      if (!busy && busy_before) begin
        ended_time.push_back($realtime);
        $display("HALF cycle ended at %.1f us", $realtime / 1000.0);
      end

      // Sort each arrival: taken while idle, dropped while a cycle runs, ignored with FILT_RUN clear
      accept_before = 1'b0;
      if (arrival) begin
        arrivals++;
        if (!busy && dut.ctrl_filt_run) begin
          accept_before = 1'b1;
          accept_epoch = dut.half_epoch;
        end else if (busy) begin
          dropped_epoch.push_back(int'(dut.half_epoch));
          dropped_time.push_back($realtime);
          flag_expected = 1'b1;
          $display("HALF half ready of epoch %0d arrived at %.1f us while the cycle of epoch %0d ran", dut.half_epoch,
                   $realtime / 1000.0, dut.u_sequencer.epoch_sel);
        end else begin
          ignored++;
        end
      end
      busy_before = busy;
    end
  end

  // Read MEAS_PUB until it shows a new epoch, and return it
  task automatic wait_published(input logic [31:0] previous, output logic [31:0] published);
    int reads;
    reads = 0;
    do begin
      spi_read_known(REG_MEAS_PUB, published, "MEAS_PUB");
      reads++;
    end while (published == previous && reads < 2000);
    if (published == previous) begin
      fail($sformatf("MEAS_PUB stayed %h for %0d reads", previous, reads));
      finish_run();
    end
    $display("HALF MEAS_PUB %h at %.1f us", published, $realtime / 1000.0);
  endtask

  initial begin
    logic [31:0] published;
    logic [31:0] previous;
    logic [31:0] status;
    int expected;
    real length;
    watchdog_ns = 20.0e6;
    setup_run();

    // A register read must be answered within about 13 SCLK periods, which is 6 core cycles at
    // most, so SCLK runs no faster than the slowed core clock
    if (sclk_period < core_period) sclk_period = core_period;
    $display("HALF clk_core %.1f ns, SCLK %.1f ns, %0d lanes", core_period, sclk_period, LANES);
    power_up();
    watching = 1'b1;

    // See STATUS[6] clear before any cycle runs
    spi_read_known(REG_STATUS, status, "STATUS");
    check(status[ST_HALF_DROPPED] == 1'b0, $sformatf("STATUS %h has bit 6 set before the filter started", status));

    // Start the filter in epoch 0 with every lane disabled
    spi_write(WIN_FILT + 10'd255, 32'd1);
    spi_write(REG_CTRL, CTRL_FILT_RUN | CTRL_IRQ_EN);
    $display("HALF filter started at %.1f us", $realtime / 1000.0);

    // Each cycle outlasts the next tick, so the half ready of that tick is dropped and the next
    // cycle is the one of the epoch after it
    previous = 32'd0;
    for (int c = 0; c < CYCLES; c++) begin
      wait_published(previous, published);
      expected = 2 * c;
      check(published[1] && published[31:16] == 16'(expected),
            $sformatf("MEAS_PUB %h after cycle %0d, expected epoch %0d", published, c, expected));
      check(c == 0 || published[0] != previous[0],
            $sformatf("MEAS_PUB %h after cycle %0d names the half published before", published, c));
      previous = published;
    end

    // Let a tick pass after the last cycle, so that a kept half ready would have started one
    while (started_epoch.size() > 0 && ended_time.size() < started_epoch.size()) core_cycles(64);
    sample_cycles(int'(EPOCH_NS / fe_period) / 4);

    // The case: every cycle spans one tick, and each tick inside drops its half ready
    for (int c = 0; c < started_epoch.size() && c < ended_time.size(); c++) begin
      length = (ended_time[c] - started_time[c]) / EPOCH_NS;
      $display("HALF cycle of epoch %0d lasted %.2f epochs", started_epoch[c], length);
      check(length > LENGTH_MIN && length < LENGTH_MAX,
            $sformatf("case not reached: the cycle of epoch %0d lasted %.2f epochs, outside %.1f to %.1f",
                      started_epoch[c], length, LENGTH_MIN, LENGTH_MAX));
    end
    check(started_epoch.size() == CYCLES, $sformatf("%0d cycles started, expected %0d", started_epoch.size(), CYCLES));
    check(dropped_epoch.size() >= CYCLES - 1,
          $sformatf("%0d half readies dropped, expected at least %0d", dropped_epoch.size(), CYCLES - 1));
    check(ignored == 0, $sformatf("%0d half readies arrived with FILT_RUN clear", ignored));

    // See the drops in STATUS[6] through the register interface
    spi_read_known(REG_STATUS, status, "STATUS");
    $display("HALF STATUS %h after %0d dropped half readies", status, dropped_epoch.size());
    check(status[ST_HALF_DROPPED] == 1'b1,
          $sformatf("STATUS %h has bit 6 clear after %0d dropped half readies", status, dropped_epoch.size()));
    check(flag_errors == 0, $sformatf("the STATUS[6] flag was wrong in %0d core cycles", flag_errors));

    // Nothing is kept: the cycle after a drop starts with the later half ready, on its epoch
    foreach (dropped_epoch[d]) begin
      for (int c = 0; c < started_epoch.size(); c++) begin
        check(started_epoch[c] != dropped_epoch[d],
              $sformatf("epoch %0d was filtered although its half ready was dropped", dropped_epoch[d]));
        if (c > 0 && started_time[c - 1] < dropped_time[d] && started_time[c] > dropped_time[d]) begin
          check(started_epoch[c] == dropped_epoch[d] + 1,
                $sformatf("after the drop of epoch %0d the next cycle took epoch %0d", dropped_epoch[d],
                          started_epoch[c]));
          check(started_time[c] - dropped_time[d] > 0.9 * EPOCH_NS,
                $sformatf("the cycle of epoch %0d started %.1f us after the drop of epoch %0d, before the next tick",
                          started_epoch[c], (started_time[c] - dropped_time[d]) / 1000.0, dropped_epoch[d]));
        end
      end
    end
    $display("HALF %0d half readies: %0d cycles started, %0d dropped", arrivals, started_epoch.size(),
             dropped_epoch.size());
    finish_run();
  end

endmodule
