// Converter unit testbench

`timescale 1ns / 1ps

module fp_cvt_tb;

  localparam int COLUMNS = 5;
  localparam int MAX_VECTORS = 12000;
  localparam int LATENCY = 2;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        in_valid = 1'b0;
  logic        to_int = 1'b0;
  logic [31:0] operand = '0;
  logic [7:0]  shift = '0;
  logic        out_valid;
  logic [31:0] result;

  vtl_fp_cvt u_dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .to_int    (to_int),
    .operand   (operand),
    .shift     (shift),
    .out_valid (out_valid),
    .result    (result)
  );

  always #3.5714 clk = ~clk;

  logic [31:0] words [COLUMNS*MAX_VECTORS+1];
  int          vector_count;
  string       vector_file;
  int          issued_vector [$];
  int          issued_cycle [$];
  int          cycle = 0;
  int          next_vector = 0;
  int          checked = 0;
  int          errors = 0;
  logic [15:0] lfsr = 16'h3C5A;

  function automatic logic [31:0] word(int vector, int column);
    return words[1+COLUMNS*vector+column];
  endfunction

  // Issue one conversion a cycle, with bubbles of random filler
  always @(posedge clk) begin
    lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    cycle <= cycle + 1;
    if (rst_n && next_vector < vector_count && lfsr[1:0] != 2'd0) begin
      in_valid <= 1'b1;
      to_int <= 1'(word(next_vector, 0));
      operand <= word(next_vector, 1);
      shift <= 8'(word(next_vector, 2));
      issued_vector.push_back(next_vector);
      issued_cycle.push_back(cycle);
      next_vector <= next_vector + 1;
    end else begin
      in_valid <= 1'b0;
      to_int <= lfsr[3];
      operand <= {lfsr, lfsr[7:0], lfsr[15:8]};
      shift <= lfsr[11:4];
    end
  end

  // Compare result and latency
  always @(posedge clk) begin
    if (!rst_n && out_valid !== 1'b0) begin
      $display("mismatch: out_valid is %b during reset", out_valid);
      errors++;
    end
    if (rst_n && out_valid) begin
      int vector;
      int latency;
      if (issued_vector.size() == 0) begin
        $display("mismatch: out_valid at cycle %0d with nothing issued", cycle);
        errors++;
      end else begin
        vector = issued_vector.pop_front();
        latency = cycle - 1 - issued_cycle.pop_front();
        checked++;
        if (latency != LATENCY || result !== word(vector, 3)) begin
          errors++;
          if (errors <= 20) begin
            $display("mismatch vector %0d: op %0d operand %08x shift %0d -> %08x latency %0d, expected %08x",
                     vector, word(vector, 0), word(vector, 1), $signed(8'(word(vector, 2))), result, latency,
                     word(vector, 3));
          end
        end
      end
    end
  end

  initial begin
    // Start high so that two-state simulators see the reset edge too
    rst_n = 1'b1;
    #1 rst_n = 1'b0;
    if (!$value$plusargs("vectors=%s", vector_file)) begin
      vector_file = "tests/cases/cvt_vectors.hex";
    end
    $readmemh(vector_file, words);
    vector_count = words[0];
    if (vector_count <= 0 || vector_count > MAX_VECTORS || $isunknown(word(vector_count - 1, 4))) begin
      $fatal(1, "FAIL fp_cvt_tb: cannot read %s", vector_file);
    end
    $display("fp_cvt_tb: %0d vectors from %s", vector_count, vector_file);

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    while (checked < vector_count && cycle < 4 * vector_count + 100) begin
      @(posedge clk);
    end
    repeat (LATENCY + 2) @(posedge clk);

    if (checked != vector_count) begin
      $display("mismatch: only %0d of %0d results arrived", checked, vector_count);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS fp_cvt_tb: %0d vectors", checked);
      $finish;
    end else begin
      $display("FAIL fp_cvt_tb: %0d errors in %0d vectors", errors, vector_count);
      $fatal(1, "fp_cvt_tb failed");
    end
  end

endmodule
