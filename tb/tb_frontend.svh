// Synthetic GLONASS front end

  localparam real SPEED_OF_LIGHT = 299792458.0;
  localparam real SAMPLE_RATE = 35.0e6;
  localparam real CHIP_RATE = 511.0e3;
  localparam real TWO_POW_32 = 4294967296.0;
  localparam real PI = 3.14159265358979;
  localparam int  SAMPLE_DEPTH = 1 << 20;
  localparam int  MAX_SATS = 12;
  localparam real FE_DRIVE_NS = 6.0;

  // Band contents
  localparam int BAND_SIGNAL = 0;
  localparam int BAND_CONSTANT = 1;

  byte unsigned sample_store [0:SAMPLE_DEPTH-1];
  longint       irq_rise_sample = -1;
  longint       irq_rise_count = 0;
  longint       pps_rise_sample = -1;
  longint       pps_high_samples = 0;
  longint       pps_width_last = 0;
  bit           irq_seen_high = 1'b0;
  realtime      tick_time [int];
  bit           pps_seen_high = 1'b0;

  int          band_mode [2] = '{BAND_SIGNAL, BAND_SIGNAL};
  logic [3:0]  band_constant [2] = '{4'b0000, 4'b0000};
  real         noise_sigma = 1.0;
  real         quant_threshold = 1.0;

  bit          sat_on [MAX_SATS];
  int          sat_band [MAX_SATS];
  real         sat_amplitude [MAX_SATS];
  longint      sat_code_phase [MAX_SATS];
  longint      sat_code_step [MAX_SATS];
  logic [31:0] sat_carr_phase [MAX_SATS];
  logic [31:0] sat_carr_step [MAX_SATS];

  bit          code_chip [0:510];
  int          halfchip_value [0:1021];
  real         cos_table [0:1023];
  real         sin_table [0:1023];
  real         gauss_table [0:8191];

  // Build the ranging code, the carrier tables and the noise table
  initial begin : tables
    logic [8:0] shift;
    real u1;
    real u2;
    shift = 9'h1FF;
    for (int k = 0; k < 511; k++) begin
      code_chip[k] = shift[8];
      shift = {shift[7:0], shift[8] ^ shift[4]};
    end
    for (int h = 0; h < 1022; h++) halfchip_value[h] = code_chip[h / 2] ? -1 : 1;
    for (int i = 0; i < 1024; i++) begin
      cos_table[i] = $cos(2.0 * PI * real'(i) / 1024.0);
      sin_table[i] = $sin(2.0 * PI * real'(i) / 1024.0);
    end
    for (int i = 0; i < 8192; i += 2) begin
      u1 = (real'($urandom_range(1, 1000000))) / 1000001.0;
      u2 = (real'($urandom_range(0, 1000000))) / 1000001.0;
      gauss_table[i] = $sqrt(-2.0 * $ln(u1)) * $cos(2.0 * PI * u2);
      gauss_table[i + 1] = $sqrt(-2.0 * $ln(u1)) * $sin(2.0 * PI * u2);
    end
  end

  function automatic logic [1:0] quantize(input real value);
    logic sign;
    logic magnitude;
    sign = (value < 0.0);
    magnitude = ((value < 0.0 ? -value : value) >= quant_threshold);
    return {sign, magnitude};
  endfunction

  // Form one sample of both bands from the satellites and noise
  function automatic logic [7:0] next_sample();
    real i_sum [2];
    real q_sum [2];
    logic [3:0] band_bits [2];
    int chip_index;
    int angle;
    real chip;
    for (int b = 0; b < 2; b++) begin
      i_sum[b] = noise_sigma * gauss_table[$urandom_range(0, 8191)];
      q_sum[b] = noise_sigma * gauss_table[$urandom_range(0, 8191)];
    end
    for (int n = 0; n < MAX_SATS; n++) begin
      if (sat_on[n]) begin
        chip_index = int'(sat_code_phase[n] >>> 32);
        chip = code_chip[chip_index] ? -sat_amplitude[n] : sat_amplitude[n];
        angle = int'(sat_carr_phase[n][31:22]);
        i_sum[sat_band[n]] += chip * cos_table[angle];
        q_sum[sat_band[n]] += chip * sin_table[angle];
      end
    end
    for (int b = 0; b < 2; b++) begin
      if (band_mode[b] == BAND_CONSTANT) begin
        band_bits[b] = band_constant[b];
      end else begin
        band_bits[b] = {quantize(q_sum[b]), quantize(i_sum[b])};
      end
    end
    return {band_bits[1], band_bits[0]};
  endfunction

  // Advance every satellite by one sample
  function automatic void step_satellites();
    for (int n = 0; n < MAX_SATS; n++) begin
      sat_code_phase[n] += sat_code_step[n];
      if (sat_code_phase[n] >= (longint'(511) <<< 32)) sat_code_phase[n] -= (longint'(511) <<< 32);
      if (sat_code_phase[n] < 0) sat_code_phase[n] += (longint'(511) <<< 32);
      sat_carr_phase[n] += sat_carr_step[n];
    end
  endfunction

  // Drive the pins inside their valid window and keep every sample for the model
  always @(posedge fe_clk) begin : drive_samples
    logic [7:0] value;
    if (epoch_irq === 1'b1 && !irq_seen_high) begin
      irq_rise_sample = sample_index;
      irq_rise_count++;
      tick_time[model_epoch_of(sample_index)] = $realtime;
    end
    irq_seen_high = (epoch_irq === 1'b1);
    if (pps === 1'b1) begin
      if (!pps_seen_high) pps_rise_sample = sample_index;
      pps_high_samples++;
    end else if (pps_seen_high) begin
      pps_width_last = pps_high_samples;
      pps_high_samples = 0;
    end
    pps_seen_high = (pps === 1'b1);
    #(FE_DRIVE_NS);
    value = next_sample();
    step_satellites();
    sample_index++;
    sample_store[int'(sample_index % SAMPLE_DEPTH)] = value;
    {fe_l2_q, fe_l2_i, fe_l1_q, fe_l1_i} = value;
  end

  function automatic logic [7:0] stored_sample(input longint index);
    return sample_store[int'(index % SAMPLE_DEPTH)];
  endfunction

  // Truth of one satellite for a receiver range rate, in the chip's NCO units
  function automatic real band_carrier_hz(input int band, input int slot);
    return (band == 0) ? 1602.0e6 + real'(slot) * 0.5625e6 : 1246.0e6 + real'(slot) * 0.4375e6;
  endfunction

  function automatic real band_if_hz(input int band, input int slot);
    return (band == 0) ? real'(slot) * 0.5625e6 : real'(slot) * 0.4375e6;
  endfunction

  function automatic real carrier_word_real(input int band, input int slot, input real range_rate);
    real hz;
    hz = band_if_hz(band, slot) - range_rate * band_carrier_hz(band, slot) / SPEED_OF_LIGHT;
    return hz / SAMPLE_RATE * TWO_POW_32;
  endfunction

  function automatic real code_word_real(input real range_rate);
    return 2.0 * CHIP_RATE * (1.0 - range_rate / SPEED_OF_LIGHT) / SAMPLE_RATE * TWO_POW_32;
  endfunction

  // Place a satellite so that its code phase is the given chip at the given sample
  task automatic set_satellite(input int n, input int band, input int slot, input real amplitude,
                               input real range_rate, input real chip_at, input longint at_sample);
    real chips_per_sample;
    real phase;
    chips_per_sample = CHIP_RATE * (1.0 - range_rate / SPEED_OF_LIGHT) / SAMPLE_RATE;
    phase = chip_at - chips_per_sample * real'(at_sample - sample_index - 1);
    while (phase < 0.0) phase += 511.0;
    while (phase >= 511.0) phase -= 511.0;
    sat_band[n] = band;
    sat_amplitude[n] = amplitude;
    sat_code_step[n] = longint'(chips_per_sample * TWO_POW_32);
    sat_code_phase[n] = longint'(phase * TWO_POW_32);
    sat_carr_step[n] = 32'(longint'(carrier_word_real(band, slot, range_rate)));
    sat_carr_phase[n] = 32'($urandom);
    sat_on[n] = 1'b1;
  endtask
