// Design-review cases, resets and colliding requests

  // Code rate word, a multiple of 8 so that FP32 holds it exactly, for a code period in samples
  function automatic logic [31:0] code_word_for_period(input real samples);
    longint word;
    word = longint'(1022.0 * TWO_POW_32 / samples);
    return 32'((word + 4) & ~longint'(7));
  endfunction

  function automatic logic [31:0] carrier_word_exact(input int lane, input real range_rate);
    longint word;
    word = longint'(carrier_word_real(lane_band[lane], lane_slot[lane], range_rate));
    return 32'((word + 128) & ~longint'(255));
  endfunction

  // Samples from the start of a lane at phase 0 to its first code epoch
  // The start sample still steps by the reset rate, and the code epoch is the
  // sample after the carry that wraps the half-chip count
  function automatic longint first_epoch_samples(input logic [31:0] start_code);
    longint remaining;
    remaining = (longint'(1022) <<< 32) - longint'(CODE_RATE_NOMINAL);
    return 1 + (remaining + longint'(start_code) - 1) / longint'(start_code);
  endfunction

  // Start rate whose first code epoch comes the given number of samples after the start
  function automatic logic [31:0] start_code_for(input longint samples);
    longint remaining;
    remaining = (longint'(1022) <<< 32) - longint'(CODE_RATE_NOMINAL);
    return 32'((remaining + samples - 2) / (samples - 1));
  endfunction

  // Load a player filter: updates change nothing and every rate sent is the lane's player word
  task automatic setup_player(input real amplitude, input real period);
    lane_player = 1'b0;
    default_filter();
    setup_constellation(MAX_LANES, amplitude, 0, 1'b0);
    lane_player = 1'b1;
    for (int n = 0; n < MAX_LANES; n++) begin
      player_code[n] = code_word_for_period(period);
      player_carr[n] = carrier_word_exact(n, truth_range_rate[n]);
      lane_host_code[n] = player_code[n];
      lane_host_carr[n] = player_carr[n];
      seq0_code[n] = player_code[n];
      seq0_carr[n] = player_carr[n];
    end
    bring_up();
    spi_write(REG_LANE_BAND, 32'h0000_0AAA);
  endtask

  // Wait for the first sample clock at or after a sample index
  task automatic wait_sample(input longint target);
    while (sample_index < target) @(posedge fe_clk);
  endtask

  // Enable the given lanes with one write whose 64th edge falls near a sample
  task automatic enable_at(input logic [31:0] mask, input longint start_target, output longint enable_sample);
    wait_sample(start_target - 3 - frame_samples());
    spi_write(REG_LANE_EN, mask);
    enable_sample = edge64_sample;
  endtask

  function automatic longint next_tick(input longint after);
    longint k;
    k = (after - m_epoch_zero) / SAMPLES_PER_EPOCH + 1;
    return m_epoch_zero + k * SAMPLES_PER_EPOCH;
  endfunction

  // Host-owned words that every host reset and the chip reset must keep
  logic [31:0] keep_value [64];
  logic [9:0]  keep_address [64];
  int          keep_count = 0;

  task automatic snapshot_host_words();
    keep_count = 0;
    for (int n = 0; n < n_lanes; n += 3) begin
      keep_address[keep_count++] = WIN_CHAN + 10'(CHAN_WORDS * n);
      keep_address[keep_count++] = WIN_CHAN + 10'(CHAN_WORDS * n + 5);
      keep_address[keep_count++] = WIN_CHAN + 10'(CHAN_WORDS * n + 10);
    end
    keep_address[keep_count++] = WIN_FILT + 10'd64;
    keep_address[keep_count++] = WIN_FILT + 10'd117;
    for (int i = 192; i <= 198; i++) keep_address[keep_count++] = WIN_FILT + 10'(i);
    for (int i = 0; i < 4; i++) begin
      keep_address[keep_count++] = WIN_CHAN + 10'(252 + i);
      keep_address[keep_count++] = WIN_FILT + 10'(220 + i);
      spi_write(WIN_CHAN + 10'(252 + i), 32'hC0FF_EE00 + 32'(i));
      spi_write(WIN_FILT + 10'(220 + i), 32'h0DDB_A110 + 32'(i));
    end
    for (int i = 0; i < keep_count; i++) spi_read(keep_address[i], keep_value[i]);
  endtask

  task automatic check_host_words(input string after);
    logic [31:0] data;
    for (int i = 0; i < keep_count; i++) begin
      spi_read(keep_address[i], data);
      if (data !== keep_value[i]) begin
        fail($sformatf("word 0x%03h read %h after %s, written %h", keep_address[i], data, after, keep_value[i]));
      end
    end
  endtask

  // Host against the sequencer on the three shared macros, during a filter cycle
  int collide_round = 0;

  logic [31:0] collide_published;
  logic [31:0] collide_before [4];
  logic [31:0] collide_seq;

  // Take the published half and the sequence word while the sequencer is idle
  task automatic collide_prepare();
    int base;
    wait_status(ST_BUSY, 1'b0, 400, "idle before the collisions");
    spi_read(REG_MEAS_PUB, collide_published);
    base = collide_published[0] ? 128 : 0;
    for (int i = 0; i < 4; i++) spi_read(WIN_MEAS + 10'(base + 2 + i), collide_before[i]);
    spi_read(WIN_FILT + 10'd208, collide_seq);
  endtask

  // Write, read back and read the published half while the cycle runs
  task automatic collide_burst();
    logic [31:0] data;
    logic [31:0] again;
    int base;
    base = collide_published[0] ? 128 : 0;
    collide_round++;

    // The publication stands whole until the cycle ends
    spi_read(REG_MEAS_PUB, again);
    read_status(data);
    check(data[ST_BUSY], "the cycle ended before the collisions began");
    check(again == collide_published, $sformatf("MEAS_PUB read %h early in a filter cycle, published %h", again,
                                                collide_published));
    for (int i = 0; i < 4; i++) begin
      spi_write(WIN_CHAN + 10'(252 + i), 32'hA000_0000 + 32'(collide_round * 16 + i));
      spi_write(WIN_FILT + 10'(210 + i), 32'hB000_0000 + 32'(collide_round * 16 + i));
      spi_write(WIN_MEAS + 10'(base + 2 + i), 32'hDEAD_0000 + 32'(i));
    end
    for (int i = 0; i < 4; i++) begin
      expect_read(WIN_CHAN + 10'(252 + i), 32'hA000_0000 + 32'(collide_round * 16 + i), "u_mem_chan during a filter cycle");
      expect_read(WIN_FILT + 10'(210 + i), 32'hB000_0000 + 32'(collide_round * 16 + i), "u_mem_filt during a filter cycle");
      expect_read(WIN_MEAS + 10'(base + 2 + i), collide_before[i], "published measurement during a filter cycle");
    end
    spi_read(WIN_FILT + 10'd208, data);
    check(data == collide_seq || data == ((collide_seq + 1) & 32'hFF),
          $sformatf("sequence word read %0d during a cycle, expected %0d or one more", data, collide_seq));
    read_status(data);
    spi_read(REG_MEAS_PUB, again);
    if (data[ST_BUSY]) check(again == collide_published, "MEAS_PUB changed while the cycle was still busy");
    $display("REVIEW collisions on the three shared macros in round %0d", collide_round);
  endtask

  // Residuals as the sequencer forms them from the rate entry that the dump ran on
  logic [31:0] entry_words [MAX_LANES][6];

  // Read the rate entry of every lane that holds the given sequence number. It stands until the
  // second cycle after the one that wrote it, and the next cycle puts the next number in the other.
  task automatic read_rate_entries(input int sequence_number);
    int p;
    p = sequence_number % 2;
    for (int n = 0; n < n_lanes; n++) begin
      for (int k = 0; k < 3; k++) spi_read(WIN_CHAN + 10'(CHAN_WORDS * n + 15 + 3 * p + k), entry_words[n][3 * p + k]);
      check(entry_words[n][3 * p] == 32'(sequence_number),
            $sformatf("lane %0d rate entry %0d holds sequence %0d, expected %0d", n, p, entry_words[n][3 * p],
                      sequence_number));
      entry_words[n][3 * (1 - p)] = 32'((sequence_number + 1) % 256);
      entry_words[n][3 * (1 - p) + 1] = '0;
      entry_words[n][3 * (1 - p) + 2] = '0;
    end
  endtask

  task automatic check_residuals(input int slot);
    logic [31:0] entry [3];
    logic [31:0] tag;
    real code_residual;
    real freq_residual;
    real los [3];
    int tested;
    tested = 0;
    for (int n = 0; n < n_lanes; n++) begin
      tag = meas_lane[slot][n][7];
      if (int'(tag[31:16]) != meas_epoch[slot]) continue;
      for (int k = 0; k < 3; k++) entry[k] = entry_words[n][3 * int'(tag[0]) + k];
      if (entry[0] != {24'd0, tag[7:0]}) begin
        check(meas_lane[slot][n][0] == 32'd0 && meas_lane[slot][n][1] == 32'd0,
              $sformatf("lane %0d formed residuals though no rate entry holds sequence %0d", n, tag[7:0]));
        continue;
      end
      for (int k = 0; k < 3; k++) los[k] = fp32_to_real(fp32_from_real(lane_los[n][k]));
      code_residual = filter_code_gain * model_dc[slot][n] + fp32_to_real(entry[1]);
      freq_residual = model_df[slot][n] *
                      (-SPEED_OF_LIGHT / band_carrier_hz(lane_band[n], lane_slot[n]) / (2.0 * PI * filter_dt)) +
                      fp32_to_real(entry[2]) - fp32_to_real(fp32_from_real(lane_range_rate[n]));
      for (int k = 0; k < 3; k++) begin
        code_residual += los[k] * fp32_to_real(x_start[k]);
        freq_residual += los[k] * fp32_to_real(x_start[3 + k]);
      end
      code_residual -= fp32_to_real(x_start[6]) + fp32_to_real(x_start[8 + lane_slot[n] + 7]);
      freq_residual -= fp32_to_real(x_start[7]);
      check(near(fp32_to_real(meas_lane[slot][n][0]), code_residual, 1.0e-5, 2.0e-3),
            $sformatf("lane %0d code residual %g, expected %g from its rate entry", n,
                      fp32_to_real(meas_lane[slot][n][0]), code_residual));
      if (model_df[slot][n] == 0.0) freq_residual = 0.0;
      check(near(fp32_to_real(meas_lane[slot][n][1]), freq_residual, 1.0e-5, 2.0e-3),
            $sformatf("lane %0d frequency residual %g, expected %g from its rate entry", n,
                      fp32_to_real(meas_lane[slot][n][1]), freq_residual));
      tested++;
    end
    $display("RESIDUALS of %0d lanes checked against their rate entries", tested);
    check(tested > 0, "no lane had a rate entry to check its residuals against");
  endtask

  // Every lane ends its code epoch in one sample just before the tick
  task automatic run_review();
    longint enable_sample;
    longint start;
    longint tick;
    int checked;
    int total;
    watchdog_ns = 8.0e6;
    setup_player(0.12, 35000.0);
    for (int n = 0; n < n_lanes; n++) host_rates(n, lane_host_code[n], lane_host_carr[n]);
    spi_write(REG_CTRL, CTRL_IRQ_EN | CTRL_FILT_RUN);

    // Start every lane so that all code epochs fall two samples before a tick
    tick = next_tick(sample_index + 2000);
    start = tick + SAMPLES_PER_EPOCH - 2 - first_epoch_samples(player_code[0]);
    setup_constellation(MAX_LANES, 0.12, start, 1'b1);
    enable_at(32'((1 << n_lanes) - 1), start, enable_sample);
    $display("REVIEW lanes enabled at sample %0d for code epochs at %0d", enable_sample,
             start + first_epoch_samples(player_code[0]));

    // Cycles with collisions on the shared macros
    collect_cycle(n_lanes, 1'b0);
    for (int c = 1; c < 3; c++) begin
      collide_next = 1'b1;
      collect_cycle(n_lanes, 1'b0);
      collide_next = 1'b0;
      check(meas_epoch[c] == meas_epoch[c - 1] + 1, $sformatf("published epoch %0d follows %0d", meas_epoch[c],
                                                              meas_epoch[c - 1]));
      check(meas_half[c] != meas_half[c - 1], "the published half did not alternate");
    end

    // Dumps of lanes that all end together are used whole in their own epoch
    find_start(0, enable_sample, 1, start);
    total = 0;
    if (start >= 0) begin
      for (int n = 0; n < n_lanes; n++) begin
        check_lane(n, start, 1'b1, 1, meas_count - 1, 1'b0, checked);
        total += checked;
      end
    end
    $display("REVIEW %0d dumps of lanes ending together matched the model", total);
    for (int s = 2; s < meas_count; s++) begin
      check((meas_skip[s] & 32'((1 << n_lanes) - 1)) == 32'd0,
            $sformatf("lanes skipped in epoch %0d with every code epoch before the tick: %h", meas_epoch[s], meas_skip[s]));
    end
  endtask

  // Code epochs in each of the last sample clocks before the tick, and a backward drift over it
  task automatic run_dr1();
    longint enable_sample;
    longint start;
    longint tick;
    longint base_samples;
    longint lo;
    longint c;
    longint dumps [MAX_LANES][64];
    int dump_count [MAX_LANES];
    int counts [MAX_LANES][64];
    int powers [MAX_LANES][64];
    logic [31:0] phases [MAX_LANES][64];
    logic [31:0] start_code [MAX_LANES];
    bit covered [0:159];
    int missing;
    int cycles;
    int last;
    int e;
    logic [31:0] tag;
    bit found;
    logic [31:0] data;
    watchdog_ns = 12.0e6;
    cycles = 9;

    // Every code period is one sample clock per lane short of an epoch, and each lane's first
    // code epoch lands one sample later than the previous lane's. The start rates go to every
    // lane bit before the lane count is known, so that the lanes can start early in epoch 1.
    lane_player = 1'b0;
    default_filter();
    setup_constellation(MAX_LANES, 0.12, 0, 1'b0);
    lane_player = 1'b1;
    base_samples = SAMPLES_PER_EPOCH - 2000;
    for (int n = 0; n < MAX_LANES; n++) begin
      player_carr[n] = carrier_word_exact(n, truth_range_rate[n]);
      start_code[n] = start_code_for(base_samples + n);
      check(first_epoch_samples(start_code[n]) == base_samples + n, "start rate for a staggered first code epoch");
      lane_host_code[n] = start_code[n];
      lane_host_carr[n] = player_carr[n];
      seq0_code[n] = start_code[n];
      seq0_carr[n] = player_carr[n];
    end
    power_up_and_mark();
    load_filter_words();
    spi_write(REG_CTRL, CTRL_IRQ_EN | CTRL_FILT_RUN);
    spi_write(REG_LANE_BAND, 32'h0000_0AAA);
    for (int n = 0; n < MAX_LANES; n++) host_rates(n, start_code[n], player_carr[n]);

    // Lanes 5 and up reach their first code epoch just after the tick, so they cross it backward
    tick = next_tick(sample_index);
    start = tick + SAMPLES_PER_EPOCH - 5 - base_samples;
    setup_constellation(MAX_LANES, 0.12, start, 1'b1);
    enable_at(32'h0000_0FFF, start, enable_sample);

    // The lanes must start after the first filter cycle, which runs with every lane disabled
    discover_lanes();
    spi_read(REG_FILT_CYCLES, data);
    check(real'(enable_sample - tick - 10 * n_lanes - 12) * fe_period > real'(data) * core_period,
          $sformatf("the lanes were enabled %0d samples after the tick, before the first filter cycle of %0d core cycles ended",
                    enable_sample - tick, data));

    // Send the player's rates from the host, since the filter's first rates come after the
    // first code epochs
    for (int n = 0; n < MAX_LANES; n++) player_code[n] = code_word_for_period(real'(SAMPLES_PER_EPOCH - n_lanes));
    for (int n = 0; n < n_lanes; n++) host_rates(n, player_code[n], player_carr[n]);
    load_lane_records(0, n_lanes);
    for (int s = 0; s < cycles; s++) collect_cycle(n_lanes, 1'b0);

    // Run the model of every lane through the whole run, aligned by lane 0's first dump
    find_start(0, enable_sample, 0, start);
    if (start < 0) return;
    for (int n = 0; n < n_lanes; n++) begin
      model_reset(n, start, lane_band[n], 1'b1, start_code[n], lane_host_carr[n]);
      dump_count[n] = 0;
      while (dump_count[n] < 64) begin
        model_run_to_epoch(n, clamp_code(player_code[n]), player_carr[n], sample_index - 1, found);
        if (!found) break;
        dumps[n][dump_count[n]] = m_dump_sample[n];
        counts[n][dump_count[n]] = int'(m_count[n]);
        powers[n][dump_count[n]] = int'(model_power(m_dump[n][2], m_dump[n][3]));
        phases[n][dump_count[n]] = m_dump_phase[n];
        dump_count[n]++;
      end
    end

    // Every dump the filter used gives the same epoch alignment through its sample in epoch
    lo = -1;
    for (int s = 0; s < meas_count; s++) begin
      for (int n = 0; n < n_lanes; n++) begin
        tag = meas_lane[s][n][7];
        if (int'(tag[31:16]) != meas_epoch[s]) continue;
        for (int d = 0; d < dump_count[n]; d++) begin
          if (counts[n][d] != int'(tag[15:8])) continue;
          c = dumps[n][d] - longint'(meas_lane[s][n][3][15:0]) - longint'(meas_epoch[s]) * SAMPLES_PER_EPOCH;
          if (lo < 0) lo = c;
          check(c == lo, $sformatf("lane %0d epoch %0d: dump tagged with sample %0d implies epoch start %0d, not %0d",
                                   n, meas_epoch[s], meas_lane[s][n][3][15:0], c, lo));
          check(meas_lane[s][n][2] == 32'(powers[n][d]),
                $sformatf("lane %0d epoch %0d: prompt power %h, model %h", n, meas_epoch[s], meas_lane[s][n][2], powers[n][d]));
          check(meas_lane[s][n][4] == phases[n][d],
                $sformatf("lane %0d epoch %0d: code phase %h, model %h", n, meas_epoch[s], meas_lane[s][n][4], phases[n][d]));
        end
      end
    end
    $display("DR1 epoch 0 starts at sample %0d, %0d after the reset release", lo, lo - reset_release_sample);
    if (lo < 0) begin
      fail("no dump of the run matched the model");
      return;
    end
    check(lo - reset_release_sample >= 0 && lo - reset_release_sample <= 6,
          "epoch timer not started within a few sample clocks of the reset release");
    m_epoch_zero = lo;

    // In every epoch the filter used each lane's last dump, or skipped a lane that had none
    for (int s = 0; s < meas_count; s++) begin
      for (int n = 0; n < n_lanes; n++) begin
        last = -1;
        for (int d = 0; d < dump_count[n]; d++) if (model_epoch_of(dumps[n][d]) == meas_epoch[s]) last = d;
        tag = meas_lane[s][n][7];
        if (last < 0) begin
          check(int'(tag[31:16]) != meas_epoch[s] && meas_skip[s][n],
                $sformatf("lane %0d had no code epoch in epoch %0d, yet was used (tag %h)", n, meas_epoch[s], tag));
        end else begin
          check(int'(tag[31:16]) == meas_epoch[s] && int'(tag[15:8]) == counts[n][last],
                $sformatf("lane %0d epoch %0d: tag %h, model dump %0d at sample %0d of the epoch", n, meas_epoch[s], tag,
                          counts[n][last], model_sample_in_epoch(dumps[n][last])));
          e = SAMPLES_PER_EPOCH - model_sample_in_epoch(dumps[n][last]);
          if (e < 160) covered[e] = 1'b1;
        end
      end
    end

    // Every one of the last 8 x N_LANES sample clocks saw a code epoch
    missing = 0;
    for (int d = 1; d <= 8 * n_lanes; d++) if (!covered[d]) missing++;
    $display("DR1 code epochs covered %0d of the last %0d sample clocks before the tick", 8 * n_lanes - missing, 8 * n_lanes);
    check(missing == 0, $sformatf("%0d of the last %0d sample clocks before the tick saw no code epoch", missing, 8 * n_lanes));
  endtask

  // Lanes enabled one by one from reset, one disabled and enabled again, one drifting forward over the tick
  task automatic run_dr2();
    longint enable_sample [MAX_LANES];
    longint start [MAX_LANES];
    longint disable_sample;
    longint again_sample;
    longint tick;
    longint offset;
    int checked;
    int total;
    int gap_slot;
    int resumed;
    int last;
    int after;
    logic [31:0] tag;
    bit found;
    watchdog_ns = 8.0e6;
    setup_player(0.12, 35000.0);
    last = n_lanes - 1;

    // The last lane's code period is 12 samples longer than an epoch
    player_code[last] = code_word_for_period(real'(SAMPLES_PER_EPOCH + 12));
    lane_host_code[last] = player_code[last];
    seq0_code[last] = player_code[last];
    write_chan(last, 5, fp32_from_real(real'(player_code[last])));
    for (int n = 0; n < n_lanes; n++) host_rates(n, lane_host_code[n], lane_host_carr[n]);
    spi_write(REG_CTRL, CTRL_IRQ_EN | CTRL_FILT_RUN);
    setup_constellation(MAX_LANES, 0.12, sample_index + frame_samples() + 3, 1'b1);

    // Enable the lanes one at a time, the last so that its first code epoch falls 6 samples
    // before a tick and its second crosses the next tick
    for (int n = 0; n < last; n++) begin
      spi_write(REG_LANE_EN, 32'((2 << n) - 1));
      enable_sample[n] = edge64_sample;
    end
    tick = next_tick(sample_index + 2000);
    enable_at(32'((1 << n_lanes) - 1), tick - 6 - first_epoch_samples(player_code[last]) + SAMPLES_PER_EPOCH,
              enable_sample[last]);
    collect_cycle(n_lanes, 1'b0);
    collect_cycle(n_lanes, 1'b0);

    // Disable lane 1 after the cycle that used its record, and enable it again as soon as the
    // next cycle ends, past a tick; every filter cycle is collected, so that the epoch without
    // a code epoch of the drifting lane is seen
    spi_write(REG_LANE_EN, 32'((1 << n_lanes) - 1) & ~32'h2);
    disable_sample = edge64_sample;
    lane_en_value = 32'((1 << n_lanes) - 1);
    lane_en_after_cycle = 1'b1;
    collect_cycle(n_lanes, 1'b0);
    again_sample = lane_en_sample;
    collect_cycle(n_lanes, 1'b0);
    $display("DR2 lane 1 disabled at sample %0d and enabled again at %0d", disable_sample, again_sample);

    // Starts: search lane 0, then the others near the same delay
    find_start(0, enable_sample[0], 0, start[0]);
    if (start[0] < 0) return;
    offset = start[0] - enable_sample[0];
    total = 0;
    for (int n = 0; n < n_lanes; n++) begin
      if (n > 0) find_start_in(n, enable_sample[n] + offset - 4, 9, 0, 1'b1, start[n]);
      if (start[n] < 0) continue;
      if (n != 1) begin
        check_lane(n, start[n], 1'b1, 1, meas_count - 1, 1'b1, checked);
        check(checked >= meas_count - 3, $sformatf("lane %0d matched only %0d dumps", n, checked));
        total += checked;
      end
    end
    $display("DR2 %0d dumps of lanes enabled one by one matched the model", total);

    // The forward-drifting lane misses exactly one epoch, then runs on the rates applied at that tick
    gap_slot = -1;
    for (int s = 2; s < meas_count; s++) begin
      tag = meas_lane[s][last][7];
      if (int'(tag[31:16]) != meas_epoch[s]) begin
        check(gap_slot < 0, $sformatf("lane %0d missed a second epoch %0d", last, meas_epoch[s]));
        check(meas_skip[s][last], $sformatf("lane %0d not skipped in epoch %0d without a dump", last, meas_epoch[s]));
        gap_slot = s;
      end
    end
    check(gap_slot > 0 && gap_slot + 1 < meas_count, "the lane drifting forward never crossed the tick");
    if (gap_slot > 0 && gap_slot + 1 < meas_count) begin
      tag = meas_lane[gap_slot + 1][last][7];
      check(int'(tag[7:0]) == meas_seq[gap_slot - 1],
            $sformatf("after the missed epoch lane %0d ran on rate sequence %0d, expected %0d applied at the tick",
                      last, tag[7:0], meas_seq[gap_slot - 1]));
    end

    // Lane 1 resumes from the state it froze in
    resumed = 0;
    if (start[1] >= 0) begin
      after = -1;
      for (int s = 1; s < meas_count; s++) begin
        tag = meas_lane[s][1][7];
        if (int'(tag[31:16]) == meas_epoch[s] &&
            longint'(meas_epoch[s]) * SAMPLES_PER_EPOCH + m_epoch_zero + longint'(meas_lane[s][1][3][15:0]) > again_sample) begin
          after = s;
          break;
        end
      end
      check(after > 0, "lane 1 made no dump after it was enabled again");
      check_lane(1, start[1], 1'b1, 1, after - 1, 1'b1, checked);
      if (after > 0) begin
        do begin
          model_run_to_epoch(1, player_code[1], player_carr[1], disable_sample - 1, found);
        end while (found);
        model_save(1);
        for (longint stop = disable_sample; stop < disable_sample + 9; stop++) begin
          for (longint go = again_sample; go < again_sample + 9; go++) begin
            model_restore(1);
            model_run_to_epoch(1, player_code[1], player_carr[1], stop, found);
            m_position[1] = go;
            m_start[1] = 1'b1;
            m_start_code[1] = player_code[1];
            m_start_carr[1] = player_carr[1];
            m_band_pending[1] = lane_band[1];
            model_run_to_epoch(1, player_code[1], player_carr[1], go + 80000, found);
            if (found && model_power(m_dump[1][2], m_dump[1][3]) == meas_lane[after][1][2] &&
                m_count[1] == meas_lane[after][1][7][15:8]) resumed++;
          end
        end
      end
    end
    $display("DR2 lane 1 resumed: %0d freeze and restart pairs match its first dump", resumed);
    check(resumed > 0, "lane 1 did not resume from its frozen state after being enabled again");
  endtask

  // Zero records after BIST, tiny and noise-only dumps beside lanes that track
  task automatic run_dr5();
    longint enable_sample;
    longint start;
    int checked;
    int total;
    logic [31:0] data;
    logic [31:0] skip;
    real error_now;
    real worst_error;
    watchdog_ns = 8.0e6;
    power_up_and_mark();

    // BIST clears the record masks and leaves every word of every macro zero, so every word of
    // the dump buffer carries a tag of epoch 0
    mbist_en = 1'b1;
    wait (mbist_done === 1'b1);
    mbist_en = 1'b0;
    chip_reset(RST_N_MIN_NS);
    sample_cycles(4);

    // Within epoch 0, give the filter enough to run and enable lanes that cannot dump before the tick
    spi_write(REG_CTRL, CTRL_IRQ_EN);
    default_filter();
    setup_constellation(MAX_LANES, 0.12, 0, 1'b0);
    write_filt(192, fp32_from_real(filter_dt));
    write_filt(197, fp32_from_real(filter_code_noise));
    write_filt(198, fp32_from_real(filter_freq_noise));
    for (int n = 0; n < 4; n++) write_chan(n, 10, fp32_from_real(1.0));
    spi_write(REG_LANE_EN, 32'h0000_000F);
    spi_write(REG_CTRL, CTRL_IRQ_EN | CTRL_FILT_RUN);
    check(sample_index - reset_release_sample < SAMPLES_PER_EPOCH - 3000, "setup after BIST overran epoch 0");
    wait_status(ST_BUSY, 1'b1, 400, "filter cycle on the zero records");
    wait_status(ST_BUSY, 1'b0, 400, "end of the filter cycle on the zero records");
    spi_read(REG_MEAS_PUB, data);
    check(data[1] && data[31:16] == 16'd0, $sformatf("MEAS_PUB %h after the cycle of epoch 0", data));
    spi_read(REG_LANE_SKIP, skip);
    check(skip[3:0] == 4'hF, $sformatf("lanes with zero early and late power not skipped: LANE_SKIP %h", skip));
    n_lanes = 0;
    while (n_lanes < MAX_LANES && skip[n_lanes]) n_lanes++;
    check(skip == 32'((1 << n_lanes) - 1) && n_lanes >= 8,
          $sformatf("LANE_SKIP %h after a cycle with lanes 0 to 3 on zero records and the others disabled", skip));
    for (int n = 0; n < 4; n++) begin
      for (int k = 0; k < 8; k++) begin
        if (k == 5 || k == 6) continue;
        spi_read(WIN_MEAS + 10'((data[0] ? 128 : 0) + 32 + 8 * n + k), data);
        check(data == 32'd0, $sformatf("lane %0d measurement word %0d is %h with no record written", n, k, data));
        spi_read(REG_MEAS_PUB, data);
      end
    end
    for (int i = 0; i < 8; i++) begin
      spi_read(WIN_FILT + 10'(i), data);
      check(data[30:23] != 8'hFF, $sformatf("state word %0d is %h after a cycle on zero records", i, data));
    end

    // Start again: L1 carries a constant that a fast carrier nearly cancels, L2 carries
    // satellites for some lanes and only noise for the others
    band_mode[0] = BAND_CONSTANT;
    band_constant[0] = 4'b0001;
    bring_up();
    for (int n = 0; n < n_lanes; n += 2) begin
      lane_host_carr[n] = 32'h2000_0000 + 32'(n * 4096);
      seq0_carr[n] = lane_host_carr[n];
    end
    spi_write(REG_LANE_BAND, 32'h0000_0AAA);
    for (int n = 0; n < n_lanes; n++) begin
      if (n % 2 == 0) begin
        write_chan(n, 7, fp32_from_real(real'(lane_host_carr[n])));
        write_chan(n, 8, 32'd0);
      end
      if (n % 2 == 0 || n >= 4) write_chan(n, 10, fp32_from_real(100.0));
      host_rates(n, lane_host_code[n], lane_host_carr[n]);
    end
    setup_constellation(MAX_LANES, 0.12, sample_index + frame_samples() + 3, 1'b1);
    for (int n = 0; n < MAX_LANES; n++) begin
      lane_host_carr[n] = (n % 2 == 0) ? 32'h2000_0000 + 32'(n * 4096) : lane_host_carr[n];
      seq0_carr[n] = lane_host_carr[n];
      if (n % 2 == 0 || n >= 4) sat_on[n] = 1'b0;
    end
    spi_write(REG_LANE_EN, 32'((1 << n_lanes) - 1));
    enable_sample = edge64_sample;
    spi_write(REG_CTRL, CTRL_IRQ_EN | CTRL_FILT_RUN);
    for (int c = 0; c < 4; c++) collect_cycle(n_lanes, 1'b1);

    // Every dump, tiny or noise, matches the model
    find_start(1, enable_sample, 1, start);
    total = 0;
    if (start >= 0) begin
      for (int n = 0; n < n_lanes; n++) begin
        check_lane(n, start, 1'b1, 1, meas_count - 1, 1'b0, checked);
        total += checked;
      end
    end
    $display("DR5 %0d tiny, noise-only and tracking dumps matched the model", total);
    check_filter(0, 32'((1 << n_lanes) - 1), checked);

    // Clamped residuals keep the state bounded and the tracking lanes on their signals
    for (int s = 1; s < meas_count; s++) begin
      for (int i = 0; i < 22; i++) begin
        check(meas_state[s][i][30:23] != 8'hFF, $sformatf("state %0d is %h in epoch %0d", i, meas_state[s][i], meas_epoch[s]));
      end
      for (int i = 3; i < 8; i++) begin
        if (i == 6) continue;
        error_now = fp32_to_real(meas_state[s][i]);
        check(error_now < 60.0 && error_now > -60.0,
              $sformatf("state %0d reached %g m/s beside tiny and noise-only dumps", i, error_now));
      end
    end
    worst_error = 0.0;
    for (int n = 1; n < 4; n += 2) begin
      error_now = carrier_error_hz(n, meas_lane[meas_count - 1][n][6]);
      if (error_now < 0.0) error_now = -error_now;
      if (error_now > worst_error) worst_error = error_now;
    end
    $display("DR5 tracking lanes end within %.1f Hz of their signals", worst_error);
    check(worst_error < 25.0, $sformatf("a tracking lane ended %.1f Hz from its signal", worst_error));
  endtask

  // Pulse the chip reset a number of core cycles after the 64th edge of the next frame
  task automatic reset_after_edge64(input int cycles);
    @(edge64_seen);
    #(real'(cycles) * core_period + 0.37);
    chip_reset(RST_N_MIN_NS);
  endtask

  task automatic check_reset_state(input string what);
    expect_read(REG_CTRL, 32'd0, {"CTRL after ", what});
    expect_read(REG_STATUS, 32'd0, {"STATUS after ", what});
    expect_read(REG_LANE_EN, 32'd0, {"LANE_EN after ", what});
    expect_read(REG_HOST_CODE_RATE, 32'd0, {"HOST_CODE_RATE after ", what});
  endtask

  // Move lane 1 from L2 to L1 with a LANE_BAND write in mid-epoch, far from its code epochs and
  // from the ticks. The band is held pending with the rates, so the record that closes at the
  // lane's next code epoch still carries L2 and was integrated on L2, and the later ones carry L1.
  task automatic check_band_write(input longint start, input int first_slot);
    longint code_in_epoch;
    longint band_in_epoch;
    longint target;
    longint band_write;
    longint record_sample;
    int last_epoch;
    int after;
    int checked;
    bit expected;

    // Pick a point halfway along the longer stretch between the tick and the code epoch
    code_in_epoch = longint'(model_sample_in_epoch(m_dump_sample[1]));
    band_in_epoch = code_in_epoch >= 8000 ? code_in_epoch / 2 : (code_in_epoch + SAMPLES_PER_EPOCH) / 2;
    target = next_tick(sample_index) - SAMPLES_PER_EPOCH + band_in_epoch;
    if (target < sample_index + 2 * frame_samples()) target += SAMPLES_PER_EPOCH;

    // Write the band and let the model take it a few samples after the 64th edge
    wait_sample(target - 3 - frame_samples());
    spi_write(REG_LANE_BAND, 32'h0000_0AAA & ~32'h2);
    band_write = edge64_sample;
    m_band_write_sample[1] = band_write + 8;
    m_band_write_value[1] = 1'b0;
    $display("RESETS lane 1 moved to L1 at sample %0d, sample %0d of epoch %0d, its code epochs at sample %0d",
             band_write, model_sample_in_epoch(band_write), model_epoch_of(band_write), code_in_epoch);

    // Collect up to the epoch of the second record after the write
    last_epoch = model_epoch_of(band_write) + (band_in_epoch < code_in_epoch ? 1 : 2);
    for (int c = 0; c < 4 && meas_epoch[meas_count - 1] < last_epoch; c++) collect_cycle(n_lanes, 1'b0);

    // Every record since the lane reset against the model, which replays the write
    m_band_write_near[1] = 1'b0;
    check_lane(1, start, 1'b0, first_slot, meas_count - 1, 1'b0, checked);
    check(!m_band_write_near[1],
          $sformatf("lane 1 applied pending values within %0d samples of the band write at sample %0d", BAND_WRITE_WINDOW,
                    band_write));

    // L2 up to the first record after the write, L1 from the next one on
    after = 0;
    for (int s = first_slot; s < meas_count; s++) begin
      record_sample = m_epoch_zero + longint'(meas_epoch[s]) * SAMPLES_PER_EPOCH + longint'(meas_lane[s][1][3][15:0]);
      expected = 1'b1;
      if (record_sample > band_write) begin
        expected = (after == 0);
        after++;
      end
      check(meas_lane[s][1][3][31] == expected,
            $sformatf("lane 1 record of epoch %0d (sample %0d) carries band %0d, expected %0d with the band write at sample %0d",
                      meas_epoch[s], record_sample, meas_lane[s][1][3][31], expected, band_write));
    end
    check(after >= 2, $sformatf("only %0d records of lane 1 collected after the band write", after));
    $display("RESETS lane 1: %0d records since the lane reset compared with the model, %0d of them after the band write",
             checked, after);
  endtask

  // First sample at or after a sample index that lies at a given sample of its epoch
  function automatic longint next_at(input longint after, input longint in_epoch);
    longint target;
    target = next_tick(after) - SAMPLES_PER_EPOCH + in_epoch;
    if (target < after) target += SAMPLES_PER_EPOCH;
    return target;
  endfunction

  // Read the half that the cycle of epoch 0 published after power-up, with every lane disabled.
  // Nothing had been written to u_mem_meas before that cycle.
  task automatic check_first_half();
    logic [31:0] published;
    logic [31:0] again;
    logic [31:0] skip;
    spi_read_known(REG_MEAS_PUB, published, "MEAS_PUB after power-up");
    spi_read_known(REG_LANE_SKIP, skip, "LANE_SKIP after power-up");
    check(published == 32'h0000_0002, $sformatf("MEAS_PUB %h after power-up, expected half 0 of epoch 0", published));
    for (int i = 0; i < 128; i++) spi_read_known(WIN_MEAS + 10'(i), half_words[i], "half 0 after power-up");
    spi_read_known(REG_MEAS_PUB, again, "MEAS_PUB after power-up");
    check(again == published, $sformatf("MEAS_PUB changed while half 0 was read: %h then %h", published, again));
    for (int i = 0; i < 22; i++) begin
      check(half_words[2 + i] == filt_word[i],
            $sformatf("half 0 after power-up: state word %0d is %h, the host wrote %h", 2 + i, half_words[2 + i], filt_word[i]));
    end
    check_whole_half(0, skip, 32'd0, 1'b1, "half 0 after power-up");
  endtask

  // A lane reset after every lane wrote its record of an epoch, released before the tick, leaves
  // records tagged with that epoch in the half. The cycle of the epoch must use none of them.
  task automatic check_record_mask();
    longint code_in_epoch;
    longint target;
    longint release_done;
    int slot;
    slot = meas_count - 1;
    if (!meas_lane[slot][0][3][30]) begin
      collect_cycle(n_lanes, 1'b0);
      slot = meas_count - 1;
    end

    // Place the reset after the last record of the next epoch
    code_in_epoch = 0;
    for (int n = 0; n < n_lanes; n++) begin
      check(meas_lane[slot][n][3][30] && int'(meas_lane[slot][n][7][31:16]) == meas_epoch[slot],
            $sformatf("record mask: lane %0d has no record in epoch %0d before the lane reset", n, meas_epoch[slot]));
      if (longint'(meas_lane[slot][n][3][15:0]) > code_in_epoch) code_in_epoch = longint'(meas_lane[slot][n][3][15:0]);
    end
    target = next_at(sample_index + frame_samples() + 20, code_in_epoch + 10 * n_lanes + 40);
    check(model_sample_in_epoch(target) + 2000 < SAMPLES_PER_EPOCH,
          $sformatf("record mask: code epochs at sample %0d leave no room for a lane reset before the tick", code_in_epoch));
    wait_sample(target - frame_samples());
    host_reset(CTRL_LANE_RST, CTRL_IRQ_EN | CTRL_FILT_RUN);
    release_done = sample_index;
    $display("MASK records written from sample %0d of epoch %0d, lane reset at sample %0d, released by sample %0d",
             code_in_epoch, model_epoch_of(target), model_sample_in_epoch(target), model_sample_in_epoch(release_done));
    check(model_epoch_of(release_done) == model_epoch_of(target), "record mask: the lane reset ended after the tick");

    // The cycle of that epoch skips every lane, then the restarted lanes dump again
    read_whole_half = 1'b1;
    collect_cycle(n_lanes, 1'b0);
    slot = meas_count - 1;
    check(meas_epoch[slot] == model_epoch_of(target),
          $sformatf("record mask: cycle of epoch %0d collected, the lane reset was in epoch %0d", meas_epoch[slot],
                    model_epoch_of(target)));
    for (int n = 0; n < n_lanes; n++) begin
      check(meas_lane[slot][n][3] == 32'd0 && meas_lane[slot][n][7] == 32'd0 && meas_skip[slot][n],
            $sformatf("record mask: lane %0d used in epoch %0d the record that it wrote before the lane reset (dump word 7 %h, tag %h, LANE_SKIP %h)",
                      n, meas_epoch[slot], meas_lane[slot][n][3], meas_lane[slot][n][7], meas_skip[slot]));
    end
    collect_cycle(n_lanes, 1'b0);
    read_whole_half = 1'b0;
    slot = meas_count - 1;
    for (int n = 0; n < n_lanes; n++) begin
      check(meas_lane[slot][n][3][30] && int'(meas_lane[slot][n][7][31:16]) == meas_epoch[slot],
            $sformatf("record mask: lane %0d has no record in epoch %0d, the first after the lane reset", n, meas_epoch[slot]));
    end
  endtask

  // Lanes leave a lane reset that was held across a tick on the band that they worked on, and the
  // first tick after the release applies the band pending since before the reset. Lane 1 had L2
  // pending and worked on L1, so its first record after the release integrates L1 up to that tick.
  task automatic check_band_across_tick(input longint release_write, input int first_slot);
    longint start;
    int checked;
    int records;
    bit kept_band_power;
    bit applied_band_power;
    logic [31:0] tag;
    m_band_write_sample[1] = -1;
    m_kept_band[1] = 1'b0;
    m_kept_band_set[1] = 1'b1;
    for (int n = 0; n < n_lanes; n++) begin
      seq0_code[n] = CODE_RATE_NOMINAL;
      seq0_carr[n] = 32'd0;
    end

    // Start from lane 2, whose band did not change, then run lane 1 from the same sample
    find_start_in(2, release_write + 4, 40, first_slot, 1'b0, start);
    if (start < 0) begin
      m_kept_band_set[1] = 1'b0;
      return;
    end
    check_lane(1, start, 1'b0, start_slot, meas_count - 1, 1'b0, checked);
    records = 0;
    for (int s = start_slot; s < meas_count; s++) begin
      check(meas_lane[s][1][3][31] == 1'b1,
            $sformatf("band: lane 1 record of epoch %0d after the lane reset carries band %0d, the pending L2 applies at the first tick after the release",
                      meas_epoch[s], meas_lane[s][1][3][31]));
      records++;
    end

    // Compare the first record with both readings of a tick inside the reset
    tag = meas_lane[start_slot][1][7];
    model_first_record(1, start, 1'b0, seq0_code[1], seq0_carr[1], tag);
    kept_band_power = model_power(m_dump[1][2], m_dump[1][3]) == meas_lane[start_slot][1][2];
    m_kept_band[1] = 1'b1;
    model_first_record(1, start, 1'b0, seq0_code[1], seq0_carr[1], tag);
    applied_band_power = model_power(m_dump[1][2], m_dump[1][3]) == meas_lane[start_slot][1][2];
    m_kept_band_set[1] = 1'b0;
    check(!applied_band_power || kept_band_power,
          $sformatf("band: lane 1's record of epoch %0d was integrated on L2 from the release, so the tick inside the lane reset applied the pending band",
                    meas_epoch[start_slot]));
    check(kept_band_power,
          $sformatf("band: lane 1's record of epoch %0d does not match L1 kept up to the first tick after the release",
                    meas_epoch[start_slot]));
    $display("RESETS lane 1: %0d records after the lane reset across a tick compared with the model, first on L1 up to the tick: %0d, on L2 from the release: %0d",
             records, kept_band_power, applied_band_power);
  endtask

  // Each reset alone and together, in mid-traffic and in each cycle of a transfer between clocks
  task automatic run_resets();
    logic [63:0] rx;
    logic [31:0] data;
    longint enable_sample;
    longint start;
    longint release_write;
    longint tick;
    int checked;
    int total;
    int cut;
    int landing;
    int before_slot;
    longint code_in_epoch;
    longint now_in_epoch;
    longint band_write;
    watchdog_ns = 34.0e6;
    power_up_and_mark();

    // Chip reset in each core cycle of a host rate transfer, then a transfer in the first frame
    for (int k = 0; k < 40; k++) begin
      spi_write(REG_HOST_CODE_RATE, CODE_RATE_NOMINAL + 32'(k));
      fork
        spi_write(REG_HOST_RATE_GO, 32'(k % 8));
        reset_after_edge64(k);
      join
      if (k % 8 == 0) check_reset_state($sformatf("a chip reset %0d cycles into a rate transfer", k));
      spi_write(REG_HOST_RATE_GO, 32'd3);
      wait_status(ST_GO_PENDING, 1'b0, 4, $sformatf("rate transfer after a chip reset at cycle %0d", k));
    end

    // Chip reset in the middle of a write frame makes no access. MISO is not judged in that
    // frame, because the frame logic leaves the reset with spi_cs_n low and counts the rest
    // of the host's frame as a frame of its own, which may read.
    for (int i = 0; i < 4; i++) begin
      cut = 5 + 17 * i;
      spi_check_miso = 1'b0;
      fork
        spi_frame({1'b1, 5'd0, REG_HOST_CODE_RATE, 16'h0000, 32'h5A5A_0000 + 32'(i)}, 64, rx);
        begin
          repeat (cut) @(posedge spi_sclk);
          #(13.0);
          chip_reset(RST_N_MIN_NS);
        end
      join
      spi_check_miso = 1'b1;
      check(spi_miso == 1'b0, $sformatf("MISO not 0 with spi_cs_n high after a frame cut by a chip reset after %0d edges", cut));
      expect_read(REG_HOST_CODE_RATE, 32'd0, $sformatf("a write frame cut by a chip reset after %0d edges", cut));
    end
    $display("RESETS chip resets in rate transfers and write frames done at %0d ns", $time);

    // Lanes tracking with the filter running, enabled late in an epoch so that a lane reset
    // fits between their code epochs and the next tick
    setup_player(0.12, 35000.0);
    check_first_half();
    for (int n = 0; n < n_lanes; n++) host_rates(n, lane_host_code[n], lane_host_carr[n]);
    spi_write(REG_CTRL, CTRL_IRQ_EN | CTRL_FILT_RUN);
    wait_sample(next_at(sample_index + frame_samples() + 3, 30000) - frame_samples() - 3);
    setup_constellation(MAX_LANES, 0.12, sample_index + frame_samples() + 3, 1'b1);
    spi_write(REG_LANE_EN, 32'((1 << n_lanes) - 1));
    enable_sample = edge64_sample;
    snapshot_host_words();
    collect_cycle(n_lanes, 1'b0);
    check_record_mask();

    // Lane reset in mid-cycle: a rate start is ignored, a lane enable is kept for its end
    landing = $urandom_range(0, 60);
    wait_status(ST_BUSY, 1'b1, 400, "cycle for the lane reset");
    repeat (landing) @(posedge fe_clk);
    spi_write(REG_CTRL, CTRL_IRQ_EN | CTRL_FILT_RUN | CTRL_LANE_RST);
    spi_write(REG_HOST_CODE_RATE, CODE_RATE_MAX);
    spi_write(REG_HOST_RATE_GO, 32'd0);
    read_status(data);
    check(data[ST_LANE_RST] && !data[ST_GO_PENDING], $sformatf("STATUS %h after a rate start during the lane reset", data));
    spi_write(REG_LANE_EN, 32'((1 << n_lanes) - 2));
    spi_write(REG_CTRL, CTRL_IRQ_EN | CTRL_FILT_RUN);
    release_write = edge64_sample;
    wait_status(ST_LANE_RST, 1'b0, 20, "lane reset release");
    expect_read(REG_LANE_EN, 32'((1 << n_lanes) - 2), "LANE_EN written during the lane reset");
    check_host_words("a lane reset in mid-cycle");
    $display("RESETS lane reset written at sample %0d, ended at %0d", release_write - 2 * frame_samples(), release_write);

    // Filter reset in the next cycle, landing at a random point, while the lanes keep running;
    // that cycle has no record of the restarted lanes, whose first code epoch is an epoch on
    landing = $urandom_range(0, 120);
    wait_status(ST_BUSY, 1'b0, 400, "end of the cycle of the lane reset");
    wait_status(ST_BUSY, 1'b1, 400, "cycle for the filter reset");
    repeat (landing) @(posedge fe_clk);
    spi_write(REG_CTRL, CTRL_IRQ_EN | CTRL_FILT_RUN | CTRL_FILT_RST);
    read_status(data);
    check(data[ST_FILT_RST] && !data[ST_BUSY], $sformatf("STATUS %h during the filter reset", data));
    spi_read(WIN_FILT + 10'd64, data);
    check(data == 32'd0, $sformatf("memory window read %h during the filter reset, expected 0", data));
    spi_write(REG_CTRL, CTRL_IRQ_EN | CTRL_FILT_RUN);
    wait_status(ST_FILT_RST, 1'b0, 20, "filter reset release");
    expect_read(REG_MEAS_PUB, 32'd0, "MEAS_PUB after a filter reset");
    expect_read(REG_FILT_CYCLES, 32'd0, "FILT_CYCLES after a filter reset");
    check_host_words("a filter reset in mid-cycle");
    before_slot = meas_count;
    read_whole_half = 1'b1;
    for (int c = 0; c < 2; c++) collect_cycle(n_lanes, 1'b0);
    read_whole_half = 1'b0;
    check(meas_count == before_slot + 2 && meas_epoch[before_slot + 1] == meas_epoch[before_slot] + 1,
          "the filter did not restart on consecutive epochs after its reset");

    // Lanes left enabled restart from reset at its release, lane 0 disabled during it stays off
    for (int n = 0; n < n_lanes; n++) begin
      seq0_code[n] = CODE_RATE_NOMINAL;
      seq0_carr[n] = 32'd0;
    end
    find_start_in(1, release_write + 4, 40, before_slot, 1'b0, start);
    total = 0;
    if (start >= 0) begin
      for (int n = 1; n < n_lanes; n++) begin
        check_lane(n, start, 1'b0, start_slot, meas_count - 1, 1'b0, checked);
        total += checked;
      end
    end
    $display("RESETS %0d dumps after the lane reset matched lanes restarted from reset at sample %0d", total, start);
    for (int s = before_slot; s < meas_count; s++) begin
      check(meas_lane[s][0][7][31:16] != 16'(meas_epoch[s]) && meas_skip[s][0],
            $sformatf("lane 0, disabled during the lane reset, was used in epoch %0d", meas_epoch[s]));
    end

    // Lane 1 worked on L2 through the lane reset, then takes a band change while enabled
    check(lane_band[1], "lane 1 is not on L2 for the lane reset");
    if (start >= 0) check_band_write(start, start_slot);

    // Filter reset requested while a lane reset is held and a filter cycle still runs. Lane 1,
    // on L1 since the band write, first gets L2 pending clear of its code epoch, and the lane
    // reset is held across the next tick.
    code_in_epoch = longint'(meas_lane[meas_count - 1][1][3][15:0]);
    wait_status(ST_BUSY, 1'b1, 400, "cycle for the filter reset during a lane reset");
    now_in_epoch = longint'(model_sample_in_epoch(sample_index));
    if (code_in_epoch + 4 >= now_in_epoch && code_in_epoch <= now_in_epoch + 3 * frame_samples() + 100) begin
      wait_sample(next_tick(sample_index) - SAMPLES_PER_EPOCH + code_in_epoch + 20);
    end
    spi_write(REG_LANE_BAND, 32'h0000_0AAA);
    band_write = edge64_sample;
    $display("RESETS filter reset joining a lane reset during the cycle of epoch %0d, at %0d ns",
             model_epoch_of(sample_index) - 1, $time);
    $display("RESETS lane 1 moved back to L2 at sample %0d of epoch %0d, its code epochs at sample %0d",
             model_sample_in_epoch(band_write), model_epoch_of(band_write), code_in_epoch);
    read_status(data);
    spi_write(REG_CTRL, CTRL_IRQ_EN | CTRL_FILT_RUN | CTRL_LANE_RST);
    read_status(data);
    check(data[ST_LANE_RST] && !data[ST_FILT_RST] && data[ST_BUSY],
          $sformatf("STATUS %h with the lane reset held during a filter cycle", data));
    spi_write(REG_CTRL, CTRL_IRQ_EN | CTRL_FILT_RUN | CTRL_LANE_RST | CTRL_FILT_RST);
    read_status(data);
    check(data[ST_LANE_RST] && data[ST_FILT_RST] && !data[ST_BUSY],
          $sformatf("STATUS %h with the filter reset joining the lane reset", data));
    spi_read(WIN_FILT + 10'd64, data);
    check(data == 32'd0, $sformatf("memory window read %h during the joined filter reset, expected 0", data));
    tick = next_tick(sample_index);
    wait_sample(tick + 200);
    spi_write(REG_CTRL, CTRL_IRQ_EN | CTRL_FILT_RUN);
    release_write = edge64_sample;
    wait_status(ST_LANE_RST, 1'b0, 20, "lane reset release after the joined filter reset");
    wait_status(ST_FILT_RST, 1'b0, 20, "filter reset release after joining a lane reset");
    $display("RESETS lane and filter resets held across the tick at sample %0d, released at %0d", tick, release_write);
    expect_read(REG_MEAS_PUB, 32'd0, "MEAS_PUB after the filter reset joined a lane reset");
    expect_read(REG_FILT_CYCLES, 32'd0, "FILT_CYCLES after the filter reset joined a lane reset");
    check_host_words("a filter reset joining a lane reset");
    before_slot = meas_count;
    read_whole_half = 1'b1;
    for (int c = 0; c < 2; c++) collect_cycle(n_lanes, 1'b0);
    read_whole_half = 1'b0;
    check(meas_count == before_slot + 2 && meas_epoch[before_slot + 1] == meas_epoch[before_slot] + 1,
          "the filter did not run on consecutive epochs after a filter reset joined a lane reset");
    check_band_across_tick(release_write, before_slot);

    // Both host resets at their minimum length, landing near the half ready after a tick
    for (int i = 0; i < 3; i++) begin
      tick = next_tick(sample_index + 500);
      landing = $urandom_range(0, 10 * n_lanes + 20);
      wait_sample(tick + landing - frame_samples());
      spi_write(REG_CTRL, CTRL_IRQ_EN | CTRL_FILT_RUN | (i == 1 ? CTRL_FILT_RST : CTRL_LANE_RST | CTRL_FILT_RST));
      spi_write(REG_CTRL, CTRL_IRQ_EN | CTRL_FILT_RUN);
      wait_status(ST_LANE_RST, 1'b0, 20, "lane reset release near the half ready");
      wait_status(ST_FILT_RST, 1'b0, 20, "filter reset release near the half ready");
      before_slot = meas_count;
      read_whole_half = 1'b1;
      collect_cycle(n_lanes, 1'b0);
      collect_cycle(n_lanes, 1'b0);
      read_whole_half = 1'b0;
      check(meas_epoch[before_slot + 1] == meas_epoch[before_slot] + 1,
            $sformatf("epochs %0d then %0d published after a reset %0d samples after the tick",
                      meas_epoch[before_slot], meas_epoch[before_slot + 1], landing));
      for (int n = 0; n < n_lanes; n++) begin
        if (meas_lane[before_slot + 1][n][7][31:16] == 16'(meas_epoch[before_slot + 1])) begin
          check(!meas_skip[before_slot + 1][n] || meas_lane[before_slot + 1][n][2] != 32'd0,
                "a lane used in the cycle after a reset has no prompt power");
        end
      end
    end
    check_host_words("both host resets near the half ready");

    // Chip reset together with both host resets
    spi_write(REG_CTRL, CTRL_IRQ_EN | CTRL_FILT_RUN | CTRL_LANE_RST | CTRL_FILT_RST);
    chip_reset(RST_N_MIN_NS);
    check_reset_state("a chip reset during both host resets");
    check_host_words("a chip reset during both host resets");
  endtask
