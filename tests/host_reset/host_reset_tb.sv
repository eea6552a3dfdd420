// Host resets, filter restarts and rate transfers

`timescale 1ns/1ps

module host_reset_tb;

  localparam int LANES = 8;

  // Core ports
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
  `include "tb_frontend.svh"
  `include "tb_model.svh"
  `include "tb_filter.svh"

  // The filter include calls these only for a cycle with colliding host accesses, which no case
  // here asks for
  task automatic collide_prepare();
  endtask

  task automatic collide_burst();
  endtask

  // Limits of the cases
  // A STATUS read in the frame after a write samples the register about 63 sample clocks after the
  // write's edge 64, which is the finest bound that the SPI host gives on a reset's end.
  localparam int  READ_AFTER_WRITE_MAX = 80;
  localparam real USUAL_TOLERANCE = 0.03;
  localparam int  STRETCH_LIMIT = 300;
  localparam int  LONG_RESET_SAMPLES = 49000;
  localparam int  BIST_CYCLES_MAX = 20000;
  localparam int  PUBLICATION_READS = 400;
  localparam logic [31:0] ALL_UPDATES = 32'h00FF_00FF;

  // Constellation of the eight lanes
  real los_table [LANES][3] = '{
    '{ 0.60,  0.48,  0.64}, '{-0.36,  0.80,  0.48}, '{ 0.00, -0.60,  0.80}, '{ 0.80,  0.00,  0.60},
    '{-0.48, -0.64,  0.60}, '{ 0.64, -0.48,  0.60}, '{-0.80,  0.36,  0.48}, '{ 0.28,  0.96,  0.00}};
  int  slot_table [LANES] = '{-7, -4, -1, 2, 5, 6, -6, -3};
  real range_rate_table [LANES] = '{-512.0, 233.0, 604.0, -87.0, 391.0, -655.0, 148.0, -301.0};

  // Cases and their verdicts
  string case_name = "bring-up";
  string case_first = "";
  int    case_start_errors = 0;
  int    cases_failed = 0;

  task automatic case_begin(input string name);
    case_name = name;
    case_first = "";
    case_start_errors = errors;
    $display("CASE %s", name);
  endtask

  task automatic require(input bit condition, input string message);
    if (!condition) begin
      if (case_first == "") case_first = message;
      fail($sformatf("%s: %s", case_name, message));
    end
  endtask

  task automatic case_end(input string summary);
    int count;
    count = errors - case_start_errors;
    if (count == 0) begin
      $display("CASE PASS %s: %s", case_name, summary);
    end else begin
      if (case_first == "") case_first = first_error;
      $display("CASE FAIL %s: %0d errors, first: %s", case_name, count, case_first);
      cases_failed++;
    end
  endtask

  // Core cycle count
  longint core_count = 0;

  always @(posedge clk_core) core_count++;

  // Time the sequencer's cycles and their rate offers
  longint busy_rise_count = -1;
  longint offer_offset = -1;
  bit     offer_seen = 1'b0;
  int     first_offer_index = -1;
  int     offers = 0;
  bit     reset_at_offer = 1'b0;
  bit     busy_before = 1'b0;
  bit     valid_before = 1'b0;

  always @(negedge clk_core) begin
    if (dut.u_sequencer.busy && !busy_before) begin
      busy_rise_count = core_count;
      offer_seen = 1'b0;
      offers = 0;
    end
    if (dut.u_sequencer.busy && dut.u_sequencer.xfer_valid && !valid_before) offers++;
    if (dut.u_sequencer.busy && dut.u_sequencer.xfer_valid && !offer_seen) begin
      offer_seen = 1'b1;
      offer_offset = core_count - busy_rise_count;
      first_offer_index = int'(dut.u_sequencer.xfer_index);
      reset_at_offer = dut.u_host_bridge.lane_reset_active;
    end
    busy_before = dut.u_sequencer.busy;
    valid_before = dut.u_sequencer.xfer_valid;
  end

  // Record when the sources of STATUS[0] and STATUS[1] fall, for the run's figures
  realtime lane_active_fall = 0;
  realtime filt_active_fall = 0;

  always @(negedge dut.u_host_bridge.lane_reset_active) lane_active_fall = $realtime;
  always @(negedge dut.u_host_bridge.filt_reset_active) filt_active_fall = $realtime;

  // Watch the measurement macro pins against the publication
  // A window runs from one change of the publication to the next. No word of the published half
  // may be written inside it, and a half that becomes published must have had every one of its
  // 128 words written inside the window that its publication closes.
  bit          watch_meas = 1'b0;
  logic        pub_valid = 1'b0;
  logic        pub_half = 1'b0;
  logic [15:0] pub_epoch = '0;
  bit          word_written [2][128];
  int          published_writes = 0;
  int          publications = 0;

  function automatic int words_written(input bit half);
    int count;
    count = 0;
    for (int i = 0; i < 128; i++) count += int'(word_written[half][i]);
    return count;
  endfunction

  always @(negedge clk_core) begin
    logic        valid;
    logic        half;
    logic [15:0] epoch;
    int          address;
    if (watch_meas) begin
      valid = dut.u_sequencer.meas_pub_valid;
      half = dut.u_sequencer.meas_pub_half;
      epoch = dut.u_sequencer.meas_pub_epoch;
      if (valid !== pub_valid || half !== pub_half || epoch !== pub_epoch) begin
        if (published_writes > 0) begin
          require(1'b0, $sformatf("%0d words of the published half %0d (epoch %0d) were written before the next publication",
                                  published_writes, pub_half, pub_epoch));
        end
        if (valid) begin
          publications++;
          require(words_written(half) == 128,
                  $sformatf("half %0d was published for epoch %0d after only %0d of its 128 words were written",
                            half, epoch, words_written(half)));
          $display("PINS half %0d published for epoch %0d at %.1f us, %0d words of it and %0d of half %0d written before",
                   half, epoch, $realtime / 1000.0, words_written(half), words_written(!half), !half);
        end
        for (int h = 0; h < 2; h++) for (int i = 0; i < 128; i++) word_written[h][i] = 1'b0;
        published_writes = 0;
        pub_valid = valid;
        pub_half = half;
        pub_epoch = epoch;
      end
      if (dut.u_mem_meas.men && dut.u_mem_meas.wen && !dut.u_mem_meas.bist_en) begin
        address = int'(dut.u_mem_meas.addr);
        word_written[address / 128][address % 128] = 1'b1;
        if (pub_valid && (address / 128) == int'(pub_half)) begin
          if (published_writes == 0) begin
            $display("PINS word %0d of the published half %0d written at %.1f us", address % 128, pub_half,
                     $realtime / 1000.0);
          end
          published_writes++;
        end
      end
    end
  end

  // Serve the SPI accesses of the runs in a process of their own, so that no run's process grows
  // too long to compile
  int          access_calls = 0;
  int          access_served = 0;
  bit          access_write;
  logic [9:0]  access_address;
  logic [31:0] access_data;

  always @(access_calls) begin
    if (access_write) begin
      spi_write(access_address, access_data);
    end else begin
      spi_read(access_address, access_data);
    end
    access_served = access_calls;
  end

  task automatic host_access(input bit write, input logic [9:0] address, inout logic [31:0] data);
    access_write = write;
    access_address = address;
    access_data = data;
    #0.001;
    access_calls++;
    wait (access_served == access_calls);
    data = access_data;
  endtask

  task automatic host_write(input logic [9:0] address, input logic [31:0] data);
    logic [31:0] value;
    value = data;
    host_access(1'b1, address, value);
  endtask

  task automatic host_read(input logic [9:0] address, output logic [31:0] data);
    data = '0;
    host_access(1'b0, address, data);
  endtask

  task automatic host_read_known(input logic [9:0] address, output logic [31:0] data, input string what);
    host_read(address, data);
    if ($isunknown(data)) fail($sformatf("%s: 0x%03h read %h, which has unknown bits", what, address, data));
  endtask

  task automatic host_expect(input logic [9:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    host_read(address, data);
    require(data === expected, $sformatf("%s: 0x%03h read %h, expected %h", what, address, data, expected));
  endtask

  // Read STATUS, which must never show a dropped half ready here
  task automatic host_status(output logic [31:0] status);
    host_read(REG_STATUS, status);
    require(status[ST_HALF_DROPPED] !== 1'b1, $sformatf("STATUS %h: a half ready was dropped", status));
  endtask

  task automatic wait_status_bit(input int bit_index, input logic value, input int max_reads, input string what);
    logic [31:0] status;
    for (int i = 0; i < max_reads; i++) begin
      host_status(status);
      if (status[bit_index] == value) return;
    end
    require(1'b0, $sformatf("STATUS[%0d] did not reach %0d: %s", bit_index, value, what));
  endtask

  // Distance from the 64th edge of the last write to the 16th edge of a later frame
  realtime write_time;
  longint  write_sample;

  task automatic write_ctrl(input logic [31:0] value);
    host_write(REG_CTRL, value);
    write_time = edge64_time;
    write_sample = edge64_sample;
  endtask

  function automatic int samples_since_write();
    return int'((edge16_time - write_time) / fe_period);
  endfunction

  function automatic real samples_between(input realtime from, input realtime till);
    return (till - from) / fe_period;
  endfunction

  // Read STATUS in the frame right after a write, and see that the read is that close to it
  task automatic status_after_write(output logic [31:0] status);
    host_status(status);
    require(samples_since_write() <= READ_AFTER_WRITE_MAX,
            $sformatf("case not reached: the first STATUS read came %0d sample clocks after the write", samples_since_write()));
  endtask

  // Time a reset's end at the source of its STATUS bit, which the register reads bound only from
  // above, and see that it ended no sooner than its release through the synchronizers allows
  localparam real RELEASE_MIN_SAMPLES = 16.0;

  task automatic timed_release(input realtime cleared, input realtime fall, input string what, output real delay);
    delay = samples_between(cleared, fall);
    if (fall > cleared) begin
      require(delay >= RELEASE_MIN_SAMPLES,
              $sformatf("the %s ended %.1f sample clocks after its bit was written 0, under %.0f", what, delay,
                        RELEASE_MIN_SAMPLES));
    end
  endtask

  // Poll MEAS_PUB until it changes
  task automatic next_publication(input logic [31:0] previous, output logic [31:0] published);
    int reads;
    reads = 0;
    do begin
      host_read_known(REG_MEAS_PUB, published, "MEAS_PUB");
      reads++;
    end while (published == previous && reads < PUBLICATION_READS);
    require(published != previous, $sformatf("MEAS_PUB stayed %h for %0d reads", previous, reads));
    $display("HOST MEAS_PUB %h at %.1f us", published, $realtime / 1000.0);
  endtask

  // Wait until no cycle runs
  task automatic wait_idle();
    logic [31:0] status;
    for (int i = 0; i < 100; i++) begin
      host_status(status);
      if (!status[ST_BUSY]) return;
    end
    require(1'b0, "STATUS[2] stayed high for 100 reads");
  endtask

  // See that a filter reset or BIST run cleared the filter's registers
  task automatic expect_filter_cleared(input string what);
    logic [31:0] value;
    logic [31:0] status;
    host_read_known(REG_MEAS_PUB, value, "MEAS_PUB");
    require(value == 32'd0, $sformatf("MEAS_PUB %h after %s, expected 0", value, what));
    host_read_known(REG_FILT_CYCLES, value, "FILT_CYCLES");
    require(value == 32'd0, $sformatf("FILT_CYCLES %0d after %s, expected 0", value, what));
    host_read_known(REG_LANE_SKIP, value, "LANE_SKIP");
    require(value == 32'd0, $sformatf("LANE_SKIP %h after %s, expected 0", value, what));
    host_status(status);
    require(status[31:16] == 16'd0 && status[2:0] == 3'd0,
            $sformatf("STATUS %h after %s, expected epoch 0 and no reset or cycle", status, what));
  endtask

  // Load the filter and lane words in a process of its own, for the same reason
  int load_calls = 0;
  int load_served = 0;

  always @(load_calls) begin
    load_filter_words();
    load_lane_records(0, LANES);
    load_served = load_calls;
  end

  task automatic load_memories();
    #0.001;
    load_calls++;
    wait (load_served == load_calls);
  endtask

  // Power up, load the filter, and enable tracking lanes
  task automatic bring_up(output logic [31:0] pub_after_reset);
    default_filter();
    n_lanes = LANES;
    for (int n = 0; n < LANES; n++) begin
      lane_slot[n] = slot_table[n];
      lane_band[n] = (n % 2 == 1);
      for (int k = 0; k < 3; k++) lane_los[n][k] = los_table[n][k];
      lane_range_rate[n] = range_rate_table[n];
      lane_host_code[n] = 32'(longint'(code_word_real(lane_range_rate[n])));
      lane_host_carr[n] = 32'(longint'(carrier_word_real(lane_band[n], lane_slot[n], lane_range_rate[n])));
    end
    power_up();
    watch_meas = 1'b1;
    host_read_known(REG_MEAS_PUB, pub_after_reset, "MEAS_PUB");
    load_memories();
    host_write(REG_LANE_BAND, 32'h0000_00AA);
    for (int n = 0; n < LANES; n++) begin
      host_write(REG_HOST_CODE_RATE, lane_host_code[n]);
      host_write(REG_HOST_CARR_RATE, lane_host_carr[n]);
      host_write(REG_HOST_RATE_GO, 32'(n));
      wait_status_bit(ST_GO_PENDING, 1'b0, 20, "host rate transfer");
    end

    // Enable the lanes well after the cycle's rates arrive in an epoch, so that each record runs on
    // the rates of the cycle before it and every lane is updated from the third cycle on
    wait (dut.u_epoch_timer.sample_count == 16'd14000);
    for (int n = 0; n < LANES; n++) begin
      set_satellite(n, int'(lane_band[n]), lane_slot[n], 0.12, lane_range_rate[n], 0.0,
                    sample_index + frame_samples() + 3);
    end
    host_write(REG_LANE_EN, 32'((1 << LANES) - 1));
    host_write(REG_CTRL, CTRL_FILT_RUN | CTRL_IRQ_EN);
    $display("HOST %0d lanes enabled and the filter running at %.1f us", LANES, $realtime / 1000.0);
  endtask

  // Bring up once, in a process of its own
  int          bring_up_calls = 0;
  int          bring_up_served = 0;
  logic [31:0] bring_up_pub;

  always @(bring_up_calls) begin
    bring_up(bring_up_pub);
    bring_up_served = bring_up_calls;
  end

  task automatic start_run(output logic [31:0] pub_after_reset);
    #0.001;
    bring_up_calls++;
    wait (bring_up_served == bring_up_calls);
    pub_after_reset = bring_up_pub;
  endtask

  // Restart request and the published half
  task automatic restart_case(input logic [31:0] previous, output logic [31:0] published);
    logic [31:0] kept [10];
    logic [31:0] value;
    int          old_base;
    int          new_base;
    int          offsets [10] = '{0, 1, 32, 33, 34, 35, 36, 37, 38, 39};
    old_base = previous[0] ? 128 : 0;
    new_base = previous[0] ? 0 : 128;
    wait_idle();
    foreach (offsets[i]) host_read_known(WIN_MEAS + 10'(old_base + offsets[i]), kept[i], "published half");
    host_write(WIN_FILT + 10'd255, 32'd1);
    next_publication(previous, published);
    require(published == {previous[31:16] + 16'd1, 14'd0, 1'b1, !previous[0]},
            $sformatf("MEAS_PUB %h after the cycle that took the restart request, expected half %0d of epoch %0d",
                      published, !previous[0], previous[31:16] + 16'd1));
    host_read_known(WIN_FILT + 10'd255, value, "u_mem_filt word 255");
    require(value == 32'd0, $sformatf("u_mem_filt word 255 is %h after the cycle, so it did not initialize", value));
    foreach (offsets[i]) begin
      host_read_known(WIN_MEAS + 10'(old_base + offsets[i]), value, "formerly published half");
      require(value == kept[i], $sformatf("word %0d of half %0d changed from %h to %h", offsets[i], previous[0],
                                          kept[i], value));
    end
    host_read_known(WIN_MEAS + 10'(new_base), value, "newly published half");
    require(value == 32'(published[31:16]),
            $sformatf("word 0 of the newly published half is %0d, expected epoch %0d", value, published[31:16]));
  endtask

  task automatic run_publish();
    logic [31:0] published;
    logic [31:0] previous;
    logic [31:0] reset_pub;
    watchdog_ns = 14.0e6;
    start_run(reset_pub);

    // First cycle after the chip reset
    case_begin("first cycle after the chip reset writes and publishes half 0");
    require(reset_pub == 32'd0, $sformatf("MEAS_PUB %h after the chip reset, expected 0", reset_pub));
    next_publication(32'd0, published);
    require(published[1:0] == 2'b10, $sformatf("MEAS_PUB %h after the first cycle, expected half 0 valid", published));
    case_end($sformatf("MEAS_PUB 0 after the reset, then %h", published));

    // Restart request with each half published
    case_begin("restart request with half 0 published writes and publishes half 1");
    previous = published;
    require(previous[1:0] == 2'b10, $sformatf("case not reached: MEAS_PUB %h, not half 0", previous));
    restart_case(previous, published);
    case_end($sformatf("MEAS_PUB %h then %h, half 0 unwritten", previous, published));

    case_begin("restart request with half 1 published writes and publishes half 0");
    previous = published;
    if (previous[1:0] != 2'b11) next_publication(previous, previous);
    require(previous[1:0] == 2'b11, $sformatf("case not reached: MEAS_PUB %h, not half 1", previous));
    restart_case(previous, published);
    case_end($sformatf("MEAS_PUB %h then %h, half 1 unwritten", previous, published));

    // Filter reset with half 0 published
    case_begin("first cycle after a filter reset writes and publishes half 0");
    previous = published;
    if (previous[1:0] != 2'b10) next_publication(previous, previous);
    require(previous[1:0] == 2'b10, $sformatf("case not reached: MEAS_PUB %h, not half 0", previous));
    wait_idle();
    write_ctrl(CTRL_FILT_RUN | CTRL_IRQ_EN | CTRL_FILT_RST);
    write_ctrl(CTRL_FILT_RUN | CTRL_IRQ_EN);
    wait_status_bit(ST_FILT_RST, 1'b0, 20, "filter reset release");
    expect_filter_cleared("the filter reset");
    next_publication(32'd0, published);
    require(published == {previous[31:16] + 16'd1, 16'd2},
            $sformatf("MEAS_PUB %h after the first cycle after the filter reset, expected half 0 of epoch %0d", published,
                      previous[31:16] + 16'd1));
    case_end($sformatf("MEAS_PUB %h, cleared, then %h", previous, published));

    // BIST run with half 0 published, and the memories loaded again after it
    case_begin("first cycle after a BIST run writes and publishes half 0");
    previous = published;
    if (previous[1:0] != 2'b10) next_publication(previous, previous);
    require(previous[1:0] == 2'b10, $sformatf("case not reached: MEAS_PUB %h, not half 0", previous));
    host_write(REG_CTRL, CTRL_IRQ_EN);
    wait_idle();
    mbist_en = 1'b1;
    for (int i = 0; i < BIST_CYCLES_MAX && mbist_done !== 1'b1; i++) @(posedge clk_core);
    require(mbist_done === 1'b1 && mbist_fail === 1'b0,
            $sformatf("BIST gave done %b fail %b on good macros", mbist_done, mbist_fail));
    mbist_en = 1'b0;
    wait_status_bit(ST_FILT_RST, 1'b0, 20, "BIST hold release");
    expect_filter_cleared("the BIST run");
    load_memories();
    host_write(REG_CTRL, CTRL_FILT_RUN | CTRL_IRQ_EN);
    next_publication(32'd0, published);
    require(published[1:0] == 2'b10 && published[31:16] > previous[31:16],
            $sformatf("MEAS_PUB %h after the first cycle after the BIST run, expected half 0 of a later epoch", published));
    case_end($sformatf("MEAS_PUB %h, cleared, then %h", previous, published));
  endtask

  // Independent host resets
  task automatic run_resets();
    logic [31:0] status;
    logic [31:0] value;
    logic [31:0] published;
    logic [31:0] reset_pub;
    localparam logic [31:0] KEPT_WORD = 32'h7E57_0077;
    localparam logic [31:0] LATE_WORD = 32'h1A7E_0078;
    localparam logic [31:0] LATE_CHAN = 32'hC4A1_00FC;
    realtime cleared_time;
    real     lane_release;
    real     filt_release;
    watchdog_ns = 10.0e6;
    start_run(reset_pub);
    next_publication(32'd0, published);

    // Case A: lane reset, then filter reset in the next frame
    case_begin("lane reset released while a filter reset is held");
    wait_idle();
    write_ctrl(CTRL_FILT_RUN | CTRL_IRQ_EN | CTRL_LANE_RST);
    status_after_write(status);
    require(status[ST_LANE_RST], $sformatf("STATUS %h right after LANE_RST was written 1", status));
    write_ctrl(CTRL_FILT_RUN | CTRL_IRQ_EN | CTRL_FILT_RST);
    cleared_time = write_time;
    status_after_write(status);
    require(!status[ST_LANE_RST] && status[ST_FILT_RST],
            $sformatf("STATUS %h %0d sample clocks after LANE_RST was written 0 with FILT_RST 1, expected lane reset ended and filter reset active",
                      status, samples_since_write()));
    for (int i = 0; i < 12; i++) begin
      host_status(status);
      require(status[ST_FILT_RST] && !status[ST_LANE_RST],
              $sformatf("STATUS %h in read %0d with FILT_RST held, expected the filter reset alone", status, i));
    end
    timed_release(cleared_time, lane_active_fall, "lane reset", lane_release);
    write_ctrl(CTRL_FILT_RUN | CTRL_IRQ_EN);
    status_after_write(status);
    require(status[1:0] == 2'b00, $sformatf("STATUS %h %0d sample clocks after FILT_RST was written 0", status,
                                            samples_since_write()));
    timed_release(write_time, filt_active_fall, "filter reset", filt_release);
    expect_filter_cleared("the filter reset");
    next_publication(32'd0, published);
    require(published[1:0] == 2'b10, $sformatf("MEAS_PUB %h after the resets, expected half 0 valid", published));
    case_end($sformatf("lane reset ended %.1f sample clocks after its bit was cleared, filter reset %.1f after its own",
                       lane_release, filt_release));

    // Case B: filter reset, then lane reset in the next frame, after a chip reset
    case_begin("filter reset released while a lane reset is held");
    chip_reset(RST_N_MIN_NS);
    sample_cycles(8);
    host_write(WIN_FILT + 10'd77, KEPT_WORD);
    host_write(WIN_FILT + 10'd78, ~LATE_WORD);
    host_write(WIN_CHAN + 10'd252, ~LATE_CHAN);
    host_expect(WIN_FILT + 10'd78, ~LATE_WORD, "u_mem_filt word 78 before the resets");
    write_ctrl(CTRL_IRQ_EN | CTRL_FILT_RST);
    write_ctrl(CTRL_IRQ_EN | CTRL_LANE_RST);
    cleared_time = write_time;
    status_after_write(status);
    require(!status[ST_FILT_RST] && status[ST_LANE_RST],
            $sformatf("STATUS %h %0d sample clocks after FILT_RST was written 0 with LANE_RST 1, expected filter reset ended and lane reset active",
                      status, samples_since_write()));
    host_read(WIN_FILT + 10'd77, value);
    require(value == KEPT_WORD, $sformatf("u_mem_filt word 77 read %h during the lane reset, expected %h", value, KEPT_WORD));
    host_write(WIN_FILT + 10'd78, LATE_WORD);
    host_write(WIN_CHAN + 10'd252, LATE_CHAN);
    for (int i = 0; i < 8; i++) begin
      host_status(status);
      require(status[ST_LANE_RST] && !status[ST_FILT_RST],
              $sformatf("STATUS %h in read %0d with LANE_RST held, expected the lane reset alone", status, i));
    end
    write_ctrl(CTRL_IRQ_EN);
    status_after_write(status);
    require(status[1:0] == 2'b00, $sformatf("STATUS %h %0d sample clocks after LANE_RST was written 0", status,
                                            samples_since_write()));
    host_read(WIN_FILT + 10'd78, value);
    require(value == LATE_WORD, $sformatf("u_mem_filt word 78 written during the lane reset reads %h, expected %h", value, LATE_WORD));
    host_read(WIN_CHAN + 10'd252, value);
    require(value == LATE_CHAN, $sformatf("u_mem_chan word 252 written during the lane reset reads %h, expected %h", value, LATE_CHAN));
    host_expect(WIN_FILT + 10'd77, KEPT_WORD, "u_mem_filt word 77 after both resets");
    timed_release(cleared_time, filt_active_fall, "filter reset", filt_release);
    case_end($sformatf("filter reset ended %.1f sample clocks after its bit was cleared, word 77 read and words written during the lane reset kept",
                       filt_release));

    // Both bits in one write, then the filter bit cleared alone
    case_begin("both resets set together, filter reset cleared first");
    write_ctrl(CTRL_IRQ_EN | CTRL_LANE_RST | CTRL_FILT_RST);
    status_after_write(status);
    require(status[1:0] == 2'b11, $sformatf("STATUS %h right after both reset bits were written 1", status));
    write_ctrl(CTRL_IRQ_EN | CTRL_LANE_RST);
    cleared_time = write_time;
    status_after_write(status);
    require(status[1:0] == 2'b01, $sformatf("STATUS %h %0d sample clocks after FILT_RST alone was written 0, expected lane reset alone",
                                            status, samples_since_write()));
    host_read(WIN_FILT + 10'd77, value);
    require(value == KEPT_WORD, $sformatf("u_mem_filt word 77 read %h during the lane reset, expected %h", value, KEPT_WORD));
    for (int i = 0; i < 4; i++) begin
      host_status(status);
      require(status[1:0] == 2'b01, $sformatf("STATUS %h in read %0d with LANE_RST held", status, i));
    end
    timed_release(cleared_time, filt_active_fall, "filter reset", filt_release);
    write_ctrl(CTRL_IRQ_EN);
    status_after_write(status);
    require(status[1:0] == 2'b00, $sformatf("STATUS %h %0d sample clocks after LANE_RST was written 0", status,
                                            samples_since_write()));
    timed_release(write_time, lane_active_fall, "lane reset", lane_release);
    case_end($sformatf("filter reset ended %.1f sample clocks after its own bit was cleared, lane reset %.1f after its own",
                       filt_release, lane_release));

    // Both bits in one write, then the lane bit cleared alone
    case_begin("both resets set together, lane reset cleared first");
    write_ctrl(CTRL_IRQ_EN | CTRL_LANE_RST | CTRL_FILT_RST);
    status_after_write(status);
    require(status[1:0] == 2'b11, $sformatf("STATUS %h right after both reset bits were written 1", status));
    write_ctrl(CTRL_IRQ_EN | CTRL_FILT_RST);
    cleared_time = write_time;
    status_after_write(status);
    require(status[1:0] == 2'b10, $sformatf("STATUS %h %0d sample clocks after LANE_RST alone was written 0, expected filter reset alone",
                                            status, samples_since_write()));
    host_read(WIN_FILT + 10'd77, value);
    require(value == 32'd0, $sformatf("u_mem_filt word 77 read %h during the filter reset, expected 0", value));
    for (int i = 0; i < 4; i++) begin
      host_status(status);
      require(status[1:0] == 2'b10, $sformatf("STATUS %h in read %0d with FILT_RST held", status, i));
    end
    timed_release(cleared_time, lane_active_fall, "lane reset", lane_release);
    write_ctrl(CTRL_IRQ_EN);
    status_after_write(status);
    require(status[1:0] == 2'b00, $sformatf("STATUS %h %0d sample clocks after FILT_RST was written 0", status,
                                            samples_since_write()));
    timed_release(write_time, filt_active_fall, "filter reset", filt_release);
    host_expect(WIN_FILT + 10'd77, KEPT_WORD, "u_mem_filt word 77 after both resets");
    case_end($sformatf("lane reset ended %.1f sample clocks after its own bit was cleared, filter reset %.1f after its own",
                       lane_release, filt_release));

    // BIST run started during a lane reset
    case_begin("lane reset released while a BIST run holds the filter");
    wait_idle();
    write_ctrl(CTRL_IRQ_EN | CTRL_LANE_RST);
    status_after_write(status);
    require(status[ST_LANE_RST], $sformatf("STATUS %h right after LANE_RST was written 1", status));
    mbist_en = 1'b1;
    core_cycles(40);
    host_status(status);
    require(status[ST_FILT_RST] && !status[3],
            $sformatf("case not reached: STATUS %h after mbist_en rose, expected the BIST hold and no result", status));
    write_ctrl(CTRL_IRQ_EN);
    cleared_time = write_time;
    status_after_write(status);
    require(!status[3] && mbist_done === 1'b0,
            $sformatf("case not reached: STATUS %h, the BIST run ended before the read", status));
    require(!status[ST_LANE_RST] && status[ST_FILT_RST],
            $sformatf("STATUS %h %0d sample clocks after LANE_RST was written 0 during the BIST run, expected lane reset ended and the BIST hold on",
                      status, samples_since_write()));
    for (int i = 0; i < BIST_CYCLES_MAX && mbist_done !== 1'b1; i++) @(posedge clk_core);
    require(mbist_done === 1'b1 && mbist_fail === 1'b0,
            $sformatf("BIST gave done %b fail %b on good macros", mbist_done, mbist_fail));
    mbist_en = 1'b0;
    wait_status_bit(ST_FILT_RST, 1'b0, 20, "BIST hold release");
    host_status(status);
    require(status[1:0] == 2'b00 && status[4:3] == 2'b01, $sformatf("STATUS %h after the BIST run", status));
    timed_release(cleared_time, lane_active_fall, "lane reset", lane_release);
    case_end($sformatf("lane reset ended %.1f sample clocks after its bit was cleared, during the BIST run", lane_release));
  endtask

  // Lane reset during the rate transfers of a filter cycle
  task automatic settle(output logic [31:0] published, output int baseline, output longint offset);
    logic [31:0] previous;
    logic [31:0] value;
    logic [31:0] skip;
    logic [31:0] applied;
    baseline = 0;
    previous = 32'd0;
    for (int c = 0; c < 8 && baseline == 0; c++) begin
      next_publication(previous, published);
      host_read_known(REG_FILT_CYCLES, value, "FILT_CYCLES");
      host_read_known(REG_LANE_SKIP, skip, "LANE_SKIP");
      host_read_known(WIN_MEAS + (published[0] ? 10'd129 : 10'd1), applied, "updates applied");
      $display("HOST cycle of epoch %0d: FILT_CYCLES %0d, LANE_SKIP %h, updates %h, first offer after %0d core cycles",
               published[31:16], value, skip, applied, offer_offset);
      if (skip == 32'd0 && applied == ALL_UPDATES) baseline = int'(value);
      previous = published;
    end
    offset = offer_offset;
    require(baseline > 0, "case not reached: no cycle updated every lane");
  endtask

  // Judge the publication and length of the disturbed cycle
  int last_cycles = 0;

  task automatic check_disturbed(input logic [31:0] previous, input int baseline, input bit short_reset,
                                 output logic [31:0] published);
    logic [31:0] cycles;
    host_read_known(REG_MEAS_PUB, published, "MEAS_PUB");
    host_read_known(REG_FILT_CYCLES, cycles, "FILT_CYCLES");
    last_cycles = int'(cycles);
    $display("HOST disturbed cycle: MEAS_PUB %h, FILT_CYCLES %0d against %0d undisturbed, %0d offers from index %0d, read %0d sample clocks after the write",
             published, cycles, baseline, offers, first_offer_index, int'(sample_index - write_sample));
    require(published == {previous[31:16] + 16'd1, 14'd0, 1'b1, !previous[0]},
            $sformatf("MEAS_PUB %h after the disturbed cycle, expected half %0d of epoch %0d", published, !previous[0],
                      previous[31:16] + 16'd1));
    require(int'(cycles) < FILTER_CYCLE_LIMIT, $sformatf("FILT_CYCLES %0d, over the limit of %0d", cycles, FILTER_CYCLE_LIMIT));
    require(real'(cycles) <= real'(baseline) * (1.0 + USUAL_TOLERANCE) && real'(cycles) >= real'(baseline) * (1.0 - USUAL_TOLERANCE),
            $sformatf("FILT_CYCLES %0d, not within %.0f%% of the undisturbed %0d", cycles, 100.0 * USUAL_TOLERANCE, baseline));
    if (short_reset) begin
      require(int'(cycles) <= baseline + STRETCH_LIMIT,
              $sformatf("FILT_CYCLES %0d, stretched by %0d core cycles over the undisturbed %0d", cycles,
                        int'(cycles) - baseline, baseline));
    end
  endtask

  task automatic run_transfer(input bit long_reset);
    logic [31:0] published;
    logic [31:0] previous;
    logic [31:0] status;
    logic [31:0] reset_pub;
    int          baseline;
    longint      offset;
    longint      start_count;
    bit          ended;
    bit          ended_in_reset;
    int          reads;
    watchdog_ns = 14.0e6;
    start_run(reset_pub);
    settle(previous, baseline, offset);
    if (long_reset) begin
      case_begin("long lane reset during the rate transfers");
    end else begin
      case_begin("minimum lane reset during the rate transfers");
    end
    require(offset > 1200, $sformatf("case not reached: the first rate offer came %0d core cycles into the cycle", offset));

    // Start the write so that the long reset holds the crossing from before the first offer, and
    // the short one falls among the lanes' transfers
    wait (dut.u_sequencer.busy);
    start_count = core_count + offset - (long_reset ? 1100 : 0);
    wait (core_count >= start_count);
    write_ctrl(CTRL_FILT_RUN | CTRL_IRQ_EN | CTRL_LANE_RST);
    if (!long_reset) begin
      require(offer_seen && dut.u_sequencer.busy,
              "case not reached: the lane reset did not fall among the rate transfers");
      write_ctrl(CTRL_FILT_RUN | CTRL_IRQ_EN);
      status_after_write(status);
      require(!status[ST_LANE_RST], $sformatf("STATUS %h %0d sample clocks after LANE_RST was written 0", status,
                                              samples_since_write()));
    end

    // The cycle must end in its usual time, for the long reset while the lanes are still held
    ended = 1'b0;
    ended_in_reset = 1'b0;
    reads = 0;
    while (!ended && reads < PUBLICATION_READS) begin
      host_status(status);
      reads++;
      if (!status[ST_BUSY]) begin
        ended = 1'b1;
        ended_in_reset = status[ST_LANE_RST];
      end
      if (long_reset && sample_index >= write_sample + LONG_RESET_SAMPLES) break;
    end
    if (long_reset) begin
      require(offer_seen && reset_at_offer, "case not reached: the lane reset was not active at the first rate offer");
      require(ended && ended_in_reset,
              $sformatf("STATUS %h: the filter cycle had not ended %0d sample clocks into the lane reset", status,
                        int'(sample_index - write_sample)));
    end else begin
      require(ended, $sformatf("STATUS %h: the filter cycle had not ended after %0d reads", status, reads));
    end
    if (ended) check_disturbed(previous, baseline, !long_reset, published);

    // End the long reset, and see the filter go on
    if (long_reset) begin
      while (sample_index < write_sample + LONG_RESET_SAMPLES) begin
        host_status(status);
        require(status[ST_LANE_RST], $sformatf("STATUS %h with LANE_RST still 1", status));
      end
      write_ctrl(CTRL_FILT_RUN | CTRL_IRQ_EN);
      status_after_write(status);
      require(!status[ST_LANE_RST], $sformatf("STATUS %h %0d sample clocks after LANE_RST was written 0", status,
                                              samples_since_write()));
      if (!ended) begin
        next_publication(previous, published);
        check_disturbed(previous, baseline, 1'b0, published);
      end
      previous = published;
      next_publication(previous, published);
      require(published[1] && published[31:16] > previous[31:16],
              $sformatf("MEAS_PUB %h after the lane reset, expected a later epoch than %0d", published, previous[31:16]));
    end
    case_end($sformatf("FILT_CYCLES %0d against %0d undisturbed", last_cycles, baseline));
  endtask

  // Select the run, each in a process of its own
  bit run_started = 1'b0;

  initial begin
    setup_run();
    if (!(test_name inside {"publish", "resets", "long_transfer", "short_transfer"})) begin
      fail($sformatf("unknown run %s", test_name));
      finish_run();
    end
    run_started = 1'b1;
  end

  task automatic end_run();
    $display("HOST %0d publications seen at the macro pins, %0d cases failed", publications, cases_failed);
    finish_run();
  endtask

  initial begin
    wait (run_started);
    if (test_name == "publish") begin
      run_publish();
      end_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "resets") begin
      run_resets();
      end_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "long_transfer") begin
      run_transfer(1'b1);
      end_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "short_transfer") begin
      run_transfer(1'b0);
      end_run();
    end
  end

endmodule
