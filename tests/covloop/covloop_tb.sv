// Covariance loop latency testbench

`timescale 1ns / 1ps

module covloop_tb;

  localparam logic [3:0] OP_FMA = 4'd0;
  localparam logic [3:0] OP_RDPHT = 4'd1;
  localparam logic [3:0] OP_WRG = 4'd2;
  localparam logic [3:0] OP_PHT = 4'd3;
  localparam logic [3:0] OP_GAIN = 4'd4;
  localparam logic [3:0] OP_XUPD = 4'd5;
  localparam logic [3:0] OP_PUPD = 4'd6;
  localparam logic [3:0] OP_INIT = 4'd11;

  localparam int STATES = 22;
  localparam int ELEMENTS = 253;
  localparam int COV0 = 0;
  localparam int COV1 = 1;
  localparam int FP0 = 2;
  localparam int FP1 = 3;
  localparam logic [31:0] FP_ONE = 32'h3F800000;
  localparam logic [31:0] FP_NAN = 32'h7FC00000;
  localparam int OPERATION_LIMIT = 1000;

  logic        clk_filt = 1'b0;
  logic        rst_filt_n = 1'b0;
  logic        cov_start = 1'b0;
  logic [3:0]  cov_op = '0;
  logic [1:0]  cov_fn = '0;
  logic [4:0]  cov_index = '0;
  logic [31:0] cov_a = '0;
  logic [31:0] cov_b = '0;
  logic [31:0] cov_c = '0;
  logic        cov_done;
  logic [31:0] cov_result;
  logic        cov_filt_req;
  logic        cov_filt_we;
  logic [7:0]  cov_filt_addr;
  logic [31:0] cov_filt_wdata;
  logic [31:0] seq_rdata;

  logic [3:0]       strip_men;
  logic [3:0]       strip_wen;
  logic [3:0]       strip_ren;
  logic [3:0][7:0]  strip_addr;
  logic [3:0][31:0] strip_din;
  logic [3:0][31:0] strip_dout;

  vtl_cov_path u_dut (
    .clk_filt       (clk_filt),
    .rst_filt_n     (rst_filt_n),
    .quiesce        (1'b0),
    .mbist_active   (1'b0),
    .cov_start      (cov_start),
    .cov_op         (cov_op),
    .cov_fn         (cov_fn),
    .cov_index      (cov_index),
    .cov_a          (cov_a),
    .cov_b          (cov_b),
    .cov_c          (cov_c),
    .cov_done       (cov_done),
    .cov_result     (cov_result),
    .cov_filt_req   (cov_filt_req),
    .cov_filt_we    (cov_filt_we),
    .cov_filt_addr  (cov_filt_addr),
    .cov_filt_wdata (cov_filt_wdata),
    .seq_rdata      (seq_rdata),
    .cov0_men       (strip_men[COV0]),
    .cov0_wen       (strip_wen[COV0]),
    .cov0_ren       (strip_ren[COV0]),
    .cov0_addr      (strip_addr[COV0]),
    .cov0_din       (strip_din[COV0]),
    .cov0_dout      (strip_dout[COV0]),
    .cov1_men       (strip_men[COV1]),
    .cov1_wen       (strip_wen[COV1]),
    .cov1_ren       (strip_ren[COV1]),
    .cov1_addr      (strip_addr[COV1]),
    .cov1_din       (strip_din[COV1]),
    .cov1_dout      (strip_dout[COV1]),
    .fp0_men        (strip_men[FP0]),
    .fp0_wen        (strip_wen[FP0]),
    .fp0_ren        (strip_ren[FP0]),
    .fp0_addr       (strip_addr[FP0]),
    .fp0_din        (strip_din[FP0]),
    .fp0_dout       (strip_dout[FP0]),
    .fp1_men        (strip_men[FP1]),
    .fp1_wen        (strip_wen[FP1]),
    .fp1_ren        (strip_ren[FP1]),
    .fp1_addr       (strip_addr[FP1]),
    .fp1_din        (strip_din[FP1]),
    .fp1_dout       (strip_dout[FP1])
  );

  always #3.5714 clk_filt = ~clk_filt;

  // Settings from the command line
  int          max_latency = 8;
  int          updates = 6;
  int          timeout_cycles = 20000;
  int          fault_word = -1;
  logic [31:0] random_state = 32'h2545F491;
  string       vector_file = "";

  // Strip macros, read data the cycle after the access
  logic [31:0] strip_words [4][256];
  logic [31:0] strip_read [4];
  logic [7:0]  strip_read_addr [4];
  logic        pupd_active = 1'b0;
  int          model_cur = 0;

  always @(posedge clk_filt) begin
    for (int m = 0; m < 4; m++) begin
      if (strip_men[m] && strip_wen[m]) begin
        strip_words[m][strip_addr[m]] <= strip_din[m];
      end
      if (strip_men[m] && strip_ren[m]) begin
        strip_read[m] <= strip_words[m][strip_addr[m]];
        strip_read_addr[m] <= strip_addr[m];
      end
    end
  end

  // Flip one bit of one word read from bank cur in VPUPD when a self-test asks for it
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      strip_dout[m] = strip_read[m];
    end
    if (pupd_active && fault_word >= 0 && int'(strip_read_addr[model_cur]) == fault_word) begin
      strip_dout[model_cur] = strip_read[model_cur] ^ 32'h00010000;
    end
  end

  // u_mem_filt behind the host bridge: request register, macro, capture register
  logic [31:0] filt_words [256];
  logic        filt_req_q = 1'b0;
  logic        filt_we_q = 1'b0;
  logic [7:0]  filt_addr_q;
  logic [31:0] filt_wdata_q;
  logic [31:0] filt_read;
  logic [31:0] filt_capture;

  always @(posedge clk_filt) begin
    filt_req_q <= cov_filt_req;
    filt_we_q <= cov_filt_we;
    filt_addr_q <= cov_filt_addr;
    filt_wdata_q <= cov_filt_wdata;
    if (filt_req_q && filt_we_q) begin
      filt_words[filt_addr_q] <= filt_wdata_q;
    end
    if (filt_req_q && !filt_we_q) begin
      filt_read <= filt_words[filt_addr_q];
    end
    filt_capture <= filt_read;
  end

  assign seq_rdata = filt_capture;

  // FP32 multiply-add of the sequencer document: fused, RNE, zero for subnormals
  function automatic logic [31:0] fp_fma(input logic [31:0] a, input logic [31:0] b,
                                         input logic [31:0] c, input logic sub);
    logic         product_sign;
    logic         a_nan;
    logic         b_nan;
    logic         c_nan;
    logic         a_inf;
    logic         b_inf;
    logic         c_inf;
    logic         a_zero;
    logic         b_zero;
    logic         c_zero;
    logic [47:0]  product;
    int           product_lsb;
    int           addend_lsb;
    int           top;
    int           bottom;
    logic [199:0] product_frame;
    logic [199:0] addend_frame;
    logic [199:0] magnitude;
    logic         sign;
    int           msb;
    int           exponent;
    logic [24:0]  kept;
    logic         guard;
    logic         sticky;

    product_sign = a[31] ^ b[31] ^ sub;
    a_nan = a[30:23] == 8'hFF && a[22:0] != 0;
    b_nan = b[30:23] == 8'hFF && b[22:0] != 0;
    c_nan = c[30:23] == 8'hFF && c[22:0] != 0;
    a_inf = a[30:23] == 8'hFF && a[22:0] == 0;
    b_inf = b[30:23] == 8'hFF && b[22:0] == 0;
    c_inf = c[30:23] == 8'hFF && c[22:0] == 0;
    a_zero = a[30:23] == 8'h00;
    b_zero = b[30:23] == 8'h00;
    c_zero = c[30:23] == 8'h00;

    // Special operands
    if (a_nan || b_nan || c_nan || a_inf && b_zero || a_zero && b_inf) begin
      return FP_NAN;
    end
    if ((a_inf || b_inf) && c_inf && product_sign != c[31]) begin
      return FP_NAN;
    end
    if (a_inf || b_inf) begin
      return {product_sign, 8'hFF, 23'd0};
    end
    if (c_inf) begin
      return c;
    end
    if ((a_zero || b_zero) && c_zero) begin
      return product_sign && c[31] ? 32'h80000000 : 32'h00000000;
    end
    if (a_zero || b_zero) begin
      return c;
    end

    // Place both terms in one frame, the smaller one folded into a sticky bit when it falls off
    product = {1'b1, a[22:0]} * {1'b1, b[22:0]};
    product_lsb = int'(a[30:23]) + int'(b[30:23]) - 254 - 46;
    addend_lsb = int'(c[30:23]) - 127 - 23;
    top = product_lsb + 48;
    if (!c_zero && addend_lsb + 24 > top) begin
      top = addend_lsb + 24;
    end
    bottom = top - 192;
    product_frame = 200'(product) << (product_lsb - bottom);
    addend_frame = '0;
    if (!c_zero) begin
      if (addend_lsb >= bottom) begin
        addend_frame = 200'({1'b1, c[22:0]}) << (addend_lsb - bottom);
      end else begin
        addend_frame = 200'(1);
      end
    end

    // Add or subtract the magnitudes
    if (c_zero || product_sign == c[31]) begin
      magnitude = product_frame + addend_frame;
      sign = product_sign;
    end else if (product_frame >= addend_frame) begin
      magnitude = product_frame - addend_frame;
      sign = product_sign;
    end else begin
      magnitude = addend_frame - product_frame;
      sign = c[31];
    end
    if (magnitude == 0) begin
      return 32'h00000000;
    end

    // Round once to 24 bits with an unbounded exponent
    msb = 199;
    while (!magnitude[msb]) begin
      msb--;
    end
    exponent = bottom + msb + 127;
    guard = msb >= 24 ? magnitude[msb-24] : 1'b0;
    sticky = 1'b0;
    for (int k = 0; k < msb - 24; k++) begin
      sticky = sticky | magnitude[k];
    end
    kept = msb >= 23 ? 25'(magnitude >> (msb - 23)) : 25'(magnitude << (23 - msb));
    if (guard && (sticky || kept[0])) begin
      kept = kept + 25'd1;
    end
    if (kept[24]) begin
      kept = kept >> 1;
      exponent++;
    end
    if (exponent < 1) begin
      return {sign, 31'd0};
    end
    if (exponent > 254) begin
      return {sign, 8'hFF, 23'd0};
    end
    return {sign, 8'(exponent), kept[22:0]};
  endfunction

  function automatic int tri_address(input int row, input int column);
    int low;
    int high;
    low = row < column ? row : column;
    high = row < column ? column : row;
    return low * (45 - low) / 2 + high - low;
  endfunction

  // Draw from a 32-bit xorshift, so that every simulator sees the same values
  function automatic logic [31:0] draw();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // Normal FP32 value of magnitude 2^low to 2^(low + span)
  function automatic logic [31:0] draw_value(input int low, input int span, input logic positive);
    logic [31:0] bits;
    bits = draw();
    return {positive ? 1'b0 : bits[31], 8'(127 + low + int'(bits[30:23]) % (span + 1)), bits[22:0]};
  endfunction

  // Model state
  logic [31:0] model_p [ELEMENTS];
  logic [31:0] model_g [STATES];
  logic [31:0] model_pht [STATES];
  logic [31:0] model_x [STATES];
  logic [31:0] expected_p [ELEMENTS];
  int          cycle = 0;
  int          errors = 0;
  int          error_reports = 0;
  int          updates_done = 0;
  int          elements_measured = 0;
  int          worst_latency = 0;
  int          latency_failures = 0;
  int          largest_exponent = 0;

  always @(posedge clk_filt) begin
    cycle <= cycle + 1;
  end

  // Count an error and print the first few
  function automatic void fail(input string message);
    errors++;
    if (error_reports < 20) begin
      $display("covloop: error: %s", message);
    end
    error_reports++;
  endfunction

  // Strip activity of the running VPUPD
  int          read_count [ELEMENTS];
  int          write_count [ELEMENTS];
  int          read_cycle [ELEMENTS];
  int          write_cycle [ELEMENTS];
  logic [31:0] write_data [ELEMENTS];

  always @(posedge clk_filt) begin
    if (pupd_active) begin
      for (int m = 0; m < 4; m++) begin
        if (strip_men[m]) begin
          int address;
          address = int'(strip_addr[m]);
          if (m == model_cur && strip_ren[m] && !strip_wen[m] && address < ELEMENTS) begin
            read_count[address]++;
            read_cycle[address] = cycle;
          end else if (m == 1 - model_cur && strip_wen[m] && !strip_ren[m] && address < ELEMENTS) begin
            write_count[address]++;
            write_cycle[address] = cycle;
            write_data[address] = strip_din[m];
          end else if (!(m == FP0 && strip_ren[m] && !strip_wen[m] && address < STATES)) begin
            fail($sformatf("cycle %0d: stray access to strip %0d (wen %b, ren %b, address %0d)",
                           cycle, m, strip_wen[m], strip_ren[m], address));
          end
        end
      end
    end
  end

  // Start one operation as the sequencer does and wait for its last cycle
  // Inputs change and outputs are sampled at the falling edge, so that no runner can
  // order the bench against the rising edge differently.
  task automatic run_operation(input logic [3:0] op, input logic [1:0] fn, input int index,
                               input logic [31:0] a, input logic [31:0] b, input logic [31:0] c,
                               output logic [31:0] result);
    int waited;
    repeat (1 + draw() % 3) @(negedge clk_filt);
    cov_start = 1'b1;
    cov_op = op;
    cov_fn = fn;
    cov_index = 5'(index);
    cov_a = a;
    cov_b = b;
    cov_c = c;
    @(negedge clk_filt);
    cov_start = 1'b0;
    waited = 0;
    while (cov_done !== 1'b1 && waited < OPERATION_LIMIT) begin
      @(negedge clk_filt);
      waited++;
    end
    if (cov_done !== 1'b1) begin
      fail($sformatf("operation %0d gave no cov_done in %0d cycles", op, OPERATION_LIMIT));
    end
    result = cov_result;
  endtask

  // Scalar multiply-add through the path, checked against the model
  task automatic scalar(input logic sub, input logic [31:0] a, input logic [31:0] b, input logic [31:0] c,
                        output logic [31:0] result);
    logic [31:0] expected;
    run_operation(OP_FMA, {1'b0, sub}, 0, a, b, c, result);
    expected = fp_fma(a, b, c, sub);
    if (result !== expected) begin
      fail($sformatf("scalar %s(%h, %h, %h) gave %h, expected %h", sub ? "fms" : "fma", a, b, c, result, expected));
    end
  endtask

  // VPHT, with the model's PHt updated element by element
  task automatic vpht(input logic [1:0] fn, input logic [31:0] h, input int column);
    logic [31:0] result;
    for (int i = 0; i < STATES; i++) begin
      model_pht[i] = fp_fma(h, model_p[tri_address(i, column)], fn[0] ? 32'h0 : model_pht[i], fn[1]);
    end
    run_operation(OP_PHT, fn, column, h, 32'h0, 32'h0, result);
  endtask

  // Read PHt(j) back and compare
  task automatic rdpht(input int index, output logic [31:0] result);
    run_operation(OP_RDPHT, 2'b00, index, 32'(index), 32'h0, 32'h0, result);
    if (result !== model_pht[index]) begin
      fail($sformatf("RDPHT %0d gave %h, expected %h", index, result, model_pht[index]));
    end
  endtask

  // VGAIN, checked in u_mem_fp0
  task automatic vgain(input logic [31:0] y);
    logic [31:0] result;
    for (int i = 0; i < STATES; i++) begin
      model_g[i] = fp_fma(y, model_pht[i], 32'h0, 1'b0);
    end
    run_operation(OP_GAIN, 2'b00, 0, y, 32'h0, 32'h0, result);
    @(negedge clk_filt);
    for (int i = 0; i < STATES; i++) begin
      if (strip_words[FP0][i] !== model_g[i]) begin
        fail($sformatf("VGAIN g(%0d) is %h, expected %h", i, strip_words[FP0][i], model_g[i]));
      end
    end
  endtask

  // VXUPD, checked in u_mem_filt
  task automatic vxupd(input logic [31:0] z);
    logic [31:0] result;
    for (int i = 0; i < STATES; i++) begin
      model_x[i] = fp_fma(model_g[i], z, model_x[i], 1'b0);
    end
    run_operation(OP_XUPD, 2'b00, 0, z, 32'h0, 32'h0, result);
    repeat (2) @(negedge clk_filt);
    for (int i = 0; i < STATES; i++) begin
      if (filt_words[i] !== model_x[i]) begin
        fail($sformatf("VXUPD x(%0d) is %h, expected %h", i, filt_words[i], model_x[i]));
      end
    end
  endtask

  // VPUPD, with the read and write of every element timed at the strip pins
  task automatic vpupd();
    logic [31:0] result;
    int          element_worst;
    int          element_best;
    int          t;

    t = 0;
    for (int i = 0; i < STATES; i++) begin
      for (int j = i; j < STATES; j++) begin
        expected_p[t] = fp_fma(model_g[i], model_pht[j], model_p[t], 1'b1);
        t++;
      end
    end
    for (int k = 0; k < ELEMENTS; k++) begin
      read_count[k] = 0;
      write_count[k] = 0;
    end

    pupd_active = 1'b1;
    run_operation(OP_PUPD, 2'b00, 0, 32'h0, 32'h0, 32'h0, result);
    @(negedge clk_filt);
    pupd_active = 1'b0;

    // The loop takes the cycles from the read to the write, both counted, which is how the
    // sequencer document arrives at 6 for a read in cycle 0 and a write in cycle 5.
    element_worst = 0;
    element_best = 1000;
    t = 0;
    for (int i = 0; i < STATES; i++) begin
      for (int j = i; j < STATES; j++) begin
        if (read_count[t] != 1 || write_count[t] != 1) begin
          fail($sformatf("update %0d element (%0d,%0d) read %0d times and written %0d times",
                         updates_done, i, j, read_count[t], write_count[t]));
        end else begin
          int latency;
          latency = write_cycle[t] - read_cycle[t] + 1;
          elements_measured++;
          element_worst = latency > element_worst ? latency : element_worst;
          element_best = latency < element_best ? latency : element_best;
          if (latency < 2) begin
            fail($sformatf("update %0d element (%0d,%0d) written in cycle %0d before its read in cycle %0d",
                           updates_done, i, j, write_cycle[t], read_cycle[t]));
          end
          if (latency > max_latency) begin
            latency_failures++;
            fail($sformatf("update %0d element (%0d,%0d) latency %0d cycles, above the bound of %0d",
                           updates_done, i, j, latency, max_latency));
          end
          if (write_data[t] !== expected_p[t]) begin
            fail($sformatf("update %0d element (%0d,%0d) wrote %h, expected fms(%h, %h, %h) = %h",
                           updates_done, i, j, write_data[t], model_g[i], model_pht[j], model_p[t],
                           expected_p[t]));
          end
        end
        if (expected_p[t][30:23] == 8'hFF) begin
          fail($sformatf("update %0d element (%0d,%0d) is not finite in the model (%h), so the drawn values are too large",
                         updates_done, i, j, expected_p[t]));
        end
        largest_exponent = int'(expected_p[t][30:23]) > largest_exponent ? int'(expected_p[t][30:23]) : largest_exponent;
        if (strip_words[1 - model_cur][t] !== expected_p[t]) begin
          fail($sformatf("update %0d bank %0d word %0d holds %h, expected %h",
                         updates_done, 1 - model_cur, t, strip_words[1 - model_cur][t], expected_p[t]));
        end
        t++;
      end
    end
    worst_latency = element_worst > worst_latency ? element_worst : worst_latency;
    $display("covloop: update %0d: VPUPD from bank %0d, %0d cycles of read-to-write latency (best %0d)",
             updates_done, model_cur, element_worst, element_best);

    for (int k = 0; k < ELEMENTS; k++) begin
      model_p[k] = expected_p[k];
    end
    model_cur = 1 - model_cur;
    updates_done++;
  endtask

  // Code or frequency update in the order of the filter cycle, step 5
  task automatic filter_update(input logic code);
    logic [31:0] h [3];
    logic [31:0] pht;
    logic [31:0] innovation;
    logic [31:0] y;
    logic [31:0] residual;
    int          q;
    int          columns [5];
    int          count;

    for (int k = 0; k < 3; k++) begin
      h[k] = draw_value(-3, 1, 1'b0);
    end
    q = 8 + int'(draw() % 14);
    count = code ? 5 : 4;
    columns = code ? '{0, 1, 2, 6, q} : '{3, 4, 5, 7, 0};

    // Innovation variance weight and PHt
    scalar(1'b0, draw_value(0, 2, 1'b1), FP_ONE, 32'h0, innovation);
    for (int k = 0; k < count; k++) begin
      vpht(k == 0 ? 2'd3 : (k < 3 ? 2'd2 : 2'd0), k < 3 ? h[k] : FP_ONE, columns[k]);
    end

    // S = R*w + H*PHt, as the sequencer forms it
    for (int k = 0; k < count; k++) begin
      rdpht(columns[k], pht);
      scalar(k < 3, k < 3 ? h[k] : FP_ONE, pht, innovation, innovation);
    end

    // Reciprocal of S from a power-of-two seed and four Newton-Raphson steps
    y = {innovation[31], 8'(253 - int'(innovation[30:23])), 23'd0};
    for (int step = 0; step < 4; step++) begin
      logic [31:0] error;
      scalar(1'b1, innovation, y, FP_ONE, error);
      scalar(1'b0, y, error, y, y);
    end

    vgain(y);
    vxupd(draw_value(-4, 4, 1'b0));
    vpupd();
  endtask

  // Stop a run that hangs
  initial begin
    int limit;
    if ($value$plusargs("timeout_cycles=%d", limit)) begin
      timeout_cycles = limit;
    end
    #1;
    repeat (timeout_cycles) @(negedge clk_filt);
    $display("covloop: error: watchdog expired after %0d cycles", timeout_cycles);
    $display("covloop: FAIL");
    $fatal(1, "covloop: watchdog");
  end

  initial begin
    logic [31:0] result;
    int          seed;
    int          vector_handle;
    int          vector_count;
    int          vector_mismatches;

    void'($value$plusargs("max_latency=%d", max_latency));
    void'($value$plusargs("updates=%d", updates));
    void'($value$plusargs("fault_word=%d", fault_word));
    void'($value$plusargs("vectors=%s", vector_file));
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = 32'(seed) ^ 32'h2545F491;
    end
    $display("covloop: %0d updates, latency bound %0d cycles", updates, max_latency);

    // Check the model against the multiply-add vectors
    if (vector_file == "") begin
      fail("no +vectors file for the model check");
    end else begin
      vector_handle = $fopen(vector_file, "r");
      if (vector_handle == 0) begin
        fail($sformatf("cannot open %s", vector_file));
      end else begin
        string line;
        logic [31:0] field [6];
        vector_count = 0;
        vector_mismatches = 0;
        while ($fgets(line, vector_handle) > 0) begin
          if ($sscanf(line, "%h %h %h %h %h %h", field[0], field[1], field[2], field[3], field[4], field[5]) == 6) begin
            vector_count++;
            if (fp_fma(field[0], field[1], field[2], field[3][0]) !== field[4]) begin
              vector_mismatches++;
              if (vector_mismatches <= 5) begin
                fail($sformatf("model gives %h for vector %h %h %h %h, expected %h",
                               fp_fma(field[0], field[1], field[2], field[3][0]),
                               field[0], field[1], field[2], field[3], field[4]));
              end
            end
          end
        end
        $fclose(vector_handle);
        $display("covloop: model matches %0d of %0d multiply-add vectors", vector_count - vector_mismatches,
                 vector_count);
        if (vector_count < 1000) begin
          fail($sformatf("only %0d multiply-add vectors read from %s", vector_count, vector_file));
        end else if (vector_mismatches > 0) begin
          fail($sformatf("model differs from %0d multiply-add vectors", vector_mismatches));
        end
      end
    end

    // Reset
    for (int m = 0; m < 4; m++) begin
      for (int k = 0; k < 256; k++) begin
        strip_words[m][k] = draw();
      end
    end
    for (int k = 0; k < 256; k++) begin
      filt_words[k] = draw();
    end
    repeat (4) @(negedge clk_filt);
    rst_filt_n = 1'b1;
    repeat (2) @(negedge clk_filt);

    // Initialize the banks from g with WRG and VINIT
    for (int i = 0; i < STATES; i++) begin
      model_g[i] = draw_value(-2, 6, 1'b1);
      run_operation(OP_WRG, 2'b00, i, 32'(i), model_g[i], 32'h0, result);
    end
    run_operation(OP_INIT, 2'b00, 0, 32'h0, 32'h0, 32'h0, result);
    @(negedge clk_filt);
    for (int i = 0; i < STATES; i++) begin
      for (int j = i; j < STATES; j++) begin
        logic [31:0] expected;
        int t;
        t = tri_address(i, j);
        expected = i == j ? model_g[i] : 32'h0;
        for (int m = COV0; m <= COV1; m++) begin
          if (strip_words[m][t] !== expected) begin
            fail($sformatf("VINIT bank %0d word %0d is %h, expected %h", m, t, strip_words[m][t], expected));
          end
        end
      end
    end
    $display("covloop: VINIT wrote both banks at cycle %0d", cycle);

    // Give P a full random content, as after earlier filter cycles, and fill x
    // Off-diagonal elements stay below 1/64 of the smallest diagonal element, so P is
    // positive definite and the updates keep it bounded.
    for (int i = 0; i < STATES; i++) begin
      for (int j = i; j < STATES; j++) begin
        model_p[tri_address(i, j)] = i == j ? draw_value(4, 3, 1'b1) : draw_value(-8, 5, 1'b0);
      end
    end
    for (int t = 0; t < ELEMENTS; t++) begin
      strip_words[COV0][t] = model_p[t];
      strip_words[COV1][t] = draw();
    end
    for (int i = 0; i < STATES; i++) begin
      model_x[i] = draw_value(-2, 10, 1'b0);
      filt_words[i] = model_x[i];
    end
    model_cur = 0;

    // Updates, code and frequency alternating as in one lane
    for (int u = 0; u < updates; u++) begin
      filter_update(u % 2 == 0);
    end

    $display("covloop: worst read-to-write latency %0d cycles over %0d elements in %0d updates",
             worst_latency, elements_measured, updates_done);
    $display("covloop: largest updated element below 2^%0d", largest_exponent - 126);
    if (elements_measured != ELEMENTS * updates) begin
      fail($sformatf("%0d elements measured, expected %0d", elements_measured, ELEMENTS * updates));
    end
    if (latency_failures > 0) begin
      $display("covloop: FAIL latency above %0d cycles in %0d elements", max_latency, latency_failures);
    end
    if (errors > 0) begin
      $display("covloop: FAIL with %0d errors", errors);
      $fatal(1, "covloop: FAIL");
    end
    $display("covloop: PASS");
    $finish;
  end

endmodule
