// Memory BIST result bench

`timescale 1ns/1ps

module bist_fault_tb;

  localparam real CORE_PERIOD_NS = 7.1428;
  localparam real FE_PERIOD_NS = 28.5714;
  localparam real SCLK_PERIOD_NS = 100.0;
  localparam real RESET_NS = 200.0;
  localparam int  BIST_LIMIT_CYCLES = 20000;
  localparam int  HOLD_CYCLES = 200;
  localparam real WATCHDOG_NS = 1.0e6;

  localparam logic [31:0] CHIP_ID = 32'h564C5402;
  localparam logic [9:0]  REG_ID = 10'h000;
  localparam logic [9:0]  REG_STATUS = 10'h002;
  localparam logic [9:0]  REG_MBIST = 10'h008;

  logic       clk_core = 1'b0;
  logic       rst_n = 1'b0;
  logic       fe_clk = 1'b0;
  logic [1:0] fe_l1_i = 2'b01;
  logic [1:0] fe_l1_q = 2'b10;
  logic [1:0] fe_l2_i = 2'b11;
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

  string expect_kind;
  int    macro;
  int    errors = 0;
  bit    expect_fail;
  logic [9:0] expect_mbist;
  logic [31:0] chip_id;

  // Run the core and sample clocks with unrelated phases
  initial begin
    #1.37;
    forever #(CORE_PERIOD_NS / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #5.9;
    forever #(FE_PERIOD_NS / 2.0) fe_clk = ~fe_clk;
  end

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog expired");
    finish_run();
  end

  task automatic fail(input string message);
    errors++;
    $error("bist_fault_tb: %s", message);
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("bist_fault_tb: PASS");
    end else begin
      $display("bist_fault_tb: FAIL, %0d errors", errors);
    end
    $finish;
  endtask

  // Read one register with a 64-edge mode 0 frame
  task automatic spi_read(input logic [9:0] address, output logic [31:0] data);
    logic [63:0] frame;
    frame = {1'b0, 5'd0, address, 16'd0, 32'd0};
    data = 'x;
    spi_mosi = frame[63];
    spi_cs_n = 1'b0;
    #60.0;
    for (int edge_index = 1; edge_index <= 64; edge_index++) begin
      if (edge_index >= 33) data[64 - edge_index] = spi_miso;
      spi_sclk = 1'b1;
      #(SCLK_PERIOD_NS / 2.0);
      spi_sclk = 1'b0;
      #20.0;
      if (edge_index < 64) spi_mosi = frame[63 - edge_index];
      #(SCLK_PERIOD_NS / 2.0 - 20.0);
    end
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #150.0;
  endtask

  // Compare the pins and registers with the expected result
  task automatic check_result(input string when);
    logic [31:0] mbist;
    logic [31:0] status;

    if (mbist_done !== 1'b1) fail($sformatf("%s: mbist_done is %b, expected 1", when, mbist_done));
    if (mbist_fail !== expect_fail) fail($sformatf("%s: mbist_fail is %b, expected %b", when, mbist_fail, expect_fail));

    spi_read(REG_MBIST, mbist);
    $display("bist_fault_tb: %s: MBIST 0x%08h, fail bits %08b, done %b, signature check %b",
             when, mbist, mbist[7:0], mbist[8], mbist[9]);
    if (mbist[9:0] !== expect_mbist) begin
      fail($sformatf("%s: MBIST[9:0] is 0x%03h, expected 0x%03h", when, mbist[9:0], expect_mbist));
    end

    spi_read(REG_STATUS, status);
    if (status[4:3] !== {expect_fail, 1'b1}) begin
      fail($sformatf("%s: STATUS[4:3] is %b, expected %b", when, status[4:3], {expect_fail, 1'b1}));
    end
  endtask

  // Hold one bit of the chosen engine's signature register
  // The forces stand in bist_fault_misr_force, which the run writes with the RTL's or the
  // netlist's names, and which answers in misr_held once it has forced the bit.
  int misr_engine = -1;
  int misr_held = -1;

  bist_fault_misr_force misr_force ();

  task automatic break_signature_register(input int engine);
    misr_engine = engine;
    #1.0;
    if (misr_held != engine) begin
      fail($sformatf("no signature bit of engine %0d was forced", engine));
    end
  endtask

  initial begin
    logic [31:0] data;
    int cycles;

    // Read the expected outcome
    if (!$value$plusargs("expect=%s", expect_kind)) expect_kind = "good";
    if (!$value$plusargs("macro=%d", macro)) macro = 0;
    if (!$value$plusargs("chip_id=%h", chip_id)) chip_id = CHIP_ID;
    case (expect_kind)
      "good": begin
        expect_fail = 1'b0;
        expect_mbist = 10'h100;
      end
      "memory": begin
        expect_fail = 1'b1;
        expect_mbist = 10'h100 | (10'd1 << macro);
      end
      "misr": begin
        expect_fail = 1'b1;
        expect_mbist = 10'h300 | (10'd1 << macro);
      end
      default: begin
        fail($sformatf("unknown expectation %s", expect_kind));
        finish_run();
      end
    endcase
    if (macro < 0 || macro > 7) begin
      fail($sformatf("no macro %0d", macro));
      finish_run();
    end
    $display("bist_fault_tb: expecting %s, macro %0d, MBIST[9:0] 0x%03h, mbist_fail %b",
             expect_kind, macro, expect_mbist, expect_fail);

    // Reset the chip with every clock running
    #(RESET_NS);
    rst_n = 1'b1;
    repeat (8) @(posedge fe_clk);
    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0) begin
      fail($sformatf("after reset mbist_done %b, mbist_fail %b, expected 0", mbist_done, mbist_fail));
    end

    // Check the host path before trusting a register read
    spi_read(REG_ID, data);
    if (data !== chip_id) fail($sformatf("ID reads 0x%08h, expected 0x%08h", data, chip_id));
    spi_read(REG_MBIST, data);
    if (data[9:0] !== 10'h000) fail($sformatf("MBIST reads 0x%08h before the run, expected 0", data));
    $display("bist_fault_tb: reset done, ID 0x%08h", chip_id);

    if (expect_kind == "misr") break_signature_register(macro);

    // Raise mbist_en between core edges and count core cycles to mbist_done
    @(posedge clk_core);
    #1.3;
    mbist_en = 1'b1;
    $display("bist_fault_tb: mbist_en raised at %0t", $time);
    cycles = 0;
    while (mbist_done !== 1'b1 && cycles < BIST_LIMIT_CYCLES) begin
      @(posedge clk_core);
      cycles++;
    end
    #1.0;
    if (mbist_done !== 1'b1) begin
      fail($sformatf("mbist_done is %b after %0d core cycles", mbist_done, BIST_LIMIT_CYCLES));
      finish_run();
    end
    $display("bist_fault_tb: mbist_done after %0d core cycles, mbist_fail %b", cycles, mbist_fail);

    check_result("run");

    // The result must hold after mbist_en falls
    mbist_en = 1'b0;
    repeat (HOLD_CYCLES) @(posedge clk_core);
    #1.0;
    check_result("after mbist_en fell");

    finish_run();
  end

endmodule
