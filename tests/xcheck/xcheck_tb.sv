// Chip pins and clock gate enables through reset and a BIST run, four-state

`timescale 1ns/1ps

module xcheck_tb;

  localparam real CORE_PERIOD_NS = 7.1428;
  localparam real FE_PERIOD_NS = 28.5714;
  localparam real SCLK_PERIOD_NS = 100.0;

  // Reset length covers seven SCLK periods, so every reset synchronizer sees its clock
  localparam int RESET_CYCLES = 100;
  localparam int CHECK_FROM_CYCLES = 8;
  localparam int AFTER_RESET_CYCLES = 2000;
  localparam int BIST_LIMIT_CYCLES = 20000;

  logic       clk_core = 1'b0;
  logic       rst_n = 1'b0;
  logic       fe_clk = 1'b0;
  logic [1:0] fe_l1_i = 2'b00;
  logic [1:0] fe_l1_q = 2'b00;
  logic [1:0] fe_l2_i = 2'b00;
  logic [1:0] fe_l2_q = 2'b00;
  logic       spi_sclk = 1'b0;
  logic       spi_cs_n = 1'b1;
  logic       spi_mosi = 1'b0;
  wire        spi_miso;
  wire        pps;
  wire        epoch_irq;
  wire        mbist_done;
  wire        mbist_fail;
  logic       test_mode = 1'b0;
  logic       scan_en = 1'b0;
  logic       mbist_en = 1'b0;
  logic [3:0] scan_in = 4'b0000;
  wire  [3:0] scan_out;

  vtl_chip dut (
    .clk_core   (clk_core),
    .rst_n      (rst_n),
    .fe_clk     (fe_clk),
    .fe_l1_i    (fe_l1_i),
    .fe_l1_q    (fe_l1_q),
    .fe_l2_i    (fe_l2_i),
    .fe_l2_q    (fe_l2_q),
    .spi_sclk   (spi_sclk),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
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

  // Run every clock, SCLK too, with spi_cs_n high
  always #(CORE_PERIOD_NS / 2.0) clk_core = ~clk_core;
  initial begin
    #1.3;
    forever #(FE_PERIOD_NS / 2.0) fe_clk = ~fe_clk;
  end
  initial begin
    #2.9;
    forever #(SCLK_PERIOD_NS / 2.0) spi_sclk = ~spi_sclk;
  end

  int  errors = 0;
  int  pin_errors[string];
  int  cycle = 0;
  bit  checking = 1'b0;
  bit  bist_running = 1'b0;
  bit  run_bist;
  bit  scan_out_tied;

  // Filled in by the probe bound into every clock gate cell
  bit   released = 1'b0;
  int   gates_found = 0;
  int   gates_unknown = 0;
  event report;

  // Report one failed check, the first few in full
  task automatic fail(input string what, input string pin = "");
    errors++;
    if (pin != "") begin
      pin_errors[pin]++;
    end
    if (errors <= 10) begin
      $error("xcheck: cycle %0d: %s", cycle, what);
    end
  endtask

  // Check that a pin is 0 or 1 and, where the design defines it, its value
  task automatic expect_pin(input string name, input logic value, input logic expected, input bit defined);
    if ($isunknown(value)) begin
      fail($sformatf("%s is %b", name, value), name);
    end else if (defined && value !== expected) begin
      fail($sformatf("%s is %b, expected %b", name, value, expected), name);
    end
  endtask

  // Sample the pins mid-cycle in every core clock
  // spi_cs_n stays high, which holds the frame logic cleared, so spi_miso must be 0. Nothing
  // enables the PPS, the interrupt or a BIST run, so pps, epoch_irq and mbist_* keep their reset 0.
  // Every output is low during the chip reset; once stitched chains drive scan_out, it may
  // take either value after the release.
  always @(negedge clk_core) begin
    cycle++;
    if (checking) begin
      expect_pin("spi_miso", spi_miso, 1'b0, 1'b1);
      expect_pin("pps", pps, 1'b0, 1'b1);
      expect_pin("epoch_irq", epoch_irq, 1'b0, 1'b1);
      expect_pin("mbist_done", mbist_done, 1'b0, !bist_running);
      expect_pin("mbist_fail", mbist_fail, 1'b0, 1'b1);
      for (int chain = 0; chain < 4; chain++) begin
        expect_pin($sformatf("scan_out[%0d]", chain), scan_out[chain], 1'b0, scan_out_tied || !rst_n);
      end
    end
  end

  initial begin
    run_bist = $test$plusargs("bist");
    scan_out_tied = !$test$plusargs("scan");
    $display("xcheck: reset for %0d core cycles, pins checked from cycle %0d on, %0d cycles after release%s",
             RESET_CYCLES, CHECK_FROM_CYCLES, AFTER_RESET_CYCLES, run_bist ? ", then a BIST run" : "");

    // Hold the reset from power-up with every clock running
    repeat (CHECK_FROM_CYCLES) @(posedge clk_core);
    checking = 1'b1;
    repeat (RESET_CYCLES - CHECK_FROM_CYCLES) @(posedge clk_core);
    #1.0 rst_n = 1'b1;
    released = 1'b1;
    $display("xcheck: reset released at %0t", $time);
    repeat (AFTER_RESET_CYCLES) @(posedge clk_core);
    $display("xcheck: %0d cycles checked after release, %0d errors", AFTER_RESET_CYCLES, errors);

    // Run the memory BIST from the pin and wait for its result
    if (run_bist) begin
      bist_running = 1'b1;
      mbist_en = 1'b1;
      $display("xcheck: mbist_en raised at %0t", $time);
      fork
        begin
          wait (mbist_done === 1'b1);
        end
        begin
          repeat (BIST_LIMIT_CYCLES) @(posedge clk_core);
        end
      join_any
      disable fork;
      if (mbist_done !== 1'b1) begin
        fail($sformatf("mbist_done is %b after %0d core cycles", mbist_done, BIST_LIMIT_CYCLES));
      end else begin
        $display("xcheck: mbist_done at %0t, mbist_fail %b", $time, mbist_fail);
        repeat (4) @(posedge clk_core);
        if (mbist_fail !== 1'b0) fail($sformatf("mbist_fail is %b", mbist_fail));
        if (mbist_done !== 1'b1) fail($sformatf("mbist_done fell to %b", mbist_done));
      end
    end

    foreach (pin_errors[pin]) begin
      $display("xcheck: %s failed in %0d cycles", pin, pin_errors[pin]);
    end

    // List every clock gate, and fail on none or on one whose enable was unknown after release
    -> report;
    #1;
    $display("xcheck: %0d clock gates, %0d with an unknown enable or gated clock after release", gates_found, gates_unknown);
    if (gates_found == 0) begin
      fail("no clock gate found");
    end
    if (gates_unknown > 0) begin
      fail($sformatf("%0d clock gates with an unknown enable or gated clock after release", gates_unknown));
    end
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
