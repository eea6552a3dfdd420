// Correlator model and FP32 helpers

  localparam int MAX_LANES = 12;

  // FP32 helpers
  function automatic logic [31:0] fp32_from_real(input real value);
    logic [63:0] bits;
    logic        sign;
    int          exponent;
    logic [23:0] mantissa;
    logic        guard;
    logic        sticky;
    bits = $realtobits(value);
    sign = bits[63];
    if (bits[62:52] == 11'd0) return {sign, 31'd0};
    exponent = int'(bits[62:52]) - 1023 + 127;
    mantissa = {1'b1, bits[51:29]};
    guard = bits[28];
    sticky = |bits[27:0];
    if (guard && (sticky || mantissa[0])) begin
      mantissa = mantissa + 24'd1;
      if (mantissa == 24'd0) begin
        mantissa = 24'h800000;
        exponent++;
      end
    end
    if (exponent >= 255) return {sign, 8'hFF, 23'd0};
    if (exponent <= 0) return {sign, 31'd0};
    return {sign, 8'(exponent), mantissa[22:0]};
  endfunction

  function automatic real fp32_to_real(input logic [31:0] value);
    logic [63:0] bits;
    if (value[30:23] == 8'd0) return 0.0;
    if (value[30:23] == 8'hFF) return value[31] ? -1.0e300 : 1.0e300;
    bits = {value[31], 11'(int'(value[30:23]) - 127 + 1023), value[22:0], 29'd0};
    return $bitstoreal(bits);
  endfunction

  // Round an integer to FP32, nearest even
  function automatic logic [31:0] fp32_from_int(input longint value);
    logic             sign;
    longint unsigned  magnitude;
    longint unsigned  keep;
    longint unsigned  rest;
    longint unsigned  half;
    int               top;
    int               shift;
    if (value == 0) return 32'd0;
    sign = (value < 0);
    magnitude = sign ? longint'(-value) : longint'(value);
    top = 63;
    while (magnitude[top] == 1'b0) top--;
    if (top <= 23) begin
      keep = magnitude << (23 - top);
    end else begin
      shift = top - 23;
      keep = magnitude >> shift;
      rest = magnitude & ((longint'(1) << shift) - 1);
      half = longint'(1) << (shift - 1);
      if (rest > half || (rest == half && keep[0])) keep++;
      if (keep == (longint'(1) << 24)) begin
        keep = keep >> 1;
        top++;
      end
    end
    return {sign, 8'(127 + top), keep[22:0]};
  endfunction

  // Exact value of an integer-valued FP32 number
  function automatic longint fp32_int_value(input logic [31:0] value);
    longint magnitude;
    int exponent;
    if (value[30:23] == 8'd0) return 0;
    exponent = int'(value[30:23]) - 150;
    magnitude = longint'({1'b1, value[22:0]});
    if (exponent >= 0) magnitude = magnitude <<< exponent;
    else magnitude = magnitude >>> (-exponent);
    return value[31] ? -magnitude : magnitude;
  endfunction

  // Power as the filter forms it: fma(q, q, fma(i, i, +0))
  function automatic logic [31:0] model_power(input longint i_value, input longint q_value);
    logic [31:0] partial;
    partial = fp32_from_int(i_value * i_value);
    return fp32_from_int(q_value * q_value + fp32_int_value(partial));
  endfunction

  function automatic bit near(input real got, input real want, input real relative, input real absolute);
    real difference;
    real scale;
    difference = got - want;
    if (difference < 0.0) difference = -difference;
    scale = want < 0.0 ? -want : want;
    return difference <= absolute + relative * scale;
  endfunction

  // Lane model state
  logic [31:0] m_carr_phase [MAX_LANES];
  logic [31:0] m_code_phase [MAX_LANES];
  int          m_halfchip [MAX_LANES];
  bit          m_epoch_next [MAX_LANES];
  int          m_acc [MAX_LANES][6];
  logic [31:0] m_code_rate [MAX_LANES];
  logic [31:0] m_carr_rate [MAX_LANES];
  bit          m_band [MAX_LANES];
  bit          m_start [MAX_LANES];
  logic [31:0] m_start_code [MAX_LANES];
  logic [31:0] m_start_carr [MAX_LANES];
  bit          m_band_pending [MAX_LANES];
  bit          m_epoch_seen [MAX_LANES];
  bit          m_applied [MAX_LANES];
  logic [7:0]  m_count [MAX_LANES];
  longint      m_position [MAX_LANES];
  int          m_dump [MAX_LANES][6];
  longint      m_dump_sample [MAX_LANES];
  logic [31:0] m_dump_phase [MAX_LANES];
  bit          m_dump_band [MAX_LANES];

  // LANE_BAND write that a run makes to an enabled lane, replayed by the model at its delivery
  // sample. The delivery is known only to a few samples, so an apply near it is flagged.
  localparam int BAND_WRITE_WINDOW = 64;
  longint      m_band_write_sample [MAX_LANES] = '{default: -1};
  bit          m_band_write_value [MAX_LANES];
  bit          m_band_write_near [MAX_LANES];

  function automatic logic [31:0] clamp_code(input logic [31:0] rate);
    if (rate < CODE_RATE_MIN) return CODE_RATE_MIN;
    if (rate > CODE_RATE_MAX) return CODE_RATE_MAX;
    return rate;
  endfunction

  function automatic int wrap24(input int value);
    logic [23:0] low;
    low = value[23:0];
    return int'(signed'(low));
  endfunction

  // Band that a lane worked on when a lane reset began, where a run had a band change pending
  bit          m_kept_band [MAX_LANES];
  bit          m_kept_band_set [MAX_LANES] = '{default: 1'b0};

  // Clear a lane as the chip or lane reset does, to start at the given sample
  // with the given pending rates when it is enabled there. A lane enabled at the
  // start comes from the chip reset, which clears its active band. A lane that
  // leaves a lane reset enabled keeps the band it worked on, which is its LANE_BAND
  // bit unless a run set a kept band. The model starts at the release, so a tick
  // inside the reset applies nothing, and the first tick after it applies the band.
  function automatic void model_reset(input int lane, input longint start_sample, input bit band,
                                      input bit enable_start, input logic [31:0] start_code,
                                      input logic [31:0] start_carr);
    m_carr_phase[lane] = '0;
    m_code_phase[lane] = '0;
    m_halfchip[lane] = 0;
    m_epoch_next[lane] = 1'b0;
    for (int k = 0; k < 6; k++) m_acc[lane][k] = 0;
    m_code_rate[lane] = CODE_RATE_NOMINAL;
    m_carr_rate[lane] = '0;
    m_band[lane] = enable_start ? 1'b0 : (m_kept_band_set[lane] ? m_kept_band[lane] : band);
    m_band_pending[lane] = band;
    m_start[lane] = enable_start;
    m_start_code[lane] = start_code;
    m_start_carr[lane] = start_carr;
    m_epoch_seen[lane] = 1'b0;
    m_count[lane] = '0;
    m_position[lane] = start_sample;
  endfunction

  function automatic int sample_value(input logic [1:0] bits);
    case (bits)
      2'b00: return 1;
      2'b01: return 3;
      2'b10: return -1;
      default: return -3;
    endcase
  endfunction

  // Run a lane up to and including its next code epoch sample. The given rates
  // become active after that sample, or at a tick that finds no code epoch since
  // the previous one. Returns 0 when no code epoch comes before the limit.
  function automatic bit model_advance(input int lane, input logic [31:0] next_code,
                                    input logic [31:0] next_carr, input longint limit);
    logic [7:0] pins;
    int i_sample;
    int q_sample;
    int cosine;
    int sine;
    int mix_i;
    int mix_q;
    int early;
    int prompt;
    int late;
    int product [6];
    logic [32:0] code_sum;
    bit epoch_now;
    bit tick;
    bit apply;
    int cos_lut [8];
    int sin_lut [8];
    longint t;
    cos_lut = '{2, 1, -1, -2, -2, -1, 1, 2};
    sin_lut = '{1, 2, 2, 1, -1, -2, -2, -1};
    m_applied[lane] = 1'b0;
    while (m_position[lane] <= limit) begin
      t = m_position[lane];
      pins = stored_sample(t);
      if (m_band[lane]) begin
        i_sample = sample_value(pins[5:4]);
        q_sample = sample_value(pins[7:6]);
      end else begin
        i_sample = sample_value(pins[1:0]);
        q_sample = sample_value(pins[3:2]);
      end
      cosine = cos_lut[m_carr_phase[lane][31:29]];
      sine = sin_lut[m_carr_phase[lane][31:29]];
      mix_i = i_sample * cosine + q_sample * sine;
      mix_q = q_sample * cosine - i_sample * sine;
      early = halfchip_value[(m_halfchip[lane] + 1) % 1022];
      prompt = halfchip_value[m_halfchip[lane]];
      late = halfchip_value[(m_halfchip[lane] + 1021) % 1022];
      product = '{mix_i * early, mix_q * early, mix_i * prompt, mix_q * prompt, mix_i * late, mix_q * late};
      epoch_now = m_epoch_next[lane];
      tick = (((t - m_epoch_zero) % SAMPLES_PER_EPOCH) == 0);
      if (epoch_now) begin
        for (int k = 0; k < 6; k++) m_dump[lane][k] = wrap24(m_acc[lane][k]);
        m_dump_sample[lane] = t;
        m_dump_phase[lane] = m_code_phase[lane];
        m_dump_band[lane] = m_band[lane];
        m_count[lane] = m_count[lane] + 8'd1;
      end
      if (epoch_now || m_start[lane]) begin
        for (int k = 0; k < 6; k++) m_acc[lane][k] = product[k];
      end else begin
        for (int k = 0; k < 6; k++) m_acc[lane][k] = wrap24(m_acc[lane][k] + product[k]);
      end

      // Step the NCOs on the rates active before this sample
      m_carr_phase[lane] = m_carr_phase[lane] + m_carr_rate[lane];
      code_sum = {1'b0, m_code_phase[lane]} + {1'b0, m_code_rate[lane]};
      m_code_phase[lane] = code_sum[31:0];
      m_epoch_next[lane] = code_sum[32] && (m_halfchip[lane] == 1021);
      if (code_sum[32]) m_halfchip[lane] = (m_halfchip[lane] == 1021) ? 0 : m_halfchip[lane] + 1;

      // Apply the pending rates and band
      apply = m_start[lane] || epoch_now || (tick && !m_epoch_seen[lane]);
      if (m_start[lane]) begin
        m_code_rate[lane] = clamp_code(m_start_code[lane]);
        m_carr_rate[lane] = m_start_carr[lane];
      end else if (apply && !m_applied[lane]) begin
        m_code_rate[lane] = clamp_code(next_code);
        m_carr_rate[lane] = next_carr;
        m_applied[lane] = 1'b1;
      end
      if (apply) m_band[lane] = m_band_pending[lane];

      // Take a band write at the end of its delivery clock, after that clock's apply
      if (m_band_write_sample[lane] >= 0) begin
        if (apply && t >= m_band_write_sample[lane] - BAND_WRITE_WINDOW &&
            t <= m_band_write_sample[lane] + BAND_WRITE_WINDOW) m_band_write_near[lane] = 1'b1;
        if (t == m_band_write_sample[lane]) m_band_pending[lane] = m_band_write_value[lane];
      end
      if (epoch_now) m_epoch_seen[lane] = 1'b1;
      else if (tick || m_start[lane]) m_epoch_seen[lane] = 1'b0;
      m_start[lane] = 1'b0;
      m_position[lane] = t + 1;
      if (epoch_now) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Run the model in a process of its own, which the simulator compiles with optimization,
  // because a run's process, into which every task is inlined, is too long for that
  int          model_calls = 0;
  int          model_served = 0;
  int          model_lane;
  logic [31:0] model_code;
  logic [31:0] model_carr;
  longint      model_limit;
  bit          model_found;

  always @(model_calls) begin
    model_found = model_advance(model_lane, model_code, model_carr, model_limit);
    model_served = model_calls;
  end

  task automatic model_run_to_epoch(input int lane, input logic [31:0] next_code, input logic [31:0] next_carr,
                                    input longint limit, output bit found);
    model_lane = lane;
    model_code = next_code;
    model_carr = next_carr;
    model_limit = limit;

    // Take a picosecond for each run, because one time step holds only so many wake-ups
    #0.001;
    model_calls++;
    wait (model_served == model_calls);
    found = model_found;
  endtask

  // Filter epoch of a sample for the current alignment
  function automatic int model_epoch_of(input longint t);
    return int'((t - m_epoch_zero) / SAMPLES_PER_EPOCH);
  endfunction

  function automatic int model_sample_in_epoch(input longint t);
    return int'((t - m_epoch_zero) % SAMPLES_PER_EPOCH);
  endfunction

  // Keep and restore one lane's model for a search
  logic [31:0] s_carr_phase;
  logic [31:0] s_code_phase;
  int          s_halfchip;
  bit          s_epoch_next;
  int          s_acc [6];
  logic [31:0] s_code_rate;
  logic [31:0] s_carr_rate;
  bit          s_band;
  bit          s_epoch_seen;
  logic [7:0]  s_count;
  longint      s_position;

  function automatic void model_save(input int lane);
    s_carr_phase = m_carr_phase[lane];
    s_code_phase = m_code_phase[lane];
    s_halfchip = m_halfchip[lane];
    s_epoch_next = m_epoch_next[lane];
    for (int k = 0; k < 6; k++) s_acc[k] = m_acc[lane][k];
    s_code_rate = m_code_rate[lane];
    s_carr_rate = m_carr_rate[lane];
    s_band = m_band[lane];
    s_epoch_seen = m_epoch_seen[lane];
    s_count = m_count[lane];
    s_position = m_position[lane];
  endfunction

  function automatic void model_restore(input int lane);
    m_carr_phase[lane] = s_carr_phase;
    m_code_phase[lane] = s_code_phase;
    m_halfchip[lane] = s_halfchip;
    m_epoch_next[lane] = s_epoch_next;
    for (int k = 0; k < 6; k++) m_acc[lane][k] = s_acc[k];
    m_code_rate[lane] = s_code_rate;
    m_carr_rate[lane] = s_carr_rate;
    m_band[lane] = s_band;
    m_epoch_seen[lane] = s_epoch_seen;
    m_count[lane] = s_count;
    m_position[lane] = s_position;
    m_start[lane] = 1'b0;
  endfunction
