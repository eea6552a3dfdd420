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
    logic [31:0] word;
    realtime last_idle;
    realtime first_busy;
    realtime last_busy;
    realtime first_idle;
    bit idle_seen;
    bit busy_seen;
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

    // Read the publication, then the published half, then the publication again
    spi_read(REG_FILT_CYCLES, meas_cycles[slot]);
    spi_read(REG_LANE_SKIP, meas_skip[slot]);
    spi_read(REG_MEAS_PUB, published);
    if (!published[1]) fail("MEAS_PUB not valid after a filter cycle");
    half_base = published[0] ? 128 : 0;
    meas_epoch[slot] = int'(published[31:16]);
    meas_half[slot] = int'(published[0]);
    check(status[31:16] == published[31:16],
          $sformatf("STATUS epoch %0d differs from MEAS_PUB epoch %0d", status[31:16], published[31:16]));
    spi_read(WIN_FILT + 10'd208, word);
    meas_seq[slot] = int'(word);
    spi_read(WIN_MEAS + 10'(half_base), word);
    check(word == 32'(meas_epoch[slot]),
          $sformatf("measurement epoch word %0d differs from MEAS_PUB epoch %0d", word, meas_epoch[slot]));
    spi_read(WIN_MEAS + 10'(half_base + 1), meas_applied[slot]);
    for (int n = 0; n < lanes_to_read; n++) begin
      for (int k = 0; k < 8; k++) spi_read(WIN_MEAS + 10'(half_base + 32 + 8 * n + k), meas_lane[slot][n][k]);
      if (meas_seq[slot] >= 0 && meas_seq[slot] < 256) begin
        seq_code[n][meas_seq[slot]] = meas_lane[slot][n][5];
        seq_carr[n][meas_seq[slot]] = meas_lane[slot][n][6];
        seq_known[n][meas_seq[slot]] = 1'b1;
      end
    end
    meas_state_read[slot] = read_state;
    if (read_state) begin
      for (int i = 0; i < 22; i++) spi_read(WIN_MEAS + 10'(half_base + 2 + i), meas_state[slot][i]);
    end
    spi_read(REG_MEAS_PUB, again);
    check(again == published, $sformatf("MEAS_PUB changed while its half was read: %h then %h", published, again));
    meas_count++;
    $display("CYCLE %0d epoch %0d half %0d seq %0d cycles %0d skip %h", slot, meas_epoch[slot], meas_half[slot],
             meas_seq[slot], meas_cycles[slot], meas_skip[slot]);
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
