// FMA unit testbench

`timescale 1ns / 1ps

module fma_tb;

  localparam int COLUMNS = 6;
  localparam int MAX_VECTORS = 40000;
  localparam int LATENCY = 5;
  localparam int ADDEND_DELAY = 2;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        in_valid = 1'b0;
  logic [31:0] a = '0;
  logic [31:0] b = '0;
  logic        sub = 1'b0;
  logic [31:0] c = '0;
  logic        out_valid;
  logic [31:0] result;
  logic        out_invalid;
  logic        out_overflow;

  vtl_fma u_dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (in_valid),
    .a            (a),
    .b            (b),
    .sub          (sub),
    .c            (c),
    .out_valid    (out_valid),
    .result       (result),
    .out_invalid  (out_invalid),
    .out_overflow (out_overflow)
  );

  always #3.5714 clk = ~clk;

  logic [31:0] words [COLUMNS*MAX_VECTORS+1];
  int          vector_count;
  string       vector_file;
  int          report_limit;

  // Issue bookkeeping
  int          issued_vector [$];
  int          issued_cycle [$];
  int          addend_vector [ADDEND_DELAY+1];
  int          cycle = 0;
  int          next_vector = 0;
  int          checked = 0;
  int          errors = 0;
  int          result_errors = 0;
  int          invalid_errors = 0;
  int          overflow_errors = 0;
  int          timing_errors = 0;
  logic [15:0] lfsr = 16'hACE1;

  function automatic logic [31:0] word(int vector, int column);
    return words[1+COLUMNS*vector+column];
  endfunction

  // Step the bubble and filler generator
  always @(posedge clk) begin
    lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
  end

  // Drive a, b and sub, then c two cycles later
  always @(posedge clk) begin
    int vector;
    logic bubble;

    cycle <= cycle + 1;
    vector = -1;
    bubble = (cycle >= 2000) && (lfsr[2:0] == 3'd0);
    if (rst_n && next_vector < vector_count && !bubble) begin
      vector = next_vector;
      next_vector <= next_vector + 1;
    end

    if (vector >= 0) begin
      in_valid <= 1'b1;
      a <= word(vector, 0);
      b <= word(vector, 1);
      sub <= 1'(word(vector, 3));
      issued_vector.push_back(vector);
      issued_cycle.push_back(cycle);
    end else begin
      in_valid <= 1'b0;
      a <= {lfsr, lfsr};
      b <= {lfsr[7:0], lfsr, lfsr[15:8]};
      sub <= lfsr[5];
    end

    for (int stage = ADDEND_DELAY; stage > 0; stage--) begin
      addend_vector[stage] = addend_vector[stage-1];
    end
    addend_vector[0] = vector;
    if (addend_vector[ADDEND_DELAY] >= 0) begin
      c <= word(addend_vector[ADDEND_DELAY], 2);
    end else begin
      c <= {lfsr[3:0], lfsr, lfsr[15:4]};
    end
  end

  // Compare every result with its vector
  always @(posedge clk) begin
    if (rst_n && out_valid) begin
      int vector;
      int latency;
      logic [31:0] expected;
      logic [1:0] flags;

      if (issued_vector.size() == 0) begin
        $display("FAIL fma_tb: out_valid at cycle %0d with nothing issued", cycle);
        timing_errors++;
        errors++;
      end else begin
        vector = issued_vector.pop_front();
        latency = cycle - 1 - issued_cycle.pop_front();
        expected = word(vector, 4);
        flags = 2'(word(vector, 5));
        checked++;
        if (checked % 10000 == 0) begin
          $display("fma_tb: %0d results checked", checked);
        end

        if (latency != LATENCY) begin
          timing_errors++;
        end
        if (result !== expected) begin
          result_errors++;
        end
        if (out_invalid !== flags[1]) begin
          invalid_errors++;
        end
        if (out_overflow !== flags[0]) begin
          overflow_errors++;
        end
        if (latency != LATENCY || result !== expected || out_invalid !== flags[1] || out_overflow !== flags[0]) begin
          errors++;
          if (errors <= report_limit) begin
            $display("mismatch vector %0d: a %08x b %08x c %08x sub %0d -> result %08x inv %0b ovf %0b latency %0d, expected %08x inv %0b ovf %0b",
                     vector, word(vector, 0), word(vector, 1), word(vector, 2), 1'(word(vector, 3)),
                     result, out_invalid, out_overflow, latency, expected, flags[1], flags[0]);
          end
        end
      end
    end
  end

  // Check that reset holds the output idle
  always @(posedge clk) begin
    if (!rst_n && out_valid !== 1'b0) begin
      $display("FAIL fma_tb: out_valid is %b during reset", out_valid);
      timing_errors++;
      errors++;
    end
  end

  initial begin
    // Start high so that two-state simulators see the reset edge too
    rst_n = 1'b1;
    #1 rst_n = 1'b0;
    if (!$value$plusargs("report_limit=%d", report_limit)) begin
      report_limit = 20;
    end
    if (!$value$plusargs("vectors=%s", vector_file)) begin
      vector_file = "tests/cases/fma_vectors.hex";
    end
    for (int stage = 0; stage <= ADDEND_DELAY; stage++) begin
      addend_vector[stage] = -1;
    end
    $readmemh(vector_file, words);
    vector_count = words[0];
    if (vector_count <= 0 || vector_count > MAX_VECTORS || $isunknown(word(vector_count - 1, 5))) begin
      $fatal(1, "FAIL fma_tb: cannot read %s (count %0d)", vector_file, vector_count);
    end
    $display("fma_tb: %0d vectors from %s", vector_count, vector_file);

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;

    // Wait for every result, with a margin for bubbles
    while (checked < vector_count && cycle < 2 * vector_count + 100) begin
      @(posedge clk);
    end
    repeat (LATENCY + 2) @(posedge clk);

    if (checked != vector_count) begin
      $display("fma_tb: only %0d of %0d results arrived", checked, vector_count);
      errors++;
    end
    $display("fma_tb: mismatches result %0d, out_invalid %0d, out_overflow %0d, latency %0d",
             result_errors, invalid_errors, overflow_errors, timing_errors);
    if (errors == 0) begin
      $display("PASS fma_tb: %0d vectors", checked);
      $finish;
    end else begin
      $display("FAIL fma_tb: %0d of %0d vectors wrong", errors, vector_count);
      $fatal(1, "fma_tb failed");
    end
  end

endmodule
