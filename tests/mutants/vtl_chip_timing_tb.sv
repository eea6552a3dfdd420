// Chip bench for publication and dump record timing

`timescale 1ns/1ps

module vtl_chip_timing_tb;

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
  localparam int BIST_LIMIT_CYCLES = 20000;
  localparam logic [31:0] MBIST_DONE = 32'h0000_0100;

  // Measurement window: the words of lane n start at 32 + 8n, and half 1 at 128
  localparam int MEAS_LANE = 32;
  localparam int MEAS_TIMING = 3;

  // Count sample edges as the design sees them, including one that a release gives at once
  always @(posedge fe_clk) sample_index++;

  // Ticks at epoch_irq since the chip reset. A random start may raise the pin before the reset
  // has acted, so the watch is armed once the reset is over.
  bit      irq_armed = 1'b0;
  realtime irq_times [$];

  always @(posedge epoch_irq) begin
    if (irq_armed) irq_times.push_back($realtime);
  end

  task automatic start_chip();
    power_up();
    irq_times.delete();
    irq_armed = 1'b1;
  endtask

  task automatic wait_tick(input int count);
    longint start;
    start = sample_index;
    while (irq_times.size() < count && sample_index - start < 2 * SAMPLES_PER_EPOCH) @(posedge fe_clk);
    check(irq_times.size() >= count, $sformatf("epoch_irq rose %0d of %0d times within two epochs", irq_times.size(), count));
  endtask

  // Last rising edge of the core clock
  realtime core_edge = 0;

  always @(posedge clk_core) core_edge = $realtime;

  // Drive random front-end samples, so that every lane integrates some power
  bit noise_on = 1'b0;

  always @(negedge fe_clk) begin
    if (noise_on) begin
      fe_l1_i = 2'($urandom);
      fe_l1_q = 2'($urandom);
      fe_l2_i = 2'($urandom);
      fe_l2_q = 2'($urandom);
    end
  end

  // Stop fe_clk low after a falling edge, so that the sample side holds still
  task automatic pause_sample_clock();
    @(negedge fe_clk);
    force fe_clk = 1'b0;
  endtask

  task automatic resume_sample_clock();
    release fe_clk;
  endtask

  // Round both half periods to whole picoseconds and make the sample period a whole number of core
  // periods, so that the phase between the domains is the same in every epoch
  task automatic lock_clocks();
    int ratio;
    core_period = real'($rtoi(core_period * 500.0 + 0.5)) / 500.0;
    ratio = $rtoi(FE_PERIOD_NS / core_period + 0.5);
    if (ratio < 1) ratio = 1;
    fe_period = core_period * real'(ratio);
    $display("TIMING clocks locked: clk_core %.3f ns, fe_clk %.3f ns (%0d core periods)", core_period, fe_period, ratio);
  endtask

  task automatic filter_reset(input logic [31:0] ctrl);
    spi_write(REG_CTRL, ctrl | CTRL_FILT_RST);
    spi_write(REG_CTRL, ctrl);
    wait_status(ST_FILT_RST, 1'b0, 40, "filter reset release");
  endtask

  task automatic wait_idle(input string what);
    wait_status(ST_BUSY, 1'b0, 200, what);
  endtask

  // MEAS_PUB at the first publication after a filter reset. The register must not show the valid
  // bit with an epoch or half that the cycle has not yet published, so a read decoded in any core
  // cycle gives either zero or the published word. Each epoch takes one read, aimed at a core cycle
  // counted from the tick, and the reads close in on the cycle of the publication by bisection.
  // With the clocks locked every cycle after a filter reset takes the same core cycles.

  // The publication was seen 14 core cycles after the cycle's length, counted from the tick's first
  // core edge, at every seed tried
  localparam int PUBLISH_FROM = 6;
  localparam int PUBLISH_WINDOW = 16;

  // Filter words of the clock bias, its drift, the time step and the PPS gain, base and epoch,
  // cleared so that every cycle takes the same PPS branches
  localparam logic [9:0] PPS_WORDS [6] = '{10'd6, 10'd7, 10'd192, 10'd200, 10'd201, 10'd202};

  logic [31:0] probe_value;
  logic [31:0] probe_final;
  int          probe_cycles;

  // Reset the filter, wait for the tick and read MEAS_PUB with the request edge half a core cycle
  // after the core edge that comes offset cycles after the tick's first core edge
  task automatic publish_probe(input int offset, input logic [31:0] ctrl, input int tick);
    logic [31:0] data;
    realtime reference;
    realtime edge16_at;
    realtime start_at;
    real phase;
    filter_reset(ctrl);
    spi_read(REG_MEAS_PUB, data);
    check(data == 32'd0, $sformatf("MEAS_PUB %h after a filter reset, expected 0", data));
    wait_tick(tick);
    @(posedge clk_core);
    reference = core_edge - real'($floor((core_edge - irq_times[tick - 1]) / core_period - 0.001)) * core_period;

    // Aim the 16th SCLK edge, which issues the read
    edge16_at = reference + (real'(offset) + 0.5) * core_period;
    start_at = edge16_at - (sclk_period / 2.0 + 15.0 * sclk_period);
    if (start_at <= $realtime) begin
      fail($sformatf("a read aimed %0d core cycles after the tick would begin before it", offset));
      return;
    end
    #(start_at - $realtime);
    spi_read(REG_MEAS_PUB, probe_value);
    phase = (edge16_time - reference) / core_period - real'(offset);
    check(phase > 0.25 && phase < 0.75, $sformatf("read request %.2f core cycles off its aim", phase));

    // Judge the read against what the cycle published
    wait_idle("end of the probed filter cycle");
    spi_read(REG_MEAS_PUB, probe_final);
    spi_read(REG_FILT_CYCLES, data);
    probe_cycles = int'(data);
    check(probe_final[1] == 1'b1 && probe_final[31:16] != 16'd0,
          $sformatf("MEAS_PUB %h after the cycle, expected a publication of a nonzero epoch", probe_final));
    check(probe_value == 32'd0 || probe_value == probe_final,
          $sformatf("MEAS_PUB read %h %0d core cycles after the tick, and the cycle published %h",
                    probe_value, offset, probe_final));
  endtask

  task automatic run_publish();
    logic [31:0] ctrl;
    logic [31:0] data;
    int base;
    int low;
    int high;
    int middle;
    int tick;
    bit low_seen;
    bit high_seen;
    watchdog_ns = 20.0e6;
    lock_clocks();
    start_chip();
    ctrl = CTRL_IRQ_EN | CTRL_FILT_RUN;
    foreach (PPS_WORDS[k]) spi_write(WIN_FILT + PPS_WORDS[k], 32'd0);
    spi_write(REG_CTRL, ctrl);

    // Take the cycle's length from the first cycle, whose epoch 0 publication reads like the reset value
    tick = 1;
    wait_tick(tick);
    wait_idle("end of the first filter cycle");
    spi_read(REG_FILT_CYCLES, data);
    base = int'(data);
    $display("TIMING first filter cycle %0d core cycles", base);

    // Bisect between a read that sees nothing published and one that sees the publication
    low = base + PUBLISH_FROM;
    high = low + PUBLISH_WINDOW;
    low_seen = 1'b0;
    high_seen = 1'b0;
    while (high - low > 1 || !low_seen || !high_seen) begin
      if (high - low > 1) begin
        middle = (low + high) / 2;
      end else if (!low_seen) begin
        middle = low;
      end else begin
        middle = high;
      end
      tick++;
      publish_probe(middle, ctrl, tick);
      $display("TIMING read %0d core cycles after the tick: MEAS_PUB %h, cycle of %0d core cycles",
               middle, probe_value, probe_cycles);
      check(probe_cycles == base, $sformatf("filter cycle of %0d core cycles, the first took %0d", probe_cycles, base));
      if (probe_value[1]) begin
        high = middle;
        high_seen = 1'b1;
      end else begin
        low = middle;
        low_seen = 1'b1;
      end
      if (tick > 12) fail("the publication was not bracketed within 11 reads");
      if (errors > 0) return;
    end
    $display("TIMING MEAS_PUB shows nothing %0d core cycles after the tick and the publication at %0d", low, high);
  endtask

  // Dump records on both sides of the first tick. Every lane runs the same code period, a little
  // shorter than the epoch, and the lanes start a few samples apart from lane 7 down to lane 0, so
  // that their first code epochs fall around the tick that closes epoch 0. Lanes whose code epoch
  // comes after the tick queue behind records of higher lanes, and the writer, which takes the
  // lowest lane first, writes their records while the closing half is still open. A BIST run in
  // epoch 0 leaves zeros in the dump buffer, which read as records of epoch 0, so the filter must
  // use exactly the lanes whose records were written in epoch 0. A lane that the cycle used keeps
  // its prompt count in PREVN (chan word 21n + 13) as 0x100 or more, and only a record written in
  // the epoch has the timing word's bit 30 set.

  localparam int ORDER_WRAP = 34920;
  localparam int ORDER_STEP = 4;
  localparam int ORDER_RATE_EDGES = 6;
  localparam int ORDER_BIST_AIM = 10000;
  localparam int ORDER_EDGE = 40;
  localparam int CHAN_LANE_WORDS = 21;
  localparam int CHAN_PREVN = 13;

  // Let the sample clock run for a number of edges, then stop it again
  task automatic step_sample_clock(input int edges);
    resume_sample_clock();
    repeat (edges) @(posedge fe_clk);
    pause_sample_clock();
  endtask

  // One BIST run on good macros
  task automatic bist_run();
    int waited;
    mbist_en = 1'b1;
    waited = 0;
    core_cycles(8);
    while (mbist_done !== 1'b1 && waited < BIST_LIMIT_CYCLES) begin
      @(posedge clk_core);
      waited++;
    end
    check(mbist_done === 1'b1 && mbist_fail === 1'b0,
          $sformatf("BIST: mbist_done %b, mbist_fail %b after %0d core cycles", mbist_done, mbist_fail, waited));
    expect_read(REG_MBIST, MBIST_DONE, "MBIST register");
    mbist_en = 1'b0;
  endtask

  task automatic run_half_order();
    logic [31:0] rate;
    logic [31:0] published;
    logic [31:0] timing [LANES];
    logic [31:0] count [LANES];
    longint first;
    int lowest;
    watchdog_ns = 10.0e6;
    start_chip();
    noise_on = 1'b1;

    // Give every lane its rate with the sample clock stopped between transfers
    rate = 32'((longint'(1022) << 32) / longint'(ORDER_WRAP));
    pause_sample_clock();
    for (int n = 0; n < LANES; n++) begin
      spi_write(REG_HOST_CODE_RATE, rate);
      spi_write(REG_HOST_CARR_RATE, 32'd0);
      spi_write(REG_HOST_RATE_GO, 32'(n));
      step_sample_clock(ORDER_RATE_EDGES);
      wait_status(ST_GO_PENDING, 1'b0, 4, "host rate transfer");
    end

    // Start lane 7 first and lane 0 last
    first = sample_index;
    for (int n = LANES - 1; n >= 0; n--) begin
      spi_write(REG_LANE_EN, 32'(((1 << LANES) - 1) & ~((1 << n) - 1)));
      step_sample_clock(ORDER_STEP);
    end
    resume_sample_clock();
    $display("TIMING lanes started from sample %0d to %0d, the first %0d samples after the reset", first,
             sample_index, first - reset_release_sample);

    // BIST run in epoch 0, then the filter
    while (sample_index < reset_release_sample + ORDER_BIST_AIM) @(posedge fe_clk);
    bist_run();
    spi_write(REG_CTRL, CTRL_FILT_RUN);

    // The cycle that closes epoch 0
    while (sample_index < reset_release_sample + SAMPLES_PER_EPOCH + 200) @(posedge fe_clk);
    wait_idle("end of the filter cycle that closes epoch 0");
    spi_read(REG_MEAS_PUB, published);
    check(published[1] == 1'b1 && published[31:16] == 16'd0,
          $sformatf("MEAS_PUB %h, expected epoch 0 published", published));
    for (int n = 0; n < LANES; n++) begin
      spi_read(WIN_MEAS + 10'(128 * int'(published[0]) + MEAS_LANE + 8 * n + MEAS_TIMING), timing[n]);
      spi_read(WIN_CHAN + 10'(CHAN_LANE_WORDS * n + CHAN_PREVN), count[n]);
      $display("TIMING lane %0d: timing word %h, PREVN %h", n, timing[n], count[n]);
    end

    // A lane was used exactly when its record of epoch 0 was written
    lowest = LANES;
    for (int n = 0; n < LANES; n++) begin
      if (timing[n][30]) begin
        check(count[n][8] == 1'b1, $sformatf("lane %0d not used, with a record of epoch 0 at sample %0d",
                                             n, timing[n][15:0]));
        if (n < lowest) lowest = n;
      end else begin
        check(count[n] == 32'd0, $sformatf("lane %0d used (PREVN %h) with no record written in epoch 0", n, count[n]));
      end
    end

    // The first code epochs must straddle the tick
    check(lowest > 0 && lowest < LANES - 1,
          $sformatf("lowest lane with a record of epoch 0 is %0d, expected 1 to 6", lowest));
    if (lowest < LANES) begin
      check(int'(timing[lowest][15:0]) >= SAMPLES_PER_EPOCH - ORDER_EDGE,
            $sformatf("lane %0d ended epoch 0 at sample %0d, expected within %0d samples of the tick",
                      lowest, timing[lowest][15:0], ORDER_EDGE));
    end
  endtask

  // Select the run
  initial begin
    setup_run();
    case (test_name)
      "publish": run_publish();
      "half_order": run_half_order();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
