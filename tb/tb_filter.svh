// Filter memories and measurement collection

  localparam int MAX_EPOCHS = 40;
  localparam int CHAN_WORDS = 21;

  // Lane setup as the host writes it
  int          lane_slot [MAX_LANES];
  bit          lane_band [MAX_LANES];
  real         lane_los [MAX_LANES][3];
  real         lane_range_rate [MAX_LANES];
  logic [31:0] lane_host_code [MAX_LANES];
  logic [31:0] lane_host_carr [MAX_LANES];
  logic [31:0] player_code [MAX_LANES];
  logic [31:0] player_carr [MAX_LANES];
  bit          lane_player = 1'b0;

  // Filter constants
  real filter_dt = 0.001;
  real filter_code_limit = 100.0;
  real filter_freq_limit = 20.0;
  real filter_code_gain = -146.66;
  real filter_steer = -500.0;
  real filter_code_noise = 25.0;
  real filter_freq_noise = 0.25;
  real filter_pps_scale = 0.0;
  real filter_pps_base = 1000.0;
  int  filter_pps_epoch = 0;
  real filter_x0 [22];
  real filter_q [22];
  real filter_p0 [22];

  // Collected measurements, one entry per published filter cycle
  int          meas_count = 0;
  int          meas_epoch [MAX_EPOCHS];
  int          meas_half [MAX_EPOCHS];
  int          meas_seq [MAX_EPOCHS];
  logic [31:0] meas_applied [MAX_EPOCHS];
  logic [31:0] meas_cycles [MAX_EPOCHS];
  logic [31:0] meas_skip [MAX_EPOCHS];
  logic [31:0] meas_lane [MAX_EPOCHS][MAX_LANES][8];
  logic [31:0] meas_state [MAX_EPOCHS][22];
  realtime     meas_busy_min [MAX_EPOCHS];
  realtime     meas_busy_max [MAX_EPOCHS];
  bit          meas_busy_seen [MAX_EPOCHS];
  bit          meas_state_read [MAX_EPOCHS];
  logic [31:0] meas_lane_en [MAX_EPOCHS];
  bit          meas_lane_en_known [MAX_EPOCHS];

  // Read the whole published half in the cycles that a run marks, after power-up and resets
  bit          read_whole_half = 1'b0;
  logic [31:0] half_words [128];
  logic [9:0]  head_address [4] = '{REG_FILT_CYCLES, REG_LANE_SKIP, REG_MEAS_PUB, WIN_FILT + 10'd208};

  // Rates the sequencer sent, by lane and sequence number
  logic [31:0] seq_code [MAX_LANES][256];
  logic [31:0] seq_carr [MAX_LANES][256];
  bit          seq_known [MAX_LANES][256];

  // Host words of the filter memories as the bench wrote them
  logic [31:0] chan_word [MAX_LANES][CHAN_WORDS];
  logic [31:0] filt_word [256];

  task automatic write_chan(input int lane, input int word, input logic [31:0] value);
    chan_word[lane][word] = value;
    spi_write(WIN_CHAN + 10'(CHAN_WORDS * lane + word), value);
  endtask

  task automatic write_filt(input int word, input logic [31:0] value);
    filt_word[word] = value;
    spi_write(WIN_FILT + 10'(word), value);
  endtask

  function automatic real chan_carrier_scale(input int lane);
    return -band_carrier_hz(lane_band[lane], lane_slot[lane]) / SPEED_OF_LIGHT / SAMPLE_RATE * TWO_POW_32;
  endfunction

  // Write the records of lanes first to last - 1
  task automatic load_lane_records(input int first, input int last);
    real code_nominal;
    real carr_nominal;
    for (int n = first; n < last; n++) begin
      code_nominal = real'(fp32_int_value(fp32_from_real(code_word_real(0.0))));
      carr_nominal = carrier_word_real(lane_band[n], lane_slot[n], 0.0);
      if (lane_player) begin
        code_nominal = real'(player_code[n]);
        carr_nominal = real'(signed'(player_carr[n]));
      end
      write_chan(n, 0, 32'(lane_slot[n] + 7));
      for (int k = 0; k < 3; k++) write_chan(n, 1 + k, fp32_from_real(lane_los[n][k]));
      write_chan(n, 4, fp32_from_real(lane_range_rate[n]));
      write_chan(n, 5, fp32_from_real(code_nominal));
      write_chan(n, 6, fp32_from_real(lane_player ? 0.0 : -real'(CODE_RATE_NOMINAL) / SPEED_OF_LIGHT));
      write_chan(n, 7, fp32_from_real(carr_nominal));
      write_chan(n, 8, fp32_from_real(lane_player ? 0.0 : chan_carrier_scale(n)));
      write_chan(n, 9, fp32_from_real(-SPEED_OF_LIGHT / band_carrier_hz(lane_band[n], lane_slot[n]) /
                                      (2.0 * PI * filter_dt)));
      write_chan(n, 10, fp32_from_real(1.0));
    end
  endtask

  // Write the state, noise and constants of the filter, and ask for its initialization
  task automatic load_filter_words();
    for (int i = 0; i < 22; i++) begin
      write_filt(i, fp32_from_real(filter_x0[i]));
      write_filt(64 + i, fp32_from_real(filter_q[i]));
      write_filt(96 + i, fp32_from_real(filter_p0[i]));
    end
    write_filt(192, fp32_from_real(filter_dt));
    write_filt(193, fp32_from_real(lane_player ? 0.0 : filter_code_limit));
    write_filt(194, fp32_from_real(lane_player ? 0.0 : filter_freq_limit));
    write_filt(195, fp32_from_real(filter_code_gain));
    write_filt(196, fp32_from_real(lane_player ? 0.0 : filter_steer));
    write_filt(197, fp32_from_real(filter_code_noise));
    write_filt(198, fp32_from_real(filter_freq_noise));
    write_filt(200, fp32_from_real(filter_pps_scale));
    write_filt(201, fp32_from_real(filter_pps_base));
    write_filt(202, 32'(filter_pps_epoch));
    spi_write(WIN_FILT + 10'd255, 32'd1);
  endtask

  // Default filter tuning: loose initial covariance, small process noise
  task automatic default_filter();
    for (int i = 0; i < 22; i++) begin
      filter_x0[i] = 0.0;
      filter_q[i] = (i >= 3 && i <= 5) || i == 7 ? 0.01 : 0.0001;
      filter_p0[i] = (i >= 3 && i <= 5) || i == 7 ? 400.0 : 10000.0;
    end
  endtask

  bit collide_next = 1'b0;

  // Actions taken as soon as a collected cycle ends, before its measurements are read
  bit          lane_en_after_cycle = 1'b0;
  logic [31:0] lane_en_value;
  longint      lane_en_sample;
  bit          start_state_after_cycle = 1'b0;
  logic [31:0] x_start [22];

  // Watch one filter cycle through STATUS, then read what it published
  task automatic collect_cycle(input int lanes_to_read, input bit read_state);
    logic [31:0] status;
    logic [31:0] published;
    logic [31:0] again;
    realtime last_idle;
    realtime first_busy;
    realtime last_busy;
    realtime first_idle;
    bit idle_seen;
    bit busy_seen;
    logic [31:0] head_words [4];
    int offsets [128];
    int count;
    int slot;
    int half_base;
    int reads;
    slot = meas_count;
    if (slot >= MAX_EPOCHS) begin
      fail("too many filter cycles collected");
      return;
    end
    idle_seen = 1'b0;
    busy_seen = 1'b0;
    last_idle = 0;
    first_busy = 0;
    last_busy = 0;
    first_idle = 0;
    reads = 0;

    // Poll the busy bit through the cycle
    if (collide_next) collide_prepare();
    while (reads < 400) begin
      read_status(status);
      reads++;
      if (status[ST_BUSY]) begin
        if (!busy_seen) first_busy = edge16_time;
        if (!busy_seen && collide_next) collide_burst();
        busy_seen = 1'b1;
        last_busy = edge16_time;
      end else if (busy_seen) begin
        first_idle = edge16_time;
        break;
      end else begin
        idle_seen = 1'b1;
        last_idle = edge16_time;
      end
    end
    if (!busy_seen || first_idle == 0) begin
      fail($sformatf("no complete filter cycle seen in STATUS after %0d reads", reads));
      return;
    end

    // Bound the busy window only where an idle read came before it
    meas_busy_min[slot] = last_busy - first_busy;
    meas_busy_max[slot] = first_idle - last_idle;
    meas_busy_seen[slot] = idle_seen;

    if (lane_en_after_cycle) begin
      spi_write(REG_LANE_EN, lane_en_value);
      lane_en_sample = edge64_sample;
      lane_en_after_cycle = 1'b0;
    end
    if (start_state_after_cycle) begin
      for (int i = 0; i < 22; i++) spi_read(WIN_FILT + 10'(32 + i), x_start[i]);
      start_state_after_cycle = 1'b0;
    end

    // The lane enables of the cycle are known when LANE_EN was last written before it began
    meas_lane_en[slot] = lane_en_written;
    meas_lane_en_known[slot] = lane_en_time < first_busy - (idle_seen ? 10.0 * sclk_period : 0.6e6);

    // Read the publication, then the published half, then the publication again
    for (int i = 0; i < 4; i++) spi_read_known(head_address[i], head_words[i], "register after a filter cycle");
    meas_cycles[slot] = head_words[0];
    meas_skip[slot] = head_words[1];
    published = head_words[2];
    meas_seq[slot] = int'(head_words[3]);
    if (!published[1]) fail("MEAS_PUB not valid after a filter cycle");
    half_base = published[0] ? 128 : 0;
    meas_epoch[slot] = int'(published[31:16]);
    meas_half[slot] = int'(published[0]);
    check(status[31:16] == published[31:16],
          $sformatf("STATUS epoch %0d differs from MEAS_PUB epoch %0d", status[31:16], published[31:16]));
    if (read_whole_half) begin
      lanes_to_read = MAX_LANES;
      read_state = 1'b1;
    end
    count = 0;
    for (int i = 0; i < 128; i++) begin
      if (read_whole_half || i < 2 || (i >= 2 && i < 24 && read_state) || (i >= 32 && i < 32 + 8 * lanes_to_read)) begin
        offsets[count++] = i;
      end
    end
    for (int i = 0; i < count; i++) begin
      spi_read_known(WIN_MEAS + 10'(half_base + offsets[i]), half_words[offsets[i]], "published half");
    end
    spi_read_known(REG_MEAS_PUB, again, "MEAS_PUB");
    check(again == published, $sformatf("MEAS_PUB changed while its half was read: %h then %h", published, again));

    // Take the words apart
    check(half_words[0] == 32'(meas_epoch[slot]),
          $sformatf("measurement epoch word %0d differs from MEAS_PUB epoch %0d", half_words[0], meas_epoch[slot]));
    meas_applied[slot] = half_words[1];
    for (int n = 0; n < lanes_to_read; n++) begin
      for (int k = 0; k < 8; k++) meas_lane[slot][n][k] = half_words[32 + 8 * n + k];
      if (n < n_lanes && meas_seq[slot] >= 0 && meas_seq[slot] < 256) begin
        seq_code[n][meas_seq[slot]] = meas_lane[slot][n][5];
        seq_carr[n][meas_seq[slot]] = meas_lane[slot][n][6];
        seq_known[n][meas_seq[slot]] = 1'b1;
      end
    end
    meas_state_read[slot] = read_state;
    if (read_state) begin
      for (int i = 0; i < 22; i++) meas_state[slot][i] = half_words[2 + i];
    end
    meas_count++;
    $display("CYCLE %0d epoch %0d half %0d seq %0d cycles %0d skip %h", slot, meas_epoch[slot], meas_half[slot],
             meas_seq[slot], meas_cycles[slot], meas_skip[slot]);
    if (read_whole_half) begin
      check_whole_half(meas_epoch[slot], meas_skip[slot], meas_lane_en[slot], meas_lane_en_known[slot],
                       $sformatf("half %0d of epoch %0d", meas_half[slot], meas_epoch[slot]));
    end
  endtask

  // Judge a whole half in a process of its own, like the models, so that runs stay short to compile
  int          half_calls = 0;
  int          half_served = 0;
  int          half_epoch;
  logic [31:0] half_skip;
  logic [31:0] half_enable;
  bit          half_enable_known;
  string       half_what;

  always @(half_calls) begin
    if (half_calls > 0) check_half(half_words, half_epoch, half_skip, half_enable, half_enable_known, half_what);
    half_served = half_calls;
  end

  task automatic check_whole_half(input int epoch, input logic [31:0] skip, input logic [31:0] lane_enable,
                                  input bit enable_known, input string what);
    half_epoch = epoch;
    half_skip = skip;
    half_enable = lane_enable;
    half_enable_known = enable_known;
    half_what = what;
    #0.001;
    half_calls++;
    wait (half_served == half_calls);
  endtask

  // Check every word of a published half against the measurement layout of the sequencer
  // document: words 24 to 31 are 0, a lane at or above N_LANES or disabled has eight zero
  // words, and an enabled lane has either a record of the epoch or zero dump words
  task automatic check_half(input logic [31:0] words [128], input int epoch, input logic [31:0] skip,
                            input logic [31:0] lane_enable, input bit enable_known, input string what);
    logic [31:0] lane_words [8];
    logic [31:0] lanes;
    string reason;
    int zero_lanes;
    int record_lanes;
    bit record;
    bit zero_dump;
    lanes = 32'((1 << n_lanes) - 1);
    zero_lanes = 0;
    record_lanes = 0;

    // Epoch, updates applied and LANE_SKIP
    check(words[0] == 32'(epoch), $sformatf("%s: word 0 is %h, not the epoch", what, words[0]));
    check((words[1] & ~(32'h0FFF_0FFF & {lanes[15:0], lanes[15:0]})) == 32'd0,
          $sformatf("%s: word 1 is %h, with bits set outside the updates of lanes below N_LANES", what, words[1]));
    check(skip == (lanes & ~{20'd0, words[1][11:0]}),
          $sformatf("%s: LANE_SKIP %h does not mark exactly the lanes without a code update (word 1 %h)", what, skip,
                    words[1]));
    for (int i = 24; i < 32; i++) begin
      if (words[i] != 32'd0) begin
        fail($sformatf("%s: word %0d is %h, not 0", what, i, words[i]));
        break;
      end
    end

    // Lane words
    for (int n = 0; n < MAX_LANES; n++) begin
      for (int k = 0; k < 8; k++) lane_words[k] = words[32 + 8 * n + k];
      zero_dump = (lane_words[0] | lane_words[1] | lane_words[2] | lane_words[3] | lane_words[4] | lane_words[7]) == 32'd0;
      if (n >= n_lanes || (enable_known && !lane_enable[n])) begin
        reason = n >= n_lanes ? "at or above N_LANES" : "disabled";
        check(zero_dump && (lane_words[5] | lane_words[6]) == 32'd0,
              $sformatf("%s: lane %0d, %s, holds words %0d to %0d %h %h %h %h %h %h %h %h, not 0", what, n, reason, 32 + 8 * n,
                        39 + 8 * n, lane_words[0], lane_words[1], lane_words[2], lane_words[3], lane_words[4],
                        lane_words[5], lane_words[6], lane_words[7]));
        zero_lanes++;
        continue;
      end
      if (!enable_known) continue;
      record = lane_words[3][30];
      if (record) begin
        check(lane_words[3][29:16] == 14'd0 && int'(lane_words[7][31:16]) == epoch,
              $sformatf("%s: lane %0d holds dump word 7 %h and tag %h, not a record of epoch %0d", what, n, lane_words[3],
                        lane_words[7], epoch));
        record_lanes++;
      end else begin
        check(zero_dump, $sformatf("%s: lane %0d has no record, yet words %0d to %0d and %0d are %h %h %h %h %h and %h",
                                   what, n, 32 + 8 * n, 36 + 8 * n, 39 + 8 * n, lane_words[0], lane_words[1],
                                   lane_words[2], lane_words[3], lane_words[4], lane_words[7]));
        check(skip[n] && !words[1][n] && !words[1][16 + n],
              $sformatf("%s: lane %0d has no record, yet was updated (word 1 %h, LANE_SKIP %h)", what, n, words[1], skip));
      end
    end
    reason = enable_known ? "" : ", lane enables changed near the cycle";
    $display("HALF %s: all 128 words read, %0d lanes with a record, %0d lanes zero%s", what, record_lanes, zero_lanes, reason);
  endtask

  // Check the cycle count against the limit and the busy window seen in STATUS
  task automatic check_cycle_counts(input int first_slot, output int worst);
    real window_ns;
    worst = 0;
    for (int s = first_slot; s < meas_count; s++) begin
      window_ns = real'(meas_cycles[s]) * core_period;
      if (int'(meas_cycles[s]) > worst) worst = int'(meas_cycles[s]);
      check(meas_cycles[s] != 0 && meas_cycles[s] <= FILTER_CYCLE_LIMIT,
            $sformatf("FILT_CYCLES %0d of epoch %0d outside 1 to %0d", meas_cycles[s], meas_epoch[s], FILTER_CYCLE_LIMIT));
      if (meas_busy_seen[s]) begin
        check(window_ns >= meas_busy_min[s] - 200.0 && window_ns <= meas_busy_max[s] + 200.0,
              $sformatf("FILT_CYCLES %0d (%.0f ns) outside the busy window seen in STATUS (%.0f to %.0f ns)",
                        meas_cycles[s], window_ns, meas_busy_min[s], meas_busy_max[s]));
      end
    end
  endtask

  // Print the window of steady tracking for the power figures: the epochs whose records every
  // lane had used in their own cycle, where the cycle of the epoch before, which runs inside the
  // epoch, used every lane as well. Its ends are the ticks as epoch_irq rises.
  task automatic report_track_window(input logic [31:0] lanes);
    int first;
    int last;
    first = -1;
    last = -1;
    for (int s = 1; s < meas_count; s++) begin
      if ((meas_skip[s] & lanes) == 32'd0 && (meas_skip[s - 1] & lanes) == 32'd0 && meas_epoch[s] == meas_epoch[s - 1] + 1) begin
        if (first < 0) first = meas_epoch[s];
        last = meas_epoch[s];
      end else if (first >= 0) begin
        break;
      end
    end
    if (first < 0) begin
      fail("no epoch in which every lane was used by two filter cycles in a row");
      return;
    end
    if (!tick_time.exists(first) || !tick_time.exists(last + 1)) begin
      fail($sformatf("epoch_irq was not seen at the ticks that open epochs %0d and %0d", first, last + 1));
      return;
    end
    $display("TRACK every lane used in the cycles of epochs %0d to %0d, ticks at %.1f and %.1f ns", first - 1, last,
             tick_time[first], tick_time[last + 1]);
    $display("FIGURE track_start_ns %0d", longint'(tick_time[first]));
    $display("FIGURE track_end_ns %0d", longint'(tick_time[last + 1]));
  endtask
