// Runs

  real    truth_velocity [3] = '{2.0, -1.0, 1.0};
  real    truth_drift = 8.0;
  real    truth_range_rate [MAX_LANES];
  logic [31:0] truth_carr_word [MAX_LANES];
  logic [31:0] truth_code_word [MAX_LANES];

  // Line-of-sight vectors, slots and satellite range rates of the constellation
  real los_table [12][3] = '{
    '{ 0.60,  0.48,  0.64}, '{-0.36,  0.80,  0.48}, '{ 0.00, -0.60,  0.80}, '{ 0.80,  0.00,  0.60},
    '{-0.48, -0.64,  0.60}, '{ 0.64, -0.48,  0.60}, '{-0.80,  0.36,  0.48}, '{ 0.28,  0.96,  0.00},
    '{ 0.48,  0.36,  0.80}, '{-0.60,  0.00,  0.80}, '{ 0.00,  0.80,  0.60}, '{ 0.96, -0.28,  0.00}};
  int  slot_table [12] = '{-7, -4, -1, 2, 5, 6, -6, -3, 0, 3, 4, 1};
  real range_rate_table [12] = '{-512.0, 233.0, 604.0, -87.0, 391.0, -655.0,
                                 148.0, -301.0, 455.0, -12.0, 560.0, -430.0};

  task automatic power_up_and_mark();
    power_up();
    epoch_aligned = 1'b0;
  endtask

  // Fill the lane tables and place the satellites of the truth
  task automatic setup_constellation(input int lanes, input real amplitude, input longint start_guess,
                                     input bit with_signals);
    real projection;
    real offset;
    for (int n = 0; n < MAX_LANES; n++) sat_on[n] = 1'b0;
    for (int n = 0; n < lanes; n++) begin
      lane_slot[n] = slot_table[n];
      lane_band[n] = (n % 2 == 1);
      for (int k = 0; k < 3; k++) lane_los[n][k] = los_table[n][k];
      lane_range_rate[n] = range_rate_table[n];
      projection = 0.0;
      for (int k = 0; k < 3; k++) projection += lane_los[n][k] * truth_velocity[k];
      truth_range_rate[n] = lane_range_rate[n] - projection + truth_drift;
      truth_carr_word[n] = 32'(longint'(carrier_word_real(lane_band[n], lane_slot[n], truth_range_rate[n])));
      truth_code_word[n] = 32'(longint'(code_word_real(truth_range_rate[n])));
      if (!lane_player) begin
        lane_host_code[n] = 32'(longint'(code_word_real(lane_range_rate[n])));
        lane_host_carr[n] = 32'(longint'(carrier_word_real(lane_band[n], lane_slot[n], lane_range_rate[n])));
        seq0_code[n] = lane_host_code[n];
        seq0_carr[n] = lane_host_carr[n];
      end
      offset = (real'($urandom_range(0, 300)) - 150.0) / 1000.0;
      if (with_signals) begin
        set_satellite(n, int'(lane_band[n]), lane_slot[n], amplitude, truth_range_rate[n], -offset, start_guess);
      end
    end
  endtask

  // Take the lane count from the design: the first filter cycle after reset, run with every
  // lane disabled, skips exactly the lanes that exist
  task automatic discover_lanes();
    logic [31:0] skip;
    logic [31:0] published;
    int count;
    int reads;
    reads = 0;
    do begin
      spi_read(REG_MEAS_PUB, published);
      reads++;
    end while (!published[1] && reads < 200);
    check(published[1] && published[31:16] == 16'd0,
          $sformatf("MEAS_PUB %h after the first filter cycle, expected epoch 0 published", published));
    wait_status(ST_BUSY, 1'b0, 4, "end of the first filter cycle");
    spi_read(REG_LANE_SKIP, skip);
    count = 0;
    while (count < MAX_LANES && skip[count]) count++;
    check(skip == 32'((1 << count) - 1) && count >= 8 && count <= 12,
          $sformatf("LANE_SKIP %h after a cycle with every lane disabled is not 8 to 12 lanes from lane 0", skip));
    n_lanes = count;
    $display("LANES %0d lanes found through LANE_SKIP", n_lanes);
  endtask

  // Power up, load the filter, and take the lane count from the cycle at the end of epoch 0.
  // The lane records are written while that cycle runs, since it reads none of a disabled lane.
  task automatic bring_up();
    power_up_and_mark();
    load_filter_words();
    spi_write(REG_CTRL, CTRL_IRQ_EN | CTRL_FILT_RUN);
    load_lane_records(0, 8);
    discover_lanes();
    spi_write(REG_CTRL, CTRL_IRQ_EN);
    load_lane_records(8, n_lanes);
    spi_write(WIN_FILT + 10'd255, 32'd1);
  endtask

  // Rates that a lane ran on, by rate sequence number
  real         model_dc [MAX_EPOCHS][MAX_LANES];
  real         model_df [MAX_EPOCHS][MAX_LANES];
  logic [31:0] seq0_code [MAX_LANES];
  logic [31:0] seq0_carr [MAX_LANES];

  function automatic bit rates_of(input int lane, input int sequence_number, output logic [31:0] code,
                                  output logic [31:0] carrier);
    if (sequence_number == 0) begin
      code = seq0_code[lane];
      carrier = seq0_carr[lane];
      return 1'b1;
    end
    if (!seq_known[lane][sequence_number] && lane_player) begin
      code = player_code[lane];
      carrier = player_carr[lane];
      return 1'b1;
    end
    code = seq_code[lane][sequence_number];
    carrier = seq_carr[lane][sequence_number];
    return seq_known[lane][sequence_number];
  endfunction

  // Find the sample at which lanes enabled together started, from one lane's first observed dump
  task automatic find_start(input int lane, input longint enable_sample, input int slot, output longint start);
    find_start_in(lane, enable_sample, 48, slot, 1'b1, start);
  endtask

  // Place epoch 0 of the model, once after each chip reset
  task automatic align_epochs(input longint zero);
    if (epoch_aligned) begin
      check(zero == m_epoch_zero, $sformatf("a record gives epoch 0 at sample %0d, the model has it at %0d", zero, m_epoch_zero));
      return;
    end
    m_epoch_zero = zero;
    epoch_aligned = 1'b1;
    $display("MODEL epoch 0 starts at sample %0d, %0d after the reset release", m_epoch_zero, m_epoch_zero - reset_release_sample);
    check(m_epoch_zero - reset_release_sample >= 0 && m_epoch_zero - reset_release_sample <= 6,
          "epoch timer start not within a few sample clocks of the reset release");
  endtask

  // Run a lane from a start to the record that a tag names
  task automatic model_first_record(input int lane, input longint start, input bit enable_start,
                                    input logic [31:0] code, input logic [31:0] carrier, input logic [31:0] tag);
    bit found;
    model_reset(lane, start, lane_band[lane], enable_start, seq0_code[lane], seq0_carr[lane]);
    for (int d = 0; d < 8; d++) begin
      model_run_to_epoch(lane, code, carrier, start + 300000, found);
      if (!found || model_epoch_of(m_dump_sample[lane]) >= int'(tag[31:16])) break;
    end
  endtask

  // Search the sample at which a lane started, enabled there or leaving a reset enabled
  int start_slot;

  task automatic find_start_in(input int lane, input longint enable_sample, input int window, input int slot,
                               input bit enable_start, output longint start);
    logic [31:0] code;
    logic [31:0] carrier;
    logic [31:0] tag;
    logic [31:0] power;
    int match_count;
    longint zero_before;
    longint zero;
    longint start_zero;
    start = -1;
    match_count = 0;

    // Take the first record of the lane that the filter used at or after the epoch of the start
    start_slot = slot;
    while (start_slot < meas_count &&
           (meas_lane[start_slot][lane][7][31:16] != 16'(meas_epoch[start_slot]) ||
            meas_epoch[start_slot] < model_epoch_of(enable_sample))) start_slot++;
    if (start_slot >= meas_count) begin
      fail($sformatf("lane %0d has no record in the cycles collected after sample %0d", lane, enable_sample));
      return;
    end
    tag = meas_lane[start_slot][lane][7];
    power = meas_lane[start_slot][lane][2];
    if (!rates_of(lane, int'(tag[7:0]), code, carrier)) begin
      fail($sformatf("first dump of lane %0d ran on unknown rate sequence %0d", lane, tag[7:0]));
      return;
    end

    // Run each candidate again on the epoch alignment that its record's sample in epoch gives,
    // because the bench raises rst_n at any point of the sample period and knows the epoch
    // timer's start only to a sample
    zero_before = m_epoch_zero;
    for (longint candidate = enable_sample; candidate < enable_sample + window; candidate++) begin
      m_epoch_zero = zero_before;
      for (int pass = 0; pass < 2; pass++) begin
        model_first_record(lane, candidate, enable_start, code, carrier, tag);
        zero = m_dump_sample[lane] - longint'(meas_lane[start_slot][lane][3][15:0]) - longint'(tag[31:16]) * SAMPLES_PER_EPOCH;
        if (zero == m_epoch_zero) break;
        m_epoch_zero = zero;
      end
      if (zero == m_epoch_zero && model_power(m_dump[lane][2], m_dump[lane][3]) == power && m_count[lane] == tag[15:8] &&
          m_dump_phase[lane] == meas_lane[start_slot][lane][4]) begin
        if (match_count == 0) begin
          start = candidate;
          start_zero = zero;
        end
        match_count++;
      end
    end

    // Leave the model at the matching start's record, on its alignment
    m_epoch_zero = zero_before;
    if (start >= 0) begin
      align_epochs(start_zero);
      model_first_record(lane, start, enable_start, code, carrier, tag);
    end
    $display("MODEL lane %0d start sample %0d (%0d candidates match, enable written at %0d, first record of epoch %0d, tag %h)",
             lane, start, match_count, enable_sample, meas_epoch[start_slot], tag);
    if (match_count == 0) fail($sformatf("no lane start matches the first dump of lane %0d", lane));
  endtask

  // Check every observed dump of a lane against the model, with rates taken from the tags
  task automatic check_lane(input int lane, input longint start, input bit enable_start, input int first_slot,
                            input int last_slot, input bit allow_missing, output int checked);
    logic [31:0] tag;
    logic [31:0] next_tag;
    logic [31:0] code;
    logic [31:0] carrier;
    logic [31:0] next_code;
    logic [31:0] next_carr;
    logic [31:0] power;
    int epoch;
    longint previous_i;
    longint previous_q;
    int previous_count;
    bit previous_valid;
    longint p_early;
    longint p_late;
    longint cross_value;
    longint dot_value;
    bit found;
    checked = 0;
    previous_valid = 1'b0;
    model_reset(lane, start, lane_band[lane], enable_start, seq0_code[lane], seq0_carr[lane]);
    for (int s = first_slot; s <= last_slot; s++) begin
      tag = meas_lane[s][lane][7];
      if (int'(tag[31:16]) != meas_epoch[s]) begin
        if (allow_missing) continue;
        fail($sformatf("lane %0d has no dump of epoch %0d (tag %h)", lane, meas_epoch[s], tag));
        return;
      end
      if (!rates_of(lane, int'(tag[7:0]), code, carrier)) begin
        fail($sformatf("lane %0d dump of epoch %0d ran on unknown rate sequence %0d", lane, meas_epoch[s], tag[7:0]));
        return;
      end
      next_tag = (s < last_slot) ? meas_lane[s + 1][lane][7] : tag;
      if (!rates_of(lane, int'(next_tag[7:0]), next_code, next_carr)) begin
        next_code = code;
        next_carr = carrier;
      end

      // Run the model to the last dump of this epoch
      epoch = -1;
      for (int d = 0; d < 40 && epoch < int'(tag[31:16]); d++) begin
        model_run_to_epoch(lane, code, carrier, m_position[lane] + 80000, found);
        if (!found) break;
        epoch = model_epoch_of(m_dump_sample[lane]);
        if (epoch == int'(tag[31:16]) && m_count[lane] != tag[15:8]) epoch = -1;
      end
      if (epoch != int'(tag[31:16])) begin
        fail($sformatf("lane %0d: model dump in epoch %0d, chip tag epoch %0d", lane, epoch, tag[31:16]));
        return;
      end
      m_code_rate[lane] = clamp_code(next_code);
      m_carr_rate[lane] = next_carr;
      for (int k = 0; k < 6; k++) record_iq[s][lane][k] = m_dump[lane][k];
      record_known[s][lane] = 1'b1;

      // Integer-exact tag, prompt power, sample in epoch and code phase
      power = model_power(m_dump[lane][2], m_dump[lane][3]);
      if (!epoch_aligned) begin
        align_epochs(m_dump_sample[lane] - longint'(meas_lane[s][lane][3][15:0]) - longint'(tag[31:16]) * SAMPLES_PER_EPOCH);
      end
      check(tag[15:8] == m_count[lane],
            $sformatf("lane %0d epoch %0d: code-epoch count %0d, model %0d", lane, epoch, tag[15:8], m_count[lane]));
      check(meas_lane[s][lane][2] == power,
            $sformatf("lane %0d epoch %0d: prompt power %h, model %h (IP %0d QP %0d)", lane, epoch,
                      meas_lane[s][lane][2], power, m_dump[lane][2], m_dump[lane][3]));
      check(meas_lane[s][lane][3] == {m_dump_band[lane], 1'b1, 14'd0, 16'(model_sample_in_epoch(m_dump_sample[lane]))},
            $sformatf("lane %0d epoch %0d: dump word 7 %h, model band %0d sample %0d", lane, epoch,
                      meas_lane[s][lane][3], m_dump_band[lane], model_sample_in_epoch(m_dump_sample[lane])));
      check(meas_lane[s][lane][4] == m_dump_phase[lane],
            $sformatf("lane %0d epoch %0d: code phase %h, model %h", lane, epoch, meas_lane[s][lane][4],
                      m_dump_phase[lane]));

      // Discriminators as the filter forms them, for the residual checks
      p_early = fp32_int_value(model_power(m_dump[lane][0], m_dump[lane][1]));
      p_late = fp32_int_value(model_power(m_dump[lane][4], m_dump[lane][5]));
      model_dc[s][lane] = (p_early + p_late == 0) ? 0.0 :
                          real'(fp32_int_value(fp32_from_int(p_early - p_late))) /
                          real'(fp32_int_value(fp32_from_int(p_early + p_late)));
      model_df[s][lane] = 0.0;
      if (previous_valid && ((previous_count + 1) % 256) == int'(tag[15:8]) && power != 32'd0) begin
        cross_value = fp32_int_value(fp32_from_int(previous_i * m_dump[lane][3])) - previous_q * m_dump[lane][2];
        dot_value = fp32_int_value(fp32_from_int(previous_i * m_dump[lane][2])) + previous_q * m_dump[lane][3];
        model_df[s][lane] = real'(fp32_int_value(fp32_from_int(cross_value)));
        if (model_df[s][lane] < 0.0) model_df[s][lane] = -model_df[s][lane];
        if ((cross_value < 0) != (fp32_int_value(fp32_from_int(dot_value)) < 0)) model_df[s][lane] = -model_df[s][lane];
        model_df[s][lane] = model_df[s][lane] / real'(fp32_int_value(power));
      end
      previous_i = m_dump[lane][2];
      previous_q = m_dump[lane][3];
      previous_count = int'(tag[15:8]);
      previous_valid = 1'b1;

      checked++;
    end
  endtask

  function automatic real carrier_error_hz(input int lane, input logic [31:0] word);
    return real'(signed'(word - truth_carr_word[lane])) / TWO_POW_32 * SAMPLE_RATE;
  endfunction

  // Sustained tracking of every lane with the filter running every epoch
  task automatic run_workload();
    longint enable_sample;
    longint start;
    int worst;
    int checked;
    int total_checked;
    real first_error_sum;
    real last_error_sum;
    real error_now;
    int pps_epoch_target;
    logic [31:0] status;
    watchdog_ns = 8.0e6;
    default_filter();
    setup_constellation(MAX_LANES, 0.12, 0, 1'b0);

    // Filter memories, lane count, bands and starting rates
    bring_up();
    spi_write(REG_LANE_BAND, 32'h0000_0AAA);
    for (int n = 0; n < n_lanes; n++) host_rates(n, lane_host_code[n], lane_host_carr[n]);

    // Enable every lane in mid-epoch, with the signals placed on the expected start
    wait_sample(next_tick(sample_index) - 20000);
    setup_constellation(n_lanes, 0.12, sample_index + frame_samples() + 3, 1'b1);
    spi_write(REG_LANE_EN, 32'((1 << n_lanes) - 1));
    enable_sample = edge64_sample;
    spi_write(REG_CTRL, CTRL_IRQ_EN | CTRL_FILT_RUN | CTRL_PPS_EN);
    $display("WORKLOAD lanes enabled at sample %0d, filter running", enable_sample);

    // Collect every filter cycle: the first initializes the filter, the second finds records
    // that ran on the host's rates, and the later ones update
    for (int c = 0; c < 4; c++) begin
      if (c == 3) start_state_after_cycle = 1'b1;
      collect_cycle(n_lanes, c == 3);
      for (int n = 0; n < n_lanes; n++)
        $display("WORKLOAD   lane %0d rc %.2f rf %.3f carrier %.1f Hz from the truth", n, fp32_to_real(meas_lane[c][n][0]),
                 fp32_to_real(meas_lane[c][n][1]), carrier_error_hz(n, meas_lane[c][n][6]));
      $display("WORKLOAD cycle %0d epoch %0d applied %h", c, meas_epoch[c], meas_applied[c]);

      // Place the PPS three epochs on, and read the rate entries that the last cycle's records ran on
      if (c == 0) begin
        pps_epoch_target = (meas_epoch[c] + 3) % 1000;
        write_filt(202, 32'(pps_epoch_target));
      end
      if (c == 2) read_rate_entries(meas_seq[1]);
    end

    // Cycle counts against the limit and the busy window
    check_cycle_counts(1, worst);
    $display("FIGURE filter_cycles %0d", worst);

    // Every lane tracks and each dump matches the model
    find_start(0, enable_sample, 1, start);
    total_checked = 0;
    if (start >= 0) begin
      for (int n = 0; n < n_lanes; n++) begin
        check_lane(n, start, 1'b1, 1, meas_count - 1, 1'b0, checked);
        total_checked += checked;
      end
    end
    $display("WORKLOAD %0d dumps matched the model", total_checked);
    check_filter(0, 32'((1 << n_lanes) - 1), checked);
    check_residuals(meas_count - 1);
    for (int s = 2; s < meas_count; s++) begin
      check((meas_skip[s] & 32'((1 << n_lanes) - 1)) == 32'd0, $sformatf("lanes skipped in epoch %0d: %h", meas_epoch[s], meas_skip[s]));
    end
    report_track_window(32'((1 << n_lanes) - 1));

    // Carrier rates move toward the truth of the synthetic signal
    first_error_sum = 0.0;
    last_error_sum = 0.0;
    for (int n = 0; n < n_lanes; n++) begin
      error_now = carrier_error_hz(n, meas_lane[0][n][6]);
      first_error_sum += error_now < 0.0 ? -error_now : error_now;
      error_now = carrier_error_hz(n, meas_lane[meas_count - 1][n][6]);
      last_error_sum += error_now < 0.0 ? -error_now : error_now;
      $display("WORKLOAD lane %0d carrier error %.1f Hz first, %.1f Hz last", n,
               carrier_error_hz(n, meas_lane[0][n][6]), error_now);
    end
    check(last_error_sum < 0.5 * first_error_sum,
          $sformatf("carrier rates did not move toward the truth: mean error %.1f Hz first, %.1f Hz last",
                    first_error_sum / n_lanes, last_error_sum / n_lanes));

    // PPS at the epoch and sample that the filter constants ask for
    check(pps_rise_sample >= 0, "no PPS pulse in the run");
    if (pps_rise_sample >= 0) begin
      check(model_epoch_of(pps_rise_sample) == pps_epoch_target,
            $sformatf("PPS rose in epoch %0d, expected %0d", model_epoch_of(pps_rise_sample), pps_epoch_target));
      check(((pps_rise_sample - irq_rise_sample) % SAMPLES_PER_EPOCH + SAMPLES_PER_EPOCH) % SAMPLES_PER_EPOCH
            == longint'(filter_pps_base),
            $sformatf("PPS rose %0d samples after the epoch start, expected %0d",
                      ((pps_rise_sample - irq_rise_sample) % SAMPLES_PER_EPOCH), int'(filter_pps_base)));
      check(pps_width_last == 3500, $sformatf("PPS pulse %0d samples wide, expected 3500", pps_width_last));
    end

    // Every half ready of the workload started a cycle
    spi_read(REG_STATUS, status);
    check(!status[ST_HALF_DROPPED], $sformatf("STATUS %h after the workload: a half ready was dropped", status));
  endtask

  // Registers, memory windows and frames of every length
  task automatic run_spi();
    logic [63:0] rx;
    logic [31:0] meas_before;
    logic [9:0]  address;
    logic [9:0]  probe [6] = '{10'h000, 10'h001, 10'h07F, 10'h080, 10'h0FE, 10'h0FF};
    watchdog_ns = 8.0e6;

    // Read in the first SCLK cycle after the chip reset ends
    sample_cycles(4);
    rst_n = 1'b0;
    sample_cycles(3);
    #(RST_N_MIN_NS);
    rst_n = 1'b1;
    expect_read(REG_ID, CHIP_ID, "first frame after the chip reset");

    // Reset values
    expect_read(REG_CTRL, 32'd0, "CTRL reset value");
    expect_read(REG_STATUS, 32'd0, "STATUS reset value");
    expect_read(REG_LANE_EN, 32'd0, "LANE_EN reset value");
    expect_read(REG_LANE_BAND, 32'd0, "LANE_BAND reset value");
    expect_read(REG_MEAS_PUB, 32'd0, "MEAS_PUB reset value");
    expect_read(REG_FILT_CYCLES, 32'd0, "FILT_CYCLES reset value");
    expect_read(REG_LANE_SKIP, 32'd0, "LANE_SKIP reset value");
    expect_read(REG_MBIST, 32'd0, "MBIST reset value");
    expect_read(REG_HOST_CODE_RATE, 32'd0, "HOST_CODE_RATE reset value");
    expect_read(REG_HOST_CARR_RATE, 32'd0, "HOST_CARR_RATE reset value");
    expect_read(REG_HOST_RATE_GO, 32'd0, "HOST_RATE_GO reads 0");
    check(mbist_done === 1'b0 && mbist_fail === 1'b0, "BIST outputs not low after reset");
    check(epoch_irq === 1'b0 && pps === 1'b0, "epoch_irq or pps high with their enables clear");

    // Read and write fields
    spi_write(REG_CTRL, CTRL_PPS_EN | CTRL_IRQ_EN | 32'hFFFF_FF00);
    expect_read(REG_CTRL, CTRL_PPS_EN | CTRL_IRQ_EN, "CTRL fields");
    spi_write(REG_LANE_EN, 32'hFFFF_FFFF);
    expect_read(REG_LANE_EN, 32'h0000_0FFF, "LANE_EN field width");
    spi_write(REG_LANE_EN, 32'd0);
    spi_write(REG_LANE_BAND, 32'hA5A5_A5A5);
    expect_read(REG_LANE_BAND, 32'h0000_05A5, "LANE_BAND field width");
    spi_write(REG_HOST_CODE_RATE, 32'hDEAD_BEEF);
    spi_write(REG_HOST_CARR_RATE, 32'h0F1E_2D3C);
    expect_read(REG_HOST_CODE_RATE, 32'hDEAD_BEEF, "HOST_CODE_RATE");
    expect_read(REG_HOST_CARR_RATE, 32'h0F1E_2D3C, "HOST_CARR_RATE");

    // Read-only and unused addresses
    spi_write(REG_ID, 32'd0);
    spi_write(REG_FILT_CYCLES, 32'hFFFF_FFFF);
    spi_write(REG_MBIST, 32'hFFFF_FFFF);
    expect_read(REG_ID, CHIP_ID, "ID after a write");
    expect_read(REG_FILT_CYCLES, 32'd0, "FILT_CYCLES after a write");
    expect_read(REG_MBIST, 32'd0, "MBIST after a write");
    foreach (probe[i]) begin
      if (probe[i] > 10'h012 || (probe[i] > 10'h008 && probe[i] < 10'h010)) begin
        spi_write(probe[i], 32'h5555_AAAA);
        expect_read(probe[i], 32'd0, "unused register address");
      end
    end

    // Memory windows, measurements read only
    foreach (probe[i]) begin
      spi_write(WIN_CHAN + probe[i], {16'hC4A0, 6'd0, probe[i]});
      spi_write(WIN_FILT + probe[i], {16'hF117, 6'd0, probe[i]} ^ 32'hFFFF_0000);
    end
    foreach (probe[i]) begin
      expect_read(WIN_CHAN + probe[i], {16'hC4A0, 6'd0, probe[i]}, "u_mem_chan word");
      expect_read(WIN_FILT + probe[i], {16'hF117, 6'd0, probe[i]} ^ 32'hFFFF_0000, "u_mem_filt word");
    end
    spi_read(WIN_MEAS + 10'd5, meas_before);
    spi_write(WIN_MEAS + 10'd5, ~meas_before);
    expect_read(WIN_MEAS + 10'd5, meas_before, "u_mem_meas word after a host write");

    // Reserved header bits make no access and read 0
    spi_frame({1'b1, 5'b00100, REG_HOST_CODE_RATE, 16'h0000, 32'h1111_2222}, 64, rx);
    expect_read(REG_HOST_CODE_RATE, 32'hDEAD_BEEF, "write with a reserved bit set");
    spi_frame({1'b0, 5'b00001, REG_ID, 16'h0000, 32'h0}, 64, rx);
    check(rx == 64'd0, $sformatf("read with a reserved bit set returned %h", rx));

    // Writes cut short at every length make no access
    for (int length = 0; length < 64; length++) begin
      address = length[0] ? REG_HOST_CARR_RATE : REG_HOST_CODE_RATE;
      spi_frame({1'b1, 5'd0, address, 16'h0000, 32'hC0DE_0000 | 32'(length)}, length, rx);
      if (length % 8 == 7) begin
        expect_read(REG_ID, CHIP_ID, $sformatf("read after a write cut at %0d edges", length));
      end
    end
    expect_read(REG_HOST_CODE_RATE, 32'hDEAD_BEEF, "HOST_CODE_RATE after cut writes");
    expect_read(REG_HOST_CARR_RATE, 32'h0F1E_2D3C, "HOST_CARR_RATE after cut writes");

    // Reads cut short return nothing stale to the next frame
    foreach (probe[i]) begin
      spi_frame({1'b0, 5'd0, REG_HOST_CODE_RATE, 16'h0000, 32'h0}, 8 + 11 * i, rx);
      expect_read(REG_HOST_CARR_RATE, 32'h0F1E_2D3C, $sformatf("read after a read cut at %0d edges", 8 + 11 * i));
    end

    // A frame longer than 64 edges makes the access of its first 64 bits once
    spi_frame({1'b1, 5'd0, REG_HOST_CODE_RATE, 16'h0000, 32'h600D_F00D}, 80, rx);
    expect_read(REG_HOST_CODE_RATE, 32'h600D_F00D, "write frame of 80 edges");
    spi_frame({1'b0, 5'd0, REG_HOST_CARR_RATE, 16'h0000, 32'h0}, 72, rx);
    check(rx[31:0] == 32'h0F1E_2D3C, $sformatf("read frame of 72 edges returned %h", rx[31:0]));

    // Back-to-back frames at the minimum chip-select high time
    spi_gap_ns = CS_HIGH_MIN_NS;
    for (int i = 0; i < 12; i++) begin
      spi_write(WIN_CHAN + 10'(200 + i), 32'hB0B0_0000 + 32'(i));
      expect_read(WIN_CHAN + 10'(200 + i), 32'hB0B0_0000 + 32'(i), "frame after the minimum chip-select gap");
    end

    // First frames after each host reset ends
    spi_write(REG_CTRL, CTRL_LANE_RST);
    spi_write(REG_CTRL, 32'd0);
    expect_read(REG_ID, CHIP_ID, "frame right after the lane reset bit is cleared");
    wait_status(ST_LANE_RST, 1'b0, 20, "lane reset release");
    expect_read(REG_HOST_CODE_RATE, 32'h600D_F00D, "first frame after the lane reset ends");
    spi_write(REG_CTRL, CTRL_FILT_RST);
    spi_write(REG_CTRL, 32'd0);
    expect_read(REG_ID, CHIP_ID, "frame right after the filter reset bit is cleared");
    wait_status(ST_FILT_RST, 1'b0, 20, "filter reset release");
    expect_read(WIN_CHAN + 10'd211, 32'hB0B0_000B, "first memory read after the filter reset ends");
    spi_gap_ns = 150.0;
  endtask

  // Memory BIST with the lanes running
  bit bist_watch = 1'b0;
  always @(posedge clk_core) begin
    if (bist_watch && mbist_fail !== 1'b0) fail("mbist_fail rose on good macros");
  end

  task automatic bist_once(input string what);
    logic [31:0] data;
    int waited;
    #(real'($urandom_range(0, 997)) * 0.113);
    mbist_en = 1'b1;
    core_cycles(40);
    check(mbist_done === 1'b0, $sformatf("%s: mbist_done not cleared at the start of the run", what));
    read_status(data);
    check(data[ST_FILT_RST] == 1'b1 && data[3] == 1'b0,
          $sformatf("%s: STATUS %h during the run, expected filter reset active and done clear", what, data));
    spi_read(WIN_CHAN + 10'd3, data);
    check(data == 32'd0, $sformatf("%s: memory window read %h during the run, expected 0", what, data));
    waited = 0;
    while (mbist_done !== 1'b1 && waited < 20000) begin
      @(posedge clk_core);
      waited++;
    end
    $display("BIST %s: mbist_done after about %0d core cycles", what, waited + 40 + 1800);
    check(mbist_done === 1'b1, $sformatf("%s: mbist_done did not rise within 20,000 core cycles", what));
    expect_read(REG_MBIST, 32'h0000_0100, $sformatf("%s: MBIST register", what));
    read_status(data);
    check(data[4:3] == 2'b01, $sformatf("%s: STATUS BIST bits %b", what, data[4:3]));
    mbist_en = 1'b0;
    core_cycles(20);
    check(mbist_done === 1'b1 && mbist_fail === 1'b0, $sformatf("%s: result not held after mbist_en fell", what));
    expect_read(REG_MBIST, 32'h0000_0100, $sformatf("%s: MBIST register after mbist_en fell", what));
  endtask

  task automatic run_bist();
    watchdog_ns = 4.0e6;
    power_up_and_mark();
    bist_watch = 1'b1;
    spi_write(REG_CTRL, CTRL_IRQ_EN);
    setup_constellation(n_lanes, 0.12, sample_index + 1000, 1'b1);
    for (int n = 0; n < n_lanes; n++) host_rates(n, lane_host_code[n], lane_host_carr[n]);
    spi_write(REG_LANE_EN, 32'((1 << n_lanes) - 1));
    sample_cycles(200 + $urandom_range(0, 500));
    bist_once("first run");
    bist_once("second run");

    // Functional use after the runs
    wait_status(ST_FILT_RST, 1'b0, 10, "filter reset after BIST");
    spi_write(WIN_CHAN + 10'd17, 32'h1234_5678);
    expect_read(WIN_CHAN + 10'd17, 32'h1234_5678, "memory window after BIST");
    expect_read(REG_LANE_EN, 32'((1 << n_lanes) - 1), "LANE_EN after BIST");

    // The chip reset clears the result
    bist_watch = 1'b0;
    chip_reset(RST_N_MIN_NS);
    core_cycles(4);
    check(mbist_done === 1'b0 && mbist_fail === 1'b0, "BIST outputs not cleared by the chip reset");
    expect_read(REG_MBIST, 32'd0, "MBIST register after the chip reset");
  endtask
