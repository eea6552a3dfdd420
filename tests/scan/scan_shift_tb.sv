// Scan shift through every chain and clock gate

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 4;
  localparam real SHIFT_PERIOD_NS = 50.0;
  localparam int RESET_CYCLES = 4;
  localparam int SETTLE_CYCLES = 2;
  localparam int BLOCK_BITS = 512;
  localparam int RUN_BITS = 64;
  localparam int DELAY_SEARCH = 64;
  localparam int PATTERN_MARGIN = 256;

  logic       clk_core = 1'b0;
  logic       rst_n = 1'b0;
  logic       test_mode = 1'b1;
  logic       scan_en = 1'b1;
  logic       mbist_en = 1'b0;
  logic       spi_cs_n = 1'b0;
  logic [3:0] scan_in = 4'b0000;
  wire  [3:0] scan_out;
  wire        spi_miso;
  wire        pps;
  wire        epoch_irq;
  wire        mbist_done;
  wire        mbist_fail;

  // Hold the functional clocks still, since the test clock muxes take every domain to clk_core.
  // Hold spi_cs_n low because it clears the SPI frame registers asynchronously in every mode.
  vtl_chip dut (
    .clk_core   (clk_core),
    .rst_n      (rst_n),
    .fe_clk     (1'b0),
    .fe_l1_i    (2'b00),
    .fe_l1_q    (2'b00),
    .fe_l2_i    (2'b00),
    .fe_l2_q    (2'b00),
    .spi_sclk   (1'b0),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (1'b0),
    .spi_miso   (spi_miso),
    .pps        (pps),
    .epoch_irq  (epoch_irq),
    .mbist_done (mbist_done),
    .mbist_fail (mbist_fail),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .mbist_en   (mbist_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #(SHIFT_PERIOD_NS / 2.0) clk_core = ~clk_core;

  int lengths[CHAINS];
  int pattern_bits;
  int cycles;
  bit sent[CHAINS][$];
  logic seen[CHAINS][$];
  logic [31:0] lfsr[CHAINS];

  // Filled in by the probe bound into every clock gate cell
  bit   shifting = 1'b0;
  int   gates_found = 0;
  int   gates_failed = 0;
  event report;

  // Step one chain's pattern: a 0011 run opens every block, pseudo-random bits fill the rest
  function automatic bit next_bit(input int chain, input int step);
    if (step % BLOCK_BITS < RUN_BITS) begin
      return step % 4 >= 2;
    end
    lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
    return lfsr[chain][0];
  endfunction

  // Count the mismatches of a chain's output against its input delayed by some cycles
  function automatic int mismatches(input int chain, input int delay, input int first, input int last);
    int count = 0;
    for (int step = first; step <= last; step++) begin
      if (step - delay < 0 || seen[chain][step] !== logic'(sent[chain][step - delay])) begin
        count++;
      end
    end
    return count;
  endfunction

  initial begin
    automatic int failed_chains = 0;
    automatic int longest = 0;

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), lengths[chain]) || lengths[chain] < 1) begin
        $fatal(1, "scan_shift: no +length%0d plusarg", chain);
      end
      longest = lengths[chain] > longest ? lengths[chain] : longest;
      lfsr[chain] = 32'h1 + 32'h9e37_79b9 * (chain + 1);
    end
    pattern_bits = longest + PATTERN_MARGIN;
    cycles = pattern_bits + longest;
    $display("scan_shift: %0d chains, longest %0d flops, %0d pattern bits, %0d shift cycles of %0.1f ns",
             CHAINS, longest, pattern_bits, cycles, SHIFT_PERIOD_NS);

    // Enter the shift mode inside a chip reset
    repeat (RESET_CYCLES) @(posedge clk_core);
    #(SHIFT_PERIOD_NS / 2.0) rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clk_core);

    // Sample scan_out late in each cycle, then drive the next scan_in bit. The gate probes count
    // the clock edges of the loop alone, so the flag changes away from any edge.
    #1.0 shifting = 1'b1;
    for (int step = 0; step < cycles; step++) begin
      @(posedge clk_core);
      #(SHIFT_PERIOD_NS * 0.8);
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic bit value = next_bit(chain, step);
        seen[chain].push_back(scan_out[chain]);
        sent[chain].push_back(value);
        scan_in[chain] = value;
      end
      if ((step + 1) % 1000 == 0) begin
        $display("scan_shift: %0d of %0d cycles at %0t", step + 1, cycles, $time);
      end
    end
    shifting = 1'b0;

    // List every clock gate, each of which must pass every shift edge through its test enable
    -> report;
    #1.0;
    $display("scan_shift: %0d clock gates, %0d stopped a shift edge", gates_found, gates_failed);

    // Judge every chain over the cycles after its own length
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int first = lengths[chain];
      automatic int last = cycles - 1;
      automatic int unknown = 0;
      automatic int errors = 0;
      automatic int reset_ones = 0;
      automatic int reset_unknown = 0;
      automatic int first_error = -1;

      for (int step = first; step <= last; step++) begin
        if ($isunknown(seen[chain][step])) begin
          unknown++;
        end
        if (first_error < 0 && seen[chain][step] !== logic'(sent[chain][step - lengths[chain]])) begin
          first_error = step;
        end
      end
      errors = mismatches(chain, lengths[chain], first, last);

      // Count what left the chain ahead of the pattern, which is the state after reset
      for (int step = 0; step < first && step < cycles; step++) begin
        if ($isunknown(seen[chain][step])) begin
          reset_unknown++;
        end else if (seen[chain][step] === 1'b1) begin
          reset_ones++;
        end
      end

      // A chain that compared fewer bits than the pattern holds has not passed
      if (errors == 0 && unknown == 0 && last - first + 1 >= pattern_bits) begin
        $display("scan_shift: chain %0d: %0d flops, %0d bits compared, PASS (before the pattern, not judged: %0d ones, %0d unknown)",
                 chain, lengths[chain], last - first + 1, reset_ones, reset_unknown);
      end else if (unknown == last - first + 1) begin
        failed_chains++;
        $error("scan_shift: chain %0d: %0d flops, %0d bits compared, FAIL: every bit unknown",
               chain, lengths[chain], last - first + 1);
      end else begin
        automatic int best_delay = -1;
        automatic int best_errors = last - first + 2;
        failed_chains++;

        // Find the delay that fits the output best, to tell a wrong length from a broken chain
        for (int delay = lengths[chain] - DELAY_SEARCH; delay <= lengths[chain] + DELAY_SEARCH; delay++) begin
          int count;
          if (delay < 0 || delay > last) begin
            continue;
          end
          count = mismatches(chain, delay, first + DELAY_SEARCH, last);
          if (count < best_errors) begin
            best_errors = count;
            best_delay = delay;
          end
        end
        $error("scan_shift: chain %0d: %0d flops, %0d bits compared, FAIL: %0d mismatches, %0d unknown, first at cycle %0d; best fit a delay of %0d cycles with %0d mismatches",
               chain, lengths[chain], last - first + 1, errors, unknown, first_error, best_delay, best_errors);
      end
    end

    if (gates_found == 0) begin
      $error("scan_shift: no clock gate found");
    end
    if (gates_failed > 0) begin
      $error("scan_shift: %0d clock gates stopped a shift edge", gates_failed);
    end
    if (failed_chains == 0 && gates_found > 0 && gates_failed == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d clock gates", CHAINS, gates_found);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains, %0d of %0d clock gates", failed_chains, CHAINS, gates_failed, gates_found);
    end
    $finish;
  end

endmodule
