// Run control, clocks and checks

  localparam real FE_PERIOD_NS = 28.5714;
  localparam real SCLK_PERIOD_NS = 100.0;
  localparam int  SAMPLES_PER_EPOCH = 35000;
  localparam int  FILTER_CYCLE_LIMIT = 70000;
  localparam logic [31:0] CHIP_ID = 32'h564C5402;
  localparam logic [31:0] CODE_RATE_NOMINAL = 32'd125413045;
  localparam logic [31:0] CODE_RATE_MIN = CODE_RATE_NOMINAL - (CODE_RATE_NOMINAL >> 4);
  localparam logic [31:0] CODE_RATE_MAX = CODE_RATE_NOMINAL + (CODE_RATE_NOMINAL >> 4);

  // Register addresses
  localparam logic [9:0] REG_ID = 10'h000;
  localparam logic [9:0] REG_CTRL = 10'h001;
  localparam logic [9:0] REG_STATUS = 10'h002;
  localparam logic [9:0] REG_LANE_EN = 10'h003;
  localparam logic [9:0] REG_LANE_BAND = 10'h004;
  localparam logic [9:0] REG_MEAS_PUB = 10'h005;
  localparam logic [9:0] REG_FILT_CYCLES = 10'h006;
  localparam logic [9:0] REG_LANE_SKIP = 10'h007;
  localparam logic [9:0] REG_MBIST = 10'h008;
  localparam logic [9:0] REG_HOST_CODE_RATE = 10'h010;
  localparam logic [9:0] REG_HOST_CARR_RATE = 10'h011;
  localparam logic [9:0] REG_HOST_RATE_GO = 10'h012;
  localparam logic [9:0] WIN_CHAN = 10'h100;
  localparam logic [9:0] WIN_FILT = 10'h200;
  localparam logic [9:0] WIN_MEAS = 10'h300;

  // CTRL and STATUS bits
  localparam logic [31:0] CTRL_FILT_RUN = 32'h01;
  localparam logic [31:0] CTRL_LANE_RST = 32'h02;
  localparam logic [31:0] CTRL_FILT_RST = 32'h04;
  localparam logic [31:0] CTRL_PPS_EN = 32'h08;
  localparam logic [31:0] CTRL_IRQ_EN = 32'h10;
  localparam int ST_LANE_RST = 0;
  localparam int ST_FILT_RST = 1;
  localparam int ST_BUSY = 2;
  localparam int ST_GO_PENDING = 5;
  localparam int ST_HALF_DROPPED = 6;

  // Minimum reset lengths
  localparam real RST_N_MIN_NS = 60.0;
  localparam real CS_HIGH_MIN_NS = 100.0;

  string test_name;
  int    seed;
  int    n_lanes;
  int    errors = 0;
  string first_error = "";
  real   core_period;
  real   fe_period;
  real   sclk_period;
  real   core_phase;
  real   fe_phase;
  real   watchdog_ns = 30.0e6;
  bit    clocks_on = 1'b0;
  bit    half_drop_expected = 1'b0;

  // Read plusargs and start the clocks
  task automatic setup_run();
    real drift;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("lanes=%d", n_lanes)) n_lanes = 10;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 7.1428;
    void'($urandom(seed));

    // Draw odd phase offsets and small per-seed drifts, well inside 1 %
    drift = (real'($urandom_range(0, 400)) - 200.0) * 1.0e-6;
    fe_period = FE_PERIOD_NS * (1.0 + drift);
    drift = real'($urandom_range(0, 300)) * 1.0e-6;
    sclk_period = SCLK_PERIOD_NS * (1.0 + drift);
    core_phase = 1.37 + real'($urandom_range(0, 997)) * 0.00331;
    fe_phase = 3.11 + real'($urandom_range(0, 991)) * 0.0173;
    $display("RUN %s seed %0d lanes %0d clk_core %.4f ns fe_clk %.4f ns sclk %.3f ns",
             test_name, seed, n_lanes, core_period, fe_period, sclk_period);
    clocks_on = 1'b1;
  endtask

  initial begin : core_clock
    wait (clocks_on);
    #(core_phase);
    forever begin
      #(core_period / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin : sample_clock
    wait (clocks_on);
    #(fe_phase);
    forever begin
      #(fe_period / 2.0);
      fe_clk = ~fe_clk;
    end
  end

  // Stop a run that hangs
  initial begin : watchdog
    wait (clocks_on);
    #(watchdog_ns);
    fail($sformatf("watchdog expired after %.0f us", watchdog_ns / 1000.0));
    finish_run();
  end

  task automatic fail(input string message);
    errors++;
    if (errors == 1) first_error = message;
    if (errors <= 40) $display("ERROR %0d ns: %s", $time, message);
  endtask

  task automatic check(input bit condition, input string message);
    if (!condition) fail(message);
  endtask

  task automatic finish_run();
    $display("RESULT %s: %0d errors", test_name, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %s (%0d errors)", test_name, first_error, errors);
    end
    $finish;
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic sample_cycles(input int count);
    repeat (count) @(posedge fe_clk);
  endtask

  // Pulse the chip reset and let every synchronizer release
  // Epoch numbering restarts at every chip reset; the model takes its start from here
  longint sample_index = -1;
  longint reset_release_sample = 0;
  longint m_epoch_zero = 0;
  bit     epoch_aligned = 1'b0;

  // LANE_EN as last written, for the words that a filter cycle must give a disabled lane
  logic [31:0] lane_en_written = '0;
  realtime     lane_en_time = 0;

  task automatic chip_reset(input real length_ns);
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
    lane_en_written = '0;
    lane_en_time = $realtime;
    reset_release_sample = sample_index;
    m_epoch_zero = sample_index + 2;
    epoch_aligned = 1'b0;
  endtask

  // Run the clocks before asserting the reset, so that the reset synchronizers
  // have released once and their outputs make a falling edge. A two-state
  // simulator starts them at 0, and a gated domain sees no clock during reset.
  task automatic power_up();
    rst_n = 1'b1;
    sample_cycles(4);
    rst_n = 1'b0;
    sample_cycles(4);
    chip_reset(RST_N_MIN_NS);
    sample_cycles(4);
  endtask
