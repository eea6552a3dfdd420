// Macro pins at domain resets and BIST faults

  localparam int PINS_EXPECTED_PORTS = 18;
  localparam int PINS_EXPECTED_RESETS = 5;
  localparam int PINS_FAULT_MODELS = 7;
  localparam int PINS_DUMP_PORT_A = pins_pkg::KINDS * 7 + pins_pkg::PORT_A;
  localparam int PINS_FP0 = 2;
  localparam logic [31:0] PINS_ALL_LANES = 32'h0000_0FFF;
  localparam logic [31:0] MBIST_DONE = 32'h0000_0100;
  localparam int BIST_LIMIT_CYCLES = 20000;

  // Words of the lanes' first records, at the smallest lane count of the specification
  localparam int PINS_BURST_WORDS = 8 * 10;

  // Samples from the LANE_EN write's last edge to the first word of the lanes' first records, and
  // the point of the burst that the LANE_RST write's last edge aims at
  localparam int PINS_LANE_START = 6;
  localparam int PINS_LANE_AIM = 24;

  // Enable the lanes this many samples into epoch 0 in the filter reset run, so that their first
  // records come after the filter reset has ended
  localparam int PINS_LANE_LATE = 3000;

  // Start the FILT_RST frame so that the reset asserts about 19 us into a cycle with no lane record,
  // because the covariance path reaches a strip macro in every core cycle from 16 to 22 us. With
  // fe_clk stopped the reset waits 255 core cycles for the quiesce timeout, so the frame starts 2 us
  // earlier.
  localparam real PINS_FILTER_AIM_NS = 13000.0;
  localparam real PINS_FILTER_AIM_STOPPED_NS = 11000.0;
  localparam int  PINS_LANDING_CYCLES = 32;
  localparam int  PINS_LANDING_BUSY = 24;

  // Samples from the lanes' first record word to the rise of mbist_en
  localparam int PINS_BIST_AIM = 20;

  // Time after the request from which the logic concerned must leave its macros idle. The CTRL
  // write reaches the reset controller 4 to 6 core cycles after the frame's 64th edge and the
  // sequencer's enables fall in the next cycle, about 20 cycles before the reset asserts. The
  // dump writer's last word comes at most 4.5 sample periods after that edge, behind the
  // quiesce synchronizer, and the reset at least 5.2 periods after it. The BIST hold starts
  // behind the mbist_en synchronizer, so the dump writer's last word there comes 12 core cycles
  // after the rise of mbist_en and the reset at least 18.
  localparam int  PINS_QUIET_CORE_CYCLES = 10;
  localparam real PINS_QUIET_SAMPLES = 4.5;
  localparam int  PINS_QUIET_BIST_CYCLES = 15;

  // Domain reset edges are visible in the RTL and not in a netlist, where the clock and reset
  // unit is merged into the surrounding logic
  bit pins_edges = 1'b0;

  // See every watcher bound before arming the checker
  task automatic pins_arm();
    check(pins_pkg::ports_found == PINS_EXPECTED_PORTS,
          $sformatf("%0d macro ports watched, expected %0d", pins_pkg::ports_found, PINS_EXPECTED_PORTS));
    if (pins_pkg::rtl) begin
      check(pins_pkg::resets_found == PINS_EXPECTED_RESETS,
            $sformatf("%0d domain resets watched in the RTL, expected %0d", pins_pkg::resets_found, PINS_EXPECTED_RESETS));
      pins_edges = 1'b1;
    end else begin
      check(pins_pkg::resets_found == 0, $sformatf("%0d domain resets watched in a netlist", pins_pkg::resets_found));
      pins_edges = 1'b0;
      $display("PINS netlist: no domain reset is visible by name, so only the quiesce windows are checked");
    end
    pins_pkg::watch::arm();
    $display("PINS checker armed at %0d ns: %0d domain resets, %0d macro ports", $time, pins_pkg::resets_found,
             pins_pkg::ports_found);
  endtask

  // Arm shortly before the first epoch tick, since nothing reaches a macro before the first cycle
  task automatic pins_arm_before_tick();
    wait_sample(next_tick(sample_index) - 100);
    pins_arm();
  endtask

  // Wait for the first memory access of the sequencer or the covariance path
  task automatic pins_wait_cycle(input int limit_cycles);
    int start_count;
    int waited;
    start_count = pins_pkg::filter_accesses;
    waited = 0;
    while (pins_pkg::filter_accesses == start_count && waited < limit_cycles) begin
      @(posedge clk_core);
      waited++;
    end
    check(pins_pkg::filter_accesses != start_count, $sformatf("no filter cycle began within %0d core cycles", limit_cycles));
    $display("PINS filter cycle began at %0d ns", $time);
  endtask

  // Wait for the given count of assertions of a domain reset, or in a flat netlist for the time that it takes
  task automatic pins_wait_reset(input int domain, input int count, input int netlist_cycles);
    int waited;
    if (!pins_edges) begin
      core_cycles(netlist_cycles);
      return;
    end
    waited = 0;
    while (pins_pkg::asserted[domain] < count && waited < 1000) begin
      @(posedge clk_core);
      waited++;
    end
    check(pins_pkg::asserted[domain] >= count, $sformatf("%s not asserted within 1000 core cycles",
                                                          pins_pkg::reset_names[domain]));
    core_cycles(2);
  endtask

  // Write CTRL and start the quiesce window the given time after the frame's 64th edge
  task automatic pins_request(input logic [31:0] ctrl, input real quiet_ns);
    fork
      begin
        @(edge64_seen);
        pins_pkg::watch::quiet_start($realtime + quiet_ns);
      end
      spi_write(REG_CTRL, ctrl);
    join
  endtask

  // Poll a STATUS bit until it falls, keeping the last time at which it was seen high
  task automatic pins_wait_release(input int bit_index, inout real seen_high, input string what);
    logic [31:0] status;
    for (int i = 0; i < 40; i++) begin
      read_status(status);
      if (!status[bit_index]) return;
      seen_high = edge16_time;
    end
    fail($sformatf("STATUS[%0d] did not fall: %s", bit_index, what));
  endtask

  // Judge where a reset landed: its last access on a filter port, and how busy the core cycles up
  // to that access were
  task automatic pins_check_landing(input real at, input int idle_limit, input string what);
    int newest;
    int busy;
    int idle;
    real last;
    newest = -1;
    for (int k = pins_pkg::busy_count - 1; k >= 0 && k >= pins_pkg::busy_count - pins_pkg::BUSY_DEPTH; k--) begin
      if (pins_pkg::busy_time[k % pins_pkg::BUSY_DEPTH] <= at + 0.0005) begin
        newest = k;
        break;
      end
    end
    idle = 0;
    busy = 0;
    if (newest >= 0) begin
      last = pins_pkg::busy_time[newest % pins_pkg::BUSY_DEPTH];
      idle = int'((at - last) / core_period + 0.5) - 1;
      if (idle < 0) idle = 0;
      for (int k = newest; k >= 0 && k > newest - pins_pkg::BUSY_DEPTH; k--) begin
        if (pins_pkg::busy_time[k % pins_pkg::BUSY_DEPTH] < last - (real'(PINS_LANDING_CYCLES) - 0.5) * core_period) break;
        busy++;
      end
    end
    $display("PINS %s: %0d idle core cycles before it, %0d of the %0d cycles up to the last access reached a macro",
             what, idle, busy, PINS_LANDING_CYCLES);
    check(newest >= 0 && idle <= idle_limit, $sformatf("%s came %0d core cycles after the last access, limit %0d",
                                                       what, idle, idle_limit));
    check(busy >= PINS_LANDING_BUSY, $sformatf("%s landed where only %0d of %0d core cycles reached a macro, expected %0d",
                                               what, busy, PINS_LANDING_CYCLES, PINS_LANDING_BUSY));
  endtask

  task automatic pins_expect_assertions(input int filt, input int dump, input int lane, input int xfer);
    int expected [pins_pkg::DOMAINS];
    if (!pins_edges) return;
    expected = '{filt, dump, lane, xfer, xfer};
    for (int d = 0; d < pins_pkg::DOMAINS; d++) begin
      $display("PINS %s asserted %0d times", pins_pkg::reset_names[d], pins_pkg::asserted[d]);
      check(pins_pkg::asserted[d] == expected[d], $sformatf("%s asserted %0d times, expected %0d",
            pins_pkg::reset_names[d], pins_pkg::asserted[d], expected[d]));
    end
  endtask

  // Report the checker's verdict
  task automatic pins_finish();
    pins_pkg::watch::judge_pending($realtime);
    check(pins_pkg::awaited == 0, $sformatf("%0d macro ports saw no edge after a domain reset asserted", pins_pkg::awaited));
    check(pins_pkg::violations == 0, $sformatf("%0d macro port enables at 1 where the logic was quiesced or in reset",
                                               pins_pkg::violations));
  endtask

  // Filter reset in the middle of a filter cycle, with the sample clock running or stopped
  task automatic pins_filter_reset(input bit stop_clock);
    logic [31:0] status;
    real aim;
    real delay;
    real seen_high;
    int count;
    aim = stop_clock ? PINS_FILTER_AIM_STOPPED_NS : PINS_FILTER_AIM_NS;
    void'($value$plusargs("filter_aim_ns=%f", aim));
    pins_wait_cycle(200000);
    #(aim);
    if (stop_clock) begin
      pause_sample_clock();
      $display("PINS fe_clk stopped at %0d ns", $time);
    end
    count = pins_pkg::asserted[pins_pkg::RST_FILT] + 1;
    pins_pkg::watch::quiet_open_for("filter reset", 1'b1, 1'b0);
    pins_request(CTRL_FILT_RUN | CTRL_FILT_RST, real'(PINS_QUIET_CORE_CYCLES) * core_period);
    pins_wait_reset(pins_pkg::RST_FILT, count, stop_clock ? 400 : 60);

    // The quiesce takes the sample side's acknowledge, or the timeout with fe_clk stopped
    if (pins_edges) begin
      delay = (pins_pkg::asserted_at[pins_pkg::RST_FILT] - edge64_time) / core_period;
      $display("PINS rst_filt_n asserted %0.1f core cycles after the FILT_RST write", delay);
      if (stop_clock) begin
        check(delay > 255.0, $sformatf("filter reset %0.1f core cycles after the write, before the quiesce timeout", delay));
      end else begin
        check(delay < 100.0, $sformatf("filter reset %0.1f core cycles after the write, expected the acknowledge", delay));
      end
      pins_check_landing(pins_pkg::asserted_at[pins_pkg::RST_FILT], stop_clock ? 300 : 40, "the filter reset");
    end else begin
      pins_check_landing(pins_pkg::quiet_from, 40, "the filter quiesce");
    end
    read_status(status);
    check(status[ST_FILT_RST] && !status[ST_BUSY], $sformatf("STATUS %h during the filter reset", status));
    seen_high = edge16_time;

    // Release, with the clock running again
    spi_write(REG_CTRL, CTRL_FILT_RUN);
    if (stop_clock) begin
      core_cycles(400);
      resume_sample_clock();
      $display("PINS fe_clk running again at %0d ns", $time);
    end
    pins_wait_release(ST_FILT_RST, seen_high, "filter reset release");
    void'(pins_pkg::watch::quiet_close(seen_high));
  endtask

  // Lane reset that lands while the dump writer writes the lanes' first records
  task automatic pins_lane_reset(input longint burst, input logic [31:0] ctrl_rest);
    logic [31:0] status;
    longint target;
    int written;
    int count;
    real seen_high;
    target = burst + PINS_LANE_AIM - frame_samples();
    check(sample_index < target, $sformatf("sample %0d is past the lane reset's frame at %0d", sample_index, target));
    wait_sample(target);
    check(pins_pkg::accesses[PINS_DUMP_PORT_A] == 0, "the dump writer wrote before the lanes' first records");
    count = pins_pkg::asserted[pins_pkg::RST_LANE] + 1;
    pins_pkg::watch::quiet_open_for("lane reset", 1'b0, 1'b1);
    pins_request(ctrl_rest | CTRL_LANE_RST, PINS_QUIET_SAMPLES * fe_period);
    pins_wait_reset(pins_pkg::RST_LANE, count, 60);

    // The reset must cut the burst of records
    written = pins_pkg::accesses[PINS_DUMP_PORT_A];
    $display("PINS first record word at %0.3f ns, lane reset requested at %0.3f ns, %0d of at least %0d words written",
             pins_pkg::first_access[PINS_DUMP_PORT_A], edge64_time, written, PINS_BURST_WORDS);
    check(written > 0 && written < PINS_BURST_WORDS,
          $sformatf("%0d record words written before the lane reset, which did not land in the burst", written));
    read_status(status);
    check(status[ST_LANE_RST], $sformatf("STATUS %h during the lane reset", status));
    seen_high = edge16_time;

    spi_write(REG_CTRL, ctrl_rest);
    pins_wait_release(ST_LANE_RST, seen_high, "lane reset release");
    void'(pins_pkg::watch::quiet_close(seen_high));
  endtask

  // One BIST run, judged against the expected MBIST register
  realtime pins_bist_done_at;

  task automatic pins_bist_run(input logic [31:0] expected);
    logic [31:0] status;
    int waited;
    mbist_en = 1'b1;
    waited = 0;
    core_cycles(8);
    while (mbist_done !== 1'b1 && waited < BIST_LIMIT_CYCLES) begin
      @(posedge clk_core);
      waited++;
    end
    pins_bist_done_at = $realtime;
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

  // BIST with a neighbourhood pattern write fault in u_mem_fp0
  task automatic pins_bist_fault(input int word);
    check(pins_pkg::fault_models == PINS_FAULT_MODELS,
          $sformatf("%0d single-port kit models can carry the fault, expected %0d", pins_pkg::fault_models, PINS_FAULT_MODELS));
    pins_pkg::fault_macro = PINS_FP0;
    pins_pkg::fault_word = word;
    pins_pkg::fault_hits = 0;
    $display("PINS fault in u_mem_fp0 word %0d: a write of aaaaaaaa with word %0d at aaaaaaaa leaves bit 0 at 1",
             word, word + 1);
    pins_bist_run(MBIST_DONE | (32'd1 << PINS_FP0));
    $display("PINS the fault was excited %0d times", pins_pkg::fault_hits);
    check(pins_pkg::fault_hits > 0, "the BIST never wrote the pattern that excites the fault");
    pins_pkg::fault_word = -1;
  endtask

  // Filter reset in a busy stretch of the first filter cycle, then a lane reset in the lanes'
  // first records
  task automatic run_pins_filter();
    longint enabled;
    longint burst;
    watchdog_ns = 2.0e6;
    power_up();
    spi_write(REG_CTRL, CTRL_FILT_RUN);
    wait_sample(m_epoch_zero + PINS_LANE_LATE - frame_samples());
    spi_write(REG_LANE_EN, PINS_ALL_LANES);
    enabled = edge64_sample;
    burst = enabled + samples_to_wrap(CODE_RATE_NOMINAL) + PINS_LANE_START;
    $display("PINS lanes enabled at sample %0d, first records expected from sample %0d", enabled, burst);
    pins_arm_before_tick();
    pins_filter_reset(1'b0);
    pins_lane_reset(burst, CTRL_FILT_RUN);
    pins_expect_assertions(1, 1, 1, 2);
    pins_finish();
  endtask

  // Filter reset with fe_clk stopped, so that the quiesce ends on its timeout
  task automatic run_pins_stopped();
    watchdog_ns = 2.0e6;
    power_up();
    spi_write(REG_CTRL, CTRL_FILT_RUN);
    pins_arm_before_tick();
    pins_filter_reset(1'b1);
    pins_expect_assertions(1, 0, 0, 1);
    pins_finish();
  endtask

  // BIST hold that lands in the first filter cycle while the dump writer writes the lanes' first
  // records, with no fault. The engines must not start before the functional ports are quiesced.
  task automatic run_pins_hold();
    int written;
    int late;
    watchdog_ns = 2.0e6;
    power_up();
    spi_write(REG_LANE_EN, PINS_ALL_LANES);
    spi_write(REG_CTRL, CTRL_FILT_RUN);
    pins_arm_before_tick();
    pins_wait_cycle(200000);
    while (pins_pkg::accesses[PINS_DUMP_PORT_A] == 0) @(posedge fe_clk);
    sample_cycles(PINS_BIST_AIM);
    pins_pkg::watch::quiet_open_for("BIST hold", 1'b1, 1'b1);
    pins_pkg::watch::quiet_start($realtime + real'(PINS_QUIET_BIST_CYCLES) * core_period);
    fork
      pins_bist_run(MBIST_DONE);
      begin
        pins_wait_reset(pins_pkg::RST_DUMP, 1, 60);
        written = pins_pkg::accesses[PINS_DUMP_PORT_A];
        $display("PINS first record word at %0.3f ns, BIST hold requested at %0.3f ns, %0d of at least %0d words written",
                 pins_pkg::first_access[PINS_DUMP_PORT_A], pins_pkg::quiet_from - real'(PINS_QUIET_BIST_CYCLES) * core_period,
                 written, PINS_BURST_WORDS);
        check(written > 0 && written < PINS_BURST_WORDS,
              $sformatf("%0d record words written before the BIST hold, which did not land in the burst", written));
      end
    join
    void'(pins_pkg::watch::quiet_close(pins_bist_done_at));

    // The engines start behind the hold
    late = 0;
    for (int port = 0; port < pins_pkg::PORTS; port++) begin
      if (!pins_pkg::port_present[port] || port % pins_pkg::KINDS < pins_pkg::BIST_A) continue;
      check(pins_pkg::accesses[port] > 0, $sformatf("no BIST access on %s", pins_pkg::macro_names[port / pins_pkg::KINDS]));
      if (pins_pkg::first_access[port] > pins_pkg::quiet_from) late++;
      check(pins_pkg::first_access[port] > pins_pkg::quiet_from,
            $sformatf("BIST access on %s at %0.3f ns, before the functional ports were quiesced at %0.3f ns",
                      pins_pkg::macro_names[port / pins_pkg::KINDS], pins_pkg::first_access[port], pins_pkg::quiet_from));
    end
    $display("PINS %0d BIST ports first accessed after the quiesce", late);
    pins_expect_assertions(1, 1, 0, 1);
    pins_finish();
  endtask
