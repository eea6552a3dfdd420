// Probes of held transfers and lane state

  localparam int PROBE_LANE = 6;
  localparam int PROBE_RATE_LANE = 7;
  localparam int PROBE_STALL_CYCLES = 20000;

  bit     probe_paused = 1'b0;
  longint probe_edges = 0;

  // Count fe_clk edges as the design sees them, including one that a release may give at once
  always @(posedge fe_clk) probe_edges++;

  // Stop fe_clk low after a falling edge. Every sample-clock register holds, so a transfer that has
  // reached the sample side waits, and the next edges after the release are counted exactly.
  task automatic pause_sample_clock();
    @(negedge fe_clk);
    force fe_clk = 1'b0;
    probe_paused = 1'b1;
  endtask

  task automatic resume_sample_clock();
    release fe_clk;
    probe_paused = 1'b0;
  endtask

  // Samples that a lane runs from a restart at the reset phase until its 1022nd carry
  function automatic longint samples_to_wrap(input logic [31:0] code_rate);
    longint target;
    target = longint'(1022) << 32;
    return (target + longint'(code_rate) - 1) / longint'(code_rate);
  endfunction

  // Release the chip reset before fe_clk starts
  task automatic probe_late_clock();
    force fe_clk = 1'b0;
    probe_paused = 1'b1;
    #(40.0 * core_period);
    rst_n = 1'b0;
    #(RST_N_MIN_NS + 20.0);
    rst_n = 1'b1;
    #(30.0 * core_period);
    resume_sample_clock();
    reset_release_sample = sample_index;
    m_epoch_zero = sample_index + 2;
    epoch_aligned = 1'b0;
    sample_cycles(6);
    $display("PROBES fe_clk started %0.1f ns after the chip reset ended", 30.0 * core_period);

    // Run a lane reset through both ends of the crossings
    expect_read(REG_ID, CHIP_ID, "first read after a late fe_clk");
    host_reset(CTRL_LANE_RST, 32'd0);
    expect_read(REG_STATUS, 32'd0, "STATUS after the first lane reset");
  endtask

  // Disable lane 6 in the sample of its code epoch, so that the epoch is flagged but not yet
  // processed, then reset the lanes. The reset must clear the flag: a lane enabled afterwards
  // starts from half-chip 0 and writes no record for a whole code period.
  task automatic probe_lane_epoch(output longint reenable_tick);
    longint wrap;
    longint first;

    // Enable the lane with the sample clock stopped, so that its first sample is the fourth edge
    pause_sample_clock();
    spi_write(REG_LANE_EN, 32'(1 << PROBE_LANE));
    core_cycles(60);
    first = probe_edges;
    resume_sample_clock();
    wrap = samples_to_wrap(CODE_RATE_NOMINAL);
    $display("PROBES lane %0d enabled at sample %0d, its code epoch flag rises after sample %0d",
             PROBE_LANE, sample_index, wrap);

    // Stop the clock so that the disable lands in the lane's last edge before the epoch sample
    wait (probe_edges >= first + wrap);
    pause_sample_clock();
    spi_write(REG_LANE_EN, 32'd0);
    core_cycles(60);
    resume_sample_clock();
    sample_cycles(8);
    $display("PROBES lane %0d disabled in its code epoch sample at sample %0d", PROBE_LANE, sample_index - 5);

    // Reset the lanes, then enable lane 6 early in the next filter epoch
    host_reset(CTRL_LANE_RST, 32'd0);
    reenable_tick = next_tick(sample_index);
    wait_sample(reenable_tick + 300);
    spi_write(REG_LANE_EN, 32'(1 << PROBE_LANE));
    spi_write(REG_CTRL, CTRL_FILT_RUN);
    $display("PROBES lane %0d enabled again at sample %0d, filter running", PROBE_LANE, edge64_sample);
  endtask

  // Hold a sequencer rate transfer in flight and look at STATUS[5] while host offers wait behind it
  task automatic probe_held_transfers(input longint cycle_tick);
    logic [31:0] status;

    // Let the cycle take its half ready, then stop the sample clock before its first transfer ends
    wait_sample(cycle_tick + 200);
    pause_sample_clock();
    core_cycles(PROBE_STALL_CYCLES);
    read_status(status);
    check(status[ST_BUSY] == 1'b1, $sformatf("STATUS %h: the filter cycle is not held at a rate transfer", status));
    check(status[ST_GO_PENDING] == 1'b0, $sformatf("STATUS %h: host transfer pending before any rate start", status));

    // A lane control offer waits behind the sequencer and is no host rate transfer
    spi_write(REG_CTRL, CTRL_FILT_RUN | CTRL_IRQ_EN);
    read_status(status);
    check(status[ST_GO_PENDING] == 1'b0,
          $sformatf("STATUS %h: a waiting lane control shows as a pending host rate transfer", status));

    // A rate start behind the lane control is taken and shows as pending
    spi_write(REG_HOST_CODE_RATE, CODE_RATE_NOMINAL);
    spi_write(REG_HOST_CARR_RATE, 32'h0001_0000);
    spi_write(REG_HOST_RATE_GO, 32'(PROBE_RATE_LANE));
    read_status(status);
    check(status[ST_GO_PENDING] == 1'b1,
          $sformatf("STATUS %h: a rate start behind a waiting lane control is not pending", status));
    $display("PROBES lane control and host rate held behind the sequencer's first transfer");

    // Let both host transfers go, and stop again before the sequencer's rate transfer to lane 6
    resume_sample_clock();
    #(1200.0);
    pause_sample_clock();
    core_cycles(PROBE_STALL_CYCLES / 4);
    read_status(status);
    check(status[ST_BUSY] == 1'b1, $sformatf("STATUS %h: the filter cycle is not held at the lane rate transfer", status));
    check(status[ST_GO_PENDING] == 1'b0, $sformatf("STATUS %h: host transfer still pending after it ran", status));

    // A rate offer that waits is pending
    spi_write(REG_HOST_RATE_GO, 32'(PROBE_RATE_LANE));
    read_status(status);
    check(status[ST_GO_PENDING] == 1'b1,
          $sformatf("STATUS %h: a waiting host rate offer is not shown as pending", status));
    $display("PROBES host rate offer held behind the sequencer's rate transfer to lane %0d", PROBE_LANE);

    // Release the clock and let everything finish
    resume_sample_clock();
    wait_status(ST_GO_PENDING, 1'b0, 4, "host rate transfer after the sample clock ran again");
    wait_status(ST_BUSY, 1'b0, 20, "end of the held filter cycle");
  endtask

  // Lane 6 had no code epoch in the filter epoch that it was enabled in, so its measurement words
  // 32 + 8n to 36 + 8n and its tag word are written 0
  task automatic check_probe_half(input int epoch);
    logic [31:0] published;
    logic [31:0] skip;
    logic [31:0] data;
    int address;
    spi_read(REG_MEAS_PUB, published);
    check(published[1] == 1'b1 && int'(published[31:16]) == epoch,
          $sformatf("MEAS_PUB %h, expected epoch %0d published", published, epoch));
    spi_read(REG_LANE_SKIP, skip);
    check(skip[PROBE_LANE] == 1'b1, $sformatf("LANE_SKIP %h: lane %0d got an update with no code epoch", skip, PROBE_LANE));
    for (int word = 0; word < 8; word++) begin
      if (word == 5 || word == 6) continue;
      address = 32 + 8 * PROBE_LANE + word;
      spi_read(WIN_MEAS + 10'(128 * int'(published[0]) + address), data);
      check(data == 32'd0, $sformatf("lane %0d measurement word %0d is %h in epoch %0d, in which the lane had no code epoch",
                                     PROBE_LANE, address, data, epoch));
    end
  endtask

  task automatic run_probes();
    longint tick;
    int epoch;
    watchdog_ns = 6.0e6;
    default_filter();
    setup_constellation(MAX_LANES, 0.12, 0, 1'b0);

    probe_late_clock();
    load_filter_words();
    load_lane_records(PROBE_LANE, PROBE_LANE + 1);

    probe_lane_epoch(tick);
    epoch = int'((tick - m_epoch_zero) / SAMPLES_PER_EPOCH);
    probe_held_transfers(tick + SAMPLES_PER_EPOCH);
    check_probe_half(epoch);
    $display("PROBES done in epoch %0d", epoch);
  endtask
