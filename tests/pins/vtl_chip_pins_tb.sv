// Macro pins at domain resets

`timescale 1ns/1ps

module vtl_chip_pins_tb;

  // Pads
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

  localparam int LANES = 8;
  localparam int RECORD_WORDS = 10;
  localparam int EXPECTED_PORTS = 18;
  localparam int EXPECTED_RESETS = 5;
  localparam int DUMP_PORT_A = pins_pkg::KINDS * 7 + pins_pkg::PORT_A;
  localparam int BIST_LIMIT_CYCLES = 20000;
  localparam logic [31:0] MBIST_DONE = 32'h0000_0100;

  // Samples from the LANE_EN write's last edge to the first word of the lanes' first records, and
  // the point of the burst that the LANE_RST write's last edge aims at
  localparam int LANE_START_SAMPLES = 6;
  localparam int LANE_RESET_AIM = 24;

  // Start the FILT_RST frame so that the reset asserts about 19 us into a cycle with no lane, because
  // the covariance path reaches a strip macro in every core cycle from 16 to 22 us. With fe_clk
  // stopped the reset waits 255 core cycles for the quiesce timeout, so the frame starts 2 us earlier.
  localparam real FILTER_AIM_NS = 13000.0;
  localparam real FILTER_AIM_STOPPED_NS = 11000.0;
  localparam int  LANDING_CYCLES = 32;
  localparam int  LANDING_BUSY = 24;

  // Samples from the lanes' first record word to the rise of mbist_en
  localparam int BIST_AIM_SAMPLES = 20;

  real filter_aim_ns;

  // Core cycles in which the sequencer or the covariance path reached a macro
  localparam int BUSY_DEPTH = 1024;
  bit  busy_ring [BUSY_DEPTH];
  real busy_time [BUSY_DEPTH];
  int  busy_cycles = 0;
  int  busy_seen = 0;
  int  busy_now;

  always @(negedge clk_core) begin
    busy_now = filter_accesses();
    if (pins_pkg::armed) begin
      busy_ring[busy_cycles % BUSY_DEPTH] = (busy_now != busy_seen);
      busy_time[busy_cycles % BUSY_DEPTH] = $realtime;
      busy_cycles++;
    end
    busy_seen = busy_now;
  end

  // Judge where a reset landed: its last access on a filter port, and how busy the cycles up to it were
  task automatic check_landing(input real at, input int idle_limit, input string what);
    int newest;
    int busy;
    int idle;
    newest = -1;
    idle = 0;
    for (int k = busy_cycles - 1; k >= 0 && k >= busy_cycles - BUSY_DEPTH; k--) begin
      if (busy_time[k % BUSY_DEPTH] > at) continue;
      if (busy_ring[k % BUSY_DEPTH]) begin
        newest = k;
        break;
      end
      idle++;
    end
    busy = 0;
    for (int k = newest; k > newest - LANDING_CYCLES && k >= 0; k--) begin
      if (busy_ring[k % BUSY_DEPTH]) busy++;
    end
    $display("PINS %s: %0d idle core cycles before it, %0d of the %0d cycles up to the last access reached a macro",
             what, idle, busy, LANDING_CYCLES);
    check(newest >= 0 && idle <= idle_limit, $sformatf("%s came %0d core cycles after the last access, limit %0d",
                                                       what, idle, idle_limit));
    check(busy >= LANDING_BUSY, $sformatf("%s landed where only %0d of %0d core cycles reached a macro, expected %0d",
                                          what, busy, LANDING_CYCLES, LANDING_BUSY));
  endtask

  // Count samples for the host's frame timing
  always @(posedge fe_clk) sample_index++;

  // Stop fe_clk low after a falling edge, so that the sample side answers nothing
  task automatic pause_sample_clock();
    @(negedge fe_clk);
    force fe_clk = 1'b0;
  endtask

  task automatic resume_sample_clock();
    release fe_clk;
  endtask

  // Samples that a lane runs from its start until its 1022nd half-chip carry
  function automatic longint samples_to_wrap(input logic [31:0] code_rate);
    longint target;
    target = longint'(1022) << 32;
    return (target + longint'(code_rate) - 1) / longint'(code_rate);
  endfunction

  // See every watcher bound before arming the checker
  task automatic arm_checker();
    check(pins_pkg::resets_found == EXPECTED_RESETS,
          $sformatf("%0d domain reset watchers bound, expected %0d", pins_pkg::resets_found, EXPECTED_RESETS));
    check(pins_pkg::ports_found == EXPECTED_PORTS,
          $sformatf("%0d macro ports watched, expected %0d", pins_pkg::ports_found, EXPECTED_PORTS));
    pins_pkg::arm();
    $display("PINS checker armed at %0d ns: %0d domain resets, %0d macro ports", $time,
             pins_pkg::resets_found, pins_pkg::ports_found);
  endtask

  function automatic int filter_accesses();
    int total;
    total = 0;
    for (int port = 0; port < pins_pkg::PORTS; port++) begin
      if (pins_pkg::port_present[port] && pins_pkg::drives(pins_pkg::RST_FILT, port)) total += pins_pkg::accesses[port];
    end
    return total;
  endfunction

  // Wait for the first memory access of the sequencer or the covariance path
  task automatic wait_filter_cycle(input int limit_cycles);
    int start_count;
    int waited;
    start_count = filter_accesses();
    waited = 0;
    while (filter_accesses() == start_count && waited < limit_cycles) begin
      @(posedge clk_core);
      waited++;
    end
    check(filter_accesses() != start_count, $sformatf("no filter cycle began within %0d core cycles", limit_cycles));
    $display("PINS filter cycle began at %0d ns", $time);
  endtask

  task automatic wait_assertion(input int domain, input int count, input int limit_cycles);
    int waited;
    waited = 0;
    while (pins_pkg::asserted[domain] < count && waited < limit_cycles) begin
      @(posedge clk_core);
      waited++;
    end
    check(pins_pkg::asserted[domain] >= count,
          $sformatf("%s not asserted within %0d core cycles", pins_pkg::reset_names[domain], limit_cycles));
    core_cycles(2);
  endtask

  task automatic expect_assertions(input int filt, input int dump, input int lane, input int xfer);
    int expected [pins_pkg::DOMAINS];
    expected = '{filt, dump, lane, xfer, xfer};
    for (int d = 0; d < pins_pkg::DOMAINS; d++) begin
      check(pins_pkg::asserted[d] == expected[d], $sformatf("%s asserted %0d times, expected %0d",
            pins_pkg::reset_names[d], pins_pkg::asserted[d], expected[d]));
    end
  endtask

  // Filter reset in the middle of a filter cycle, with the sample clock running or stopped
  task automatic run_filter_reset(input bit stop_clock);
    logic [31:0] status;
    real written;
    real delay;
    watchdog_ns = 2.0e6;
    filter_aim_ns = stop_clock ? FILTER_AIM_STOPPED_NS : FILTER_AIM_NS;
    void'($value$plusargs("filter_aim_ns=%f", filter_aim_ns));
    power_up();
    arm_checker();
    spi_write(REG_CTRL, CTRL_FILT_RUN);
    wait_filter_cycle(200000);
    #(filter_aim_ns);
    if (stop_clock) begin
      pause_sample_clock();
      $display("PINS fe_clk stopped at %0d ns", $time);
    end
    spi_write(REG_CTRL, CTRL_FILT_RUN | CTRL_FILT_RST);
    written = edge64_time;
    wait_assertion(pins_pkg::RST_FILT, 1, 1000);

    // The quiesce takes the sample side's acknowledge, or the timeout with fe_clk stopped
    delay = (pins_pkg::asserted_at[pins_pkg::RST_FILT] - written) / core_period;
    $display("PINS rst_filt_n asserted %0.1f core cycles after the FILT_RST write", delay);
    if (stop_clock) begin
      check(delay > 255.0, $sformatf("filter reset %0.1f core cycles after the write, before the quiesce timeout", delay));
    end else begin
      check(delay < 100.0, $sformatf("filter reset %0.1f core cycles after the write, expected the acknowledge", delay));
    end
    check_landing(pins_pkg::asserted_at[pins_pkg::RST_FILT], stop_clock ? 300 : 40, "the filter reset");
    read_status(status);
    check(status[ST_FILT_RST] && !status[ST_BUSY], $sformatf("STATUS %h during the filter reset", status));

    // Release, with the clock running again
    spi_write(REG_CTRL, CTRL_FILT_RUN);
    if (stop_clock) begin
      core_cycles(400);
      resume_sample_clock();
      $display("PINS fe_clk running again at %0d ns", $time);
    end
    wait_status(ST_FILT_RST, 1'b0, 40, "filter reset release");
    expect_assertions(1, 0, 0, 1);
  endtask

  // Lane reset that lands while the dump writer writes the lanes' first records
  task automatic run_lane_reset();
    longint enabled;
    longint burst;
    longint target;
    int written;
    watchdog_ns = 2.0e6;
    power_up();
    arm_checker();
    spi_write(REG_LANE_EN, 32'((1 << LANES) - 1));
    enabled = edge64_sample;
    burst = enabled + samples_to_wrap(CODE_RATE_NOMINAL) + LANE_START_SAMPLES;
    $display("PINS %0d lanes enabled at sample %0d, first records expected from sample %0d", LANES, enabled, burst);

    target = burst + LANE_RESET_AIM - frame_samples();
    while (sample_index < target) @(posedge fe_clk);
    check(pins_pkg::accesses[DUMP_PORT_A] == 0, "the dump writer wrote before the lanes' first records");
    spi_write(REG_CTRL, CTRL_LANE_RST);
    wait_assertion(pins_pkg::RST_LANE, 1, 1000);

    // The reset must cut the burst of records
    written = pins_pkg::accesses[DUMP_PORT_A];
    $display("PINS first record word at %0.3f ns, lane reset at %0.3f ns, %0d of %0d words written",
             pins_pkg::first_access[DUMP_PORT_A], pins_pkg::asserted_at[pins_pkg::RST_LANE], written, LANES * RECORD_WORDS);
    check(written > 0 && written < LANES * RECORD_WORDS,
          $sformatf("%0d of %0d record words written before the lane reset, which did not land in the burst",
                    written, LANES * RECORD_WORDS));

    spi_write(REG_CTRL, 32'd0);
    wait_status(ST_LANE_RST, 1'b0, 40, "lane reset release");
    expect_assertions(0, 1, 1, 1);
  endtask

  // One BIST run, judged against the expected MBIST register
  task automatic bist_run(input logic [31:0] expected);
    logic [31:0] status;
    int waited;
    mbist_en = 1'b1;
    waited = 0;
    core_cycles(8);
    while (mbist_done !== 1'b1 && waited < BIST_LIMIT_CYCLES) begin
      @(posedge clk_core);
      waited++;
    end
    check(mbist_done === 1'b1, $sformatf("mbist_done did not rise within %0d core cycles", BIST_LIMIT_CYCLES));
    check(mbist_fail === (expected[7:0] != 8'd0), $sformatf("mbist_fail %b with MBIST expected %h", mbist_fail, expected));
    $display("PINS BIST done after about %0d core cycles", waited + 8);
    expect_read(REG_MBIST, expected, "MBIST register");
    read_status(status);
    check(status[4:3] == {expected[7:0] != 8'd0, 1'b1}, $sformatf("STATUS BIST bits %b", status[4:3]));
    mbist_en = 1'b0;
    core_cycles(20);
    wait_status(ST_FILT_RST, 1'b0, 20, "filter reset after BIST");
  endtask

  // BIST hold that lands in the first filter cycle while the dump writer writes the lanes' first
  // records, with no fault
  task automatic run_bist_hold();
    int written;
    watchdog_ns = 2.0e6;
    power_up();
    arm_checker();
    spi_write(REG_LANE_EN, 32'((1 << LANES) - 1));
    spi_write(REG_CTRL, CTRL_FILT_RUN);
    wait_filter_cycle(200000);
    while (pins_pkg::accesses[DUMP_PORT_A] == 0) @(posedge fe_clk);
    sample_cycles(BIST_AIM_SAMPLES);
    fork
      bist_run(MBIST_DONE);
      begin
        wait_assertion(pins_pkg::RST_DUMP, 1, 1000);
        written = pins_pkg::accesses[DUMP_PORT_A];
        $display("PINS first record word at %0.3f ns, BIST hold at %0.3f ns, %0d of %0d words written",
                 pins_pkg::first_access[DUMP_PORT_A], pins_pkg::asserted_at[pins_pkg::RST_DUMP], written,
                 LANES * RECORD_WORDS);
        check(written > 0 && written < LANES * RECORD_WORDS,
              $sformatf("%0d of %0d record words written before the BIST hold, which did not land in the burst",
                        written, LANES * RECORD_WORDS));
      end
    join
    expect_assertions(1, 1, 0, 1);
  endtask

  // BIST with a neighbourhood pattern write fault in one single-port macro
  task automatic run_bist_fault();
    string macro;
    int index;
    watchdog_ns = 1.0e6;
    if (!$value$plusargs("fault_macro=%s", macro)) macro = "u_mem_fp0";
    index = -1;
    for (int m = 0; m < 7; m++) begin
      if (pins_pkg::macro_names[m] == macro) index = m;
    end
    check(index >= 0, $sformatf("no single-port macro %s", macro));
    power_up();
    arm_checker();
    check(pins_pkg::faults_armed == 1, $sformatf("%0d kit models carry the fault, expected 1", pins_pkg::faults_armed));
    bist_run(MBIST_DONE | (32'd1 << index));
    $display("PINS the fault was excited %0d times", pins_pkg::fault_hits);
    check(pins_pkg::fault_hits > 0, "the BIST never wrote the pattern that excites the fault");
  endtask

  // Test mode: every reset synchronizer is bypassed and both test clock muxes pass clk_core
  // The chip reset then reaches every register past the synchronizers, so each bypass must follow
  // rst_n at once, high and low, and the test clock muxes must pass clk_core. Watchers bound to
  // the mux cells compare them, since the bench may not reach inside the design by name.
  task automatic check_bypass(input string when);
    int mismatches_before;
    mismatches_before = pins_pkg::test_mismatches;
    pins_pkg::test_rst_n = rst_n;
    pins_pkg::test_clk = clk_core;
    -> pins_pkg::test_sample;
    #(0.001);
    check(pins_pkg::test_mismatches == mismatches_before, $sformatf("test mode, %s: %0d muxes differ, first %s", when,
                                                         pins_pkg::test_mismatches - mismatches_before, pins_pkg::test_first));
  endtask

  task automatic run_test_bypass();
    watchdog_ns = 1.0e5;
    rst_n = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    core_cycles(4);
    check(pins_pkg::test_bypasses >= 9 && pins_pkg::test_clock_muxes == 2,
          $sformatf("test mode: %0d reset bypasses and %0d test clock muxes found, expected at least 9 and 2",
                    pins_pkg::test_bypasses, pins_pkg::test_clock_muxes));
    for (int change = 0; change < 8; change++) begin
      // Change rst_n a third of a period after an edge, away from the clock
      @(posedge clk_core);
      #(core_period / 3.0);
      rst_n = ~rst_n;
      #(0.01);
      check_bypass($sformatf("at once after rst_n changed to %b", rst_n));
      @(posedge clk_core);
      #(0.01);
      check_bypass("after the next core edge");
      @(negedge clk_core);
      #(0.01);
      check_bypass("after the next falling edge");
      core_cycles(3);
      #(0.01);
      check_bypass("three edges later");
    end
    $display("PINS test mode: %0d reset bypasses and %0d test clock muxes compared %0d times, %0d differences",
             pins_pkg::test_bypasses, pins_pkg::test_clock_muxes, pins_pkg::test_samples, pins_pkg::test_mismatches);
    test_mode = 1'b0;
    scan_en = 1'b0;
  endtask

  // Report every domain reset and the checker's verdict
  task automatic finish_pins();
    for (int d = 0; d < pins_pkg::DOMAINS; d++) begin
      $display("PINS %s asserted %0d times", pins_pkg::reset_names[d], pins_pkg::asserted[d]);
    end
    check(pins_pkg::awaited == 0, $sformatf("%0d macro ports saw no edge after a domain reset asserted", pins_pkg::awaited));
    check(pins_pkg::violations == 0, $sformatf("%0d macro port enables at 1 where a domain reset asserted",
                                               pins_pkg::violations));
    finish_run();
  endtask

  // Select the run
  initial begin
    setup_run();
    case (test_name)
      "filter_reset": run_filter_reset(1'b0);
      "filter_reset_stopped": run_filter_reset(1'b1);
      "lane_reset": run_lane_reset();
      "bist_hold": run_bist_hold();
      "bist_fault": run_bist_fault();
      "test_bypass": run_test_bypass();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    finish_pins();
  end

endmodule
