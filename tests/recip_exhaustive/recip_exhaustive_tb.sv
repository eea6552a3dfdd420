// Reciprocal seed bit sweep

module recip_exhaustive_tb;

  localparam int COLUMNS = 4;
  localparam int MAX_VECTORS = 8000;
  localparam int LATENCY = 21;
  localparam int MANTISSAS = 1 << 23;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic running = 1'b0;

  always #1 clk = ~clk;

  // Read the settings
  string       vector_file;
  int          class_first = 0;
  int          class_last = 511;
  int          mantissa_first = 0;
  int          mantissa_last = MANTISSAS - 1;
  int          flip_bit = 0;
  int          seed_fault_bit = -1;
  longint      show_limit = 10;
  logic [31:0] flip_mask;
  logic [31:0] fault_mask = '0;
  logic [31:0] words [COLUMNS*MAX_VECTORS+1];
  int          vector_count;
  longint      sweep_total;

  function automatic logic [31:0] word(int vector, int column);
    return words[1+COLUMNS*vector+column];
  endfunction

  initial begin
    if (!$value$plusargs("vectors=%s", vector_file)) begin
      $fatal(1, "recip: FAIL, no +vectors file given");
    end
    void'($value$plusargs("class_first=%d", class_first));
    void'($value$plusargs("class_last=%d", class_last));
    void'($value$plusargs("mantissa_first=%d", mantissa_first));
    void'($value$plusargs("mantissa_last=%d", mantissa_last));
    void'($value$plusargs("flip_bit=%d", flip_bit));
    void'($value$plusargs("seed_fault_bit=%d", seed_fault_bit));
    void'($value$plusargs("show=%d", show_limit));
    if (class_first < 0 || class_last > 511 || class_first > class_last
        || mantissa_first < 0 || mantissa_last >= MANTISSAS || mantissa_first > mantissa_last
        || flip_bit < 0 || flip_bit > 31 || seed_fault_bit > 31) begin
      $fatal(1, "recip: FAIL, bad range: classes %0d..%0d, mantissas %0d..%0d, flip bit %0d, fault bit %0d",
             class_first, class_last, mantissa_first, mantissa_last, flip_bit, seed_fault_bit);
    end
    flip_mask = 32'd1 << flip_bit;
    if (seed_fault_bit >= 0) begin
      fault_mask = 32'd1 << seed_fault_bit;
    end

    // Load the model vectors
    words[0] = '0;
    $readmemh(vector_file, words);
    vector_count = int'(words[0]);
    if (vector_count <= 0 || vector_count > MAX_VECTORS) begin
      $fatal(1, "recip: FAIL, %s holds no usable vector count (%0d)", vector_file, vector_count);
    end
    sweep_total = longint'(class_last) - longint'(class_first) + 1;
    sweep_total *= longint'(mantissa_last) - longint'(mantissa_first) + 1;
    $display("recip: %0d model vectors, classes %0d..%0d, mantissas %0d..%0d, %0d operands, seed bit %0d inverted%s",
             vector_count, class_first, class_last, mantissa_first, mantissa_last, sweep_total, flip_bit,
             seed_fault_bit >= 0 ? $sformatf(", seed bit %0d corrupted in both chains", seed_fault_bit) : "");

    // Release the reset
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    running = 1'b1;
  end

  // Feed the model vectors, then every operand of the sweep
  logic [31:0] x_reg = '0;
  logic        feed_valid = 1'b0;
  logic        feed_vector = 1'b0;
  int          feed_index = 0;
  int          vector_next = 0;
  int          class_now = -1;
  int          mantissa_now = 0;
  logic        sweep_fed = 1'b0;

  always_ff @(posedge clk) begin
    if (class_now < 0) begin
      class_now <= class_first;
      mantissa_now <= mantissa_first;
    end
    if (running) begin
      if (vector_next < vector_count) begin
        x_reg <= word(vector_next, 0);
        feed_valid <= 1'b1;
        feed_vector <= 1'b1;
        feed_index <= vector_next;
        vector_next <= vector_next + 1;
      end else if (!sweep_fed) begin
        x_reg <= {class_now[8:0], mantissa_now[22:0]};
        feed_valid <= 1'b1;
        feed_vector <= 1'b0;
        if (mantissa_now == mantissa_last) begin
          mantissa_now <= mantissa_first;
          class_now <= class_now + 1;
          sweep_fed <= class_now == class_last;
        end else begin
          mantissa_now <= mantissa_now + 1;
        end
      end else begin
        feed_valid <= 1'b0;
      end
    end
  end

  // Look up the seed once for both chains
  logic [31:0] seed;
  logic        seed_flag;
  logic [31:0] seed_good;
  logic [31:0] seed_mutant;

  vtl_recip_seed u_seed (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (feed_valid),
    .x          (x_reg),
    .out_valid  (),
    .seed       (seed),
    .recip_flag (seed_flag)
  );

  assign seed_good = seed ^ fault_mask;
  assign seed_mutant = seed ^ fault_mask ^ flip_mask;

  // Carry each operand beside the chains
  logic [31:0] x_pipe [LATENCY];
  logic        valid_pipe [LATENCY];
  logic        vector_pipe [LATENCY];
  int          index_pipe [LATENCY];
  logic [31:0] seed_pipe [LATENCY-1];
  logic        flag_pipe [LATENCY-1];

  always_ff @(posedge clk) begin
    x_pipe[0] <= x_reg;
    valid_pipe[0] <= feed_valid;
    vector_pipe[0] <= feed_vector;
    index_pipe[0] <= feed_index;
    seed_pipe[0] <= seed_good;
    flag_pipe[0] <= seed_flag;
    for (int stage = 1; stage < LATENCY; stage++) begin
      x_pipe[stage] <= x_pipe[stage-1];
      valid_pipe[stage] <= valid_pipe[stage-1];
      vector_pipe[stage] <= vector_pipe[stage-1];
      index_pipe[stage] <= index_pipe[stage-1];
    end
    for (int stage = 1; stage < LATENCY - 1; stage++) begin
      seed_pipe[stage] <= seed_pipe[stage-1];
      flag_pipe[stage] <= flag_pipe[stage-1];
    end
  end

  // Run the good and the mutant seed through the same steps
  logic [31:0] y1_good;
  logic [31:0] y2_good;
  logic [31:0] y1_mutant;
  logic [31:0] y2_mutant;

  recip_newton u_good (
    .clk     (clk),
    .rst_n   (rst_n),
    .x       (x_pipe[0]),
    .y0      (seed_good),
    .y1_late (y1_good),
    .y2      (y2_good)
  );

  recip_newton u_mutant (
    .clk     (clk),
    .rst_n   (rst_n),
    .x       (x_pipe[0]),
    .y0      (seed_mutant),
    .y1_late (y1_mutant),
    .y2      (y2_mutant)
  );

  // Measure a result against the exact reciprocal
  // y*x is exact in double precision and lies near 1, so y*x - 1 is exact too,
  // and its magnitude orders candidates by their distance from 1/x.
  function automatic real to_real(logic [31:0] value);
    logic [10:0] exponent;
    exponent = 11'(value[30:23]) + 11'd896;
    return $bitstoreal({value[31], exponent, value[22:0], 29'd0});
  endfunction

  function automatic real magnitude(real value);
    return value < 0.0 ? -value : value;
  endfunction

  function automatic real residual(logic [31:0] y, logic [31:0] x);
    return magnitude(to_real(y) * to_real(x) - 1.0);
  endfunction

  function automatic logic normal(logic [31:0] value);
    return value[30:23] != 8'd0 && value[30:23] != 8'hFF;
  endfunction

  function automatic logic nearest(logic [31:0] y, logic [31:0] x);
    logic [31:0] above;
    logic [31:0] below;
    real         error;
    error = residual(y, x);
    above = y + 32'd1;
    below = y - 32'd1;
    if (normal(above) && residual(above, x) <= error) begin
      return 1'b0;
    end
    if (normal(below) && residual(below, x) <= error) begin
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // Check every result leaving the chains
  longint checked = 0;
  longint flagged = 0;
  longint seed_zero = 0;
  longint flushed = 0;
  longint differing = 0;
  longint accuracy_misses = 0;
  longint not_nearest = 0;
  longint sanity_errors = 0;
  int     vector_checked = 0;
  int     vector_errors = 0;
  int     class_differing = 0;

  always @(posedge clk) begin
    logic [31:0] x;
    logic [31:0] seed_out;
    logic        flag_out;
    logic [7:0]  exponent;
    logic [31:0] model_seed;
    logic [31:0] model_flag;
    logic [31:0] model_result;
    x = x_pipe[LATENCY-1];
    seed_out = seed_pipe[LATENCY-2];
    flag_out = flag_pipe[LATENCY-2];
    exponent = x[30:23];

    if (valid_pipe[LATENCY-1] && vector_pipe[LATENCY-1]) begin
      vector_checked++;
      model_seed = word(index_pipe[LATENCY-1], 1);
      model_flag = word(index_pipe[LATENCY-1], 2);
      model_result = word(index_pipe[LATENCY-1], 3);
      if (seed_out !== model_seed || flag_out !== model_flag[0] || y2_good !== model_result) begin
        vector_errors++;
        if (longint'(vector_errors) <= show_limit) begin
          $display("recip: vector %0d x %08h: seed %08h flag %b reciprocal %08h, model %08h %0d %08h",
                   index_pipe[LATENCY-1], x, seed_out, flag_out, y2_good, model_seed, model_flag, model_result);
        end
      end
      if (vector_checked == vector_count) begin
        $display("recip: model vectors checked %0d, mismatches %0d", vector_checked, vector_errors);
      end
    end

    if (valid_pipe[LATENCY-1] && !vector_pipe[LATENCY-1]) begin
      checked++;

      // Classify the operand as the sequencer does
      if (flag_out !== (exponent == 8'd0 || exponent == 8'hFF)) begin
        sanity_errors++;
        if (sanity_errors <= show_limit) begin
          $display("recip: x %08h flag %b against its exponent %02h", x, flag_out, exponent);
        end
      end
      if (flag_out) begin
        // Count a flagged operand apart, because the program branches on F and runs no step
        flagged++;
      end else begin
        if (y2_good != y2_mutant) begin
          differing++;
          class_differing++;
          if (differing <= show_limit) begin
            $display("recip: DIFF x %08h seed %08h/%08h y1 %08h/%08h y2 %08h/%08h nearest %b/%b",
                     x, seed_out, seed_out ^ flip_mask, y1_good, y1_mutant, y2_good, y2_mutant,
                     normal(y2_good) && nearest(y2_good, x), normal(y2_mutant) && nearest(y2_mutant, x));
          end
        end

        // Hold the good chain to the exact reciprocal
        if (exponent >= 8'd253) begin
          seed_zero++;
          if (y2_good != {x[31], 31'd0}) begin
            sanity_errors++;
            if (sanity_errors <= show_limit) begin
              $display("recip: x %08h with a zero seed gave %08h", x, y2_good);
            end
          end
        end else if (y2_good[30:23] == 8'd0 && exponent == 8'd252) begin
          flushed++;
        end else if (!normal(y2_good) || residual(y2_good, x) > 1.0 / real'(1 << 23)) begin
          accuracy_misses++;
          if (accuracy_misses <= show_limit) begin
            $display("recip: x %08h gave %08h, more than one unit in the last place from 1/x", x, y2_good);
          end
        end else if (!nearest(y2_good, x)) begin
          not_nearest++;
        end
      end

      // Report each finished class
      if (x[22:0] == 23'(mantissa_last)) begin
        $display("recip: class sign %0d exponent %0d done, differing %0d, operands so far %0d",
                 x[31], exponent, class_differing, checked);
        class_differing = 0;
      end

      if (checked == sweep_total) begin
        $display("recip: summary operands %0d flagged %0d zero_seed %0d flushed %0d differing %0d",
                 checked, flagged, seed_zero, flushed, differing);
        $display("recip: checks vectors %0d vector_errors %0d accuracy_misses %0d sanity_errors %0d not_nearest %0d",
                 vector_checked, vector_errors, accuracy_misses, sanity_errors, not_nearest);
        if (vector_checked != vector_count || vector_errors != 0 || accuracy_misses != 0 || sanity_errors != 0) begin
          $display("recip: FAIL, the good chain does not hold to the model or to 1/x");
          $fatal(1, "recip: stopped on a failed check");
        end else if (differing != 0) begin
          $display("recip: FAIL, seed bit %0d inverted changes %0d reciprocals", flip_bit, differing);
          $fatal(1, "recip: stopped on a changed reciprocal");
        end
        $display("recip: PASS, seed bit %0d inverted changes no reciprocal", flip_bit);
        $finish;
      end
    end
  end

endmodule
