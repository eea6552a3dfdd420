// Filter epoch count wrap with the record mask

`timescale 1ns/1ps

module epoch_wrap_tb;

  localparam int LANES = 8;

  // Core ports
  logic       clk_core = 1'b0;
  logic       rst_n = 1'b1;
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

  vtl_core #(
    .N_LANES (LANES)
  ) dut (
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

  `include "tb_common.svh"
  `include "tb_host.svh"

  // Lanes of the run: the victim leaves its record of epoch 0 in half 0 and is disabled across
  // the wrap, the reference lane dumps in every epoch from the first tick on
  localparam int VICTIM = 2;
  localparam int REFERENCE = 5;
  localparam logic [31:0] BOTH_LANES = (32'd1 << VICTIM) | (32'd1 << REFERENCE);
  localparam logic [31:0] REFERENCE_ONLY = 32'd1 << REFERENCE;

  // Epoch count written into the timer after the victim's first record, so that the count runs
  // 65,534, 65,535, 0 and 1 in the next four epochs
  localparam logic [15:0] DEPOSIT_COUNT = 16'd65534;
  localparam longint WRAP_EPOCH = 65536;
  localparam int RECORD_WORDS = 10;
  localparam int MEAS_LANE_BASE = 32;
  localparam int MEAS_LANE_WORDS = 8;
  localparam int REENABLE_SAMPLE = 20000;
  localparam int PUBLISH_READS = 120;

  // Bench count of filter epochs, which does not wrap
  longint epoch_number = 0;
  longint tick_sample = 0;
  longint ticks = 0;
  bit     watching = 1'b0;

  // Latest record in each slot of the dump buffer, as written at port A, with the epoch of its
  // tag in the bench count and the number of ticks before its last word
  logic [31:0] slot_words [2][LANES][RECORD_WORDS];
  longint      slot_epoch [2][LANES];
  longint      slot_ticks [2][LANES];
  int          records [LANES];

  // Half handovers and epoch_irq rises seen
  logic        toggle_seen = 1'b0;
  int          handovers = 0;
  int          irq_rises = 0;
  longint      irq_last = -1;
  logic        irq_seen = 1'b0;

  // Lane enables and record mask that each filter cycle works with, taken at its half handover
  logic [31:0]      cycle_lane_en [longint];
  logic [LANES-1:0] cycle_mask [longint];
  logic [LANES-1:0] cycle_used [longint];

  always @(posedge fe_clk) sample_index++;

  // Count ticks, log records and judge each half handover in the sample clock
  always @(posedge dut.clk_smp) begin
    if (watching) begin
      if (dut.epoch_tick) begin
        epoch_number++;
        ticks++;
        tick_sample = sample_index;
      end
      if (dut.dump_a_men) log_write(dut.dump_a_addr, dut.dump_a_din);
      if (dut.half_toggle != toggle_seen) begin
        toggle_seen = dut.half_toggle;
        judge_handover();
      end
    end
  end

  // Check that epoch_irq, an output, rises every 35,000 samples across the wrap
  always @(posedge fe_clk) begin
    if (watching && epoch_irq === 1'b1 && irq_seen !== 1'b1) begin
      if (irq_last >= 0) begin
        check(sample_index - irq_last == SAMPLES_PER_EPOCH,
              $sformatf("epoch_irq rose %0d samples after the previous rise, expected %0d",
                        sample_index - irq_last, SAMPLES_PER_EPOCH));
      end
      irq_last = sample_index;
      irq_rises++;
    end
    if (watching) irq_seen = epoch_irq;
  end

  function automatic logic [15:0] count_of(input longint number);
    return 16'(number);
  endfunction

  // File one port A word into its slot, where the last word completes the record
  task automatic log_write(input logic [7:0] address, input logic [31:0] data);
    int half;
    int lane;
    int word;
    logic [15:0] tag_epoch;
    longint number;
    half = int'(address[7]);
    lane = int'(address[6:0]) / RECORD_WORDS;
    word = int'(address[6:0]) % RECORD_WORDS;
    if (lane >= LANES) begin
      fail($sformatf("port A write to word %0d, beyond the records of %0d lanes", address, LANES));
      return;
    end
    slot_words[half][lane][word] = data;
    if (word != RECORD_WORDS - 1) return;

    // Place the record's tag in the bench count: its own epoch or, just after a tick, the one before
    tag_epoch = slot_words[half][lane][6][31:16];
    if (tag_epoch == count_of(epoch_number)) begin
      number = epoch_number;
    end else if (tag_epoch == count_of(epoch_number - 1)) begin
      number = epoch_number - 1;
    end else begin
      fail($sformatf("lane %0d record tagged epoch %0d written in epoch count %0d", lane, tag_epoch,
                     count_of(epoch_number)));
      number = -1;
    end
    check(half == int'(tag_epoch[0]), $sformatf("lane %0d record of epoch %0d written to half %0d",
                                               lane, tag_epoch, half));
    slot_epoch[half][lane] = number;
    slot_ticks[half][lane] = ticks;
    records[lane]++;
    $display("WRAP record lane %0d epoch %0d half %0d tag %h at sample %0d of the epoch", lane, tag_epoch, half,
             slot_words[half][lane][6], sample_index - tick_sample);
  endtask

  // The half handed over closes the epoch before the current one. Its mask holds the lanes that
  // finished a record in the half since the tick that opened that epoch, whatever the record's tag.
  task automatic judge_handover();
    longint closing;
    logic [LANES-1:0] expected;
    closing = epoch_number - 1;
    expected = '0;
    for (int n = 0; n < LANES; n++) begin
      if (slot_ticks[int'(closing % 2)][n] >= ticks - 1) expected[n] = 1'b1;
    end
    handovers++;
    cycle_lane_en[closing] = lane_en_written;
    cycle_mask[closing] = expected;
    $display("WRAP half ready: index %0d epoch %0d mask %b, expected index %0d epoch %0d mask %b", dut.half_index,
             dut.half_epoch, dut.half_written, closing % 2, count_of(closing), expected);
    check(dut.half_index == 1'(closing % 2), $sformatf("half ready of epoch %0d carries half %0d",
                                                      count_of(closing), dut.half_index));
    check(dut.half_epoch == count_of(closing), $sformatf("half ready of epoch %0d carries epoch %0d",
                                                        count_of(closing), dut.half_epoch));
    check(dut.half_written == expected, $sformatf("half ready of epoch %0d carries mask %b, expected %b",
                                                 count_of(closing), dut.half_written, expected));
  endtask

  // Write the host words of the filter and of the two lanes
  task automatic load_memories();
    logic [31:0] lane_words [11];
    lane_words = '{32'd7, 32'h3F800000, 32'h00000000, 32'h00000000, 32'h00000000, 32'h4CEF34D7,
                   32'h00000000, 32'h00000000, 32'h00000000, 32'hC1F00000, 32'h3F800000};
    foreach (lane_words[word]) begin
      spi_write(WIN_CHAN + 10'(21 * VICTIM + word), lane_words[word]);
      spi_write(WIN_CHAN + 10'(21 * REFERENCE + word), lane_words[word]);
    end

    // State 0, process noise and initial covariance larger on the velocities and the drift
    for (int i = 0; i < 22; i++) begin
      spi_write(WIN_FILT + 10'(i), 32'h0);
      spi_write(WIN_FILT + 10'(64 + i), (i >= 3 && i <= 5) || i == 7 ? 32'h3C23D70A : 32'h38D1B717);
      spi_write(WIN_FILT + 10'(96 + i), (i >= 3 && i <= 5) || i == 7 ? 32'h43C80000 : 32'h461C4000);
    end

    // dt, limits, gains, noise and PPS constants, then the initialization request
    spi_write(WIN_FILT + 10'd192, 32'h3A83126F);
    spi_write(WIN_FILT + 10'd193, 32'h42C80000);
    spi_write(WIN_FILT + 10'd194, 32'h41A00000);
    spi_write(WIN_FILT + 10'd195, 32'hC312A8F6);
    spi_write(WIN_FILT + 10'd196, 32'hC3FA0000);
    spi_write(WIN_FILT + 10'd197, 32'h41C80000);
    spi_write(WIN_FILT + 10'd198, 32'h3E800000);
    spi_write(WIN_FILT + 10'd200, 32'h00000000);
    spi_write(WIN_FILT + 10'd201, 32'h447A0000);
    spi_write(WIN_FILT + 10'd202, 32'h00000000);
    spi_write(WIN_FILT + 10'd255, 32'h00000001);
  endtask

  // Poll MEAS_PUB until the cycle of the given epoch is published, and return its half
  task automatic wait_published(input longint number, output int half);
    logic [31:0] published;
    while (epoch_number <= number) sample_cycles(64);
    for (int i = 0; i < PUBLISH_READS; i++) begin
      spi_read_known(REG_MEAS_PUB, published, "MEAS_PUB");
      if (published[1] && published[31:16] == count_of(number)) begin
        half = int'(published[0]);
        $display("WRAP filter cycle of epoch %0d published in half %0d at sample %0d of epoch %0d",
                 count_of(number), half, sample_index - tick_sample, count_of(epoch_number));
        return;
      end
    end
    fail($sformatf("no filter cycle of epoch %0d was published, MEAS_PUB %h", count_of(number), published));
    finish_run();
  endtask

  // Read one measurement word of the published half
  task automatic read_meas(input int half, input int word, output logic [31:0] data);
    spi_read_known(WIN_MEAS + 10'(128 * half + word), data, "measurement word");
  endtask

  // Judge what the filter cycle of one epoch took from the dump buffer, through the host's reads
  task automatic judge_cycle(input longint number);
    int half;
    logic [31:0] data;
    logic [31:0] skip;
    logic [31:0] enabled;
    logic [LANES-1:0] written;
    logic [15:0] count;
    count = count_of(number);
    wait_published(number, half);
    if (!cycle_lane_en.exists(number)) begin
      fail($sformatf("no half ready was seen for epoch %0d", count));
      return;
    end
    enabled = cycle_lane_en[number];
    written = cycle_mask[number];
    cycle_used[number] = '0;

    read_meas(half, 0, data);
    check(data == 32'(count), $sformatf("measurement word 0 of epoch %0d reads %0d", count, data));
    spi_read_known(REG_STATUS, data, "STATUS");
    check(data[31:16] == count && !data[ST_BUSY], $sformatf("STATUS %h after the cycle of epoch %0d", data, count));
    spi_read_known(REG_LANE_SKIP, skip, "LANE_SKIP");

    for (int n = 0; n < LANES; n++) begin
      logic [31:0] words [MEAS_LANE_WORDS];
      logic [31:0] tag;
      bit used;
      tag = slot_words[int'(number % 2)][n][6];
      used = enabled[n] && written[n] && tag[31:16] == count;

      // Read the tag word of a lane that stays disabled, and every word of the two lanes of the case
      if (n != VICTIM && n != REFERENCE) begin
        read_meas(half, MEAS_LANE_BASE + MEAS_LANE_WORDS * n + 7, data);
        check(!enabled[n] && !used, $sformatf("lane %0d was enabled for the cycle of epoch %0d", n, count));
        check(data == 32'd0 && skip[n], $sformatf("epoch %0d disabled lane %0d has tag word %h, LANE_SKIP %0d", count,
                                                 n, data, skip[n]));
        continue;
      end
      for (int k = 0; k < MEAS_LANE_WORDS; k++) read_meas(half, MEAS_LANE_BASE + MEAS_LANE_WORDS * n + k, words[k]);
      $display("WRAP epoch %0d lane %0d: enabled %0d, mask %0d, slot tag %h, tag word %h, LANE_SKIP %0d", count, n,
               enabled[n], written[n], tag, words[7], skip[n]);

      // A lane with its record of this epoch gets its dump words copied
      if (used) begin
        cycle_used[number][n] = 1'b1;
        check(words[7] == slot_words[int'(number % 2)][n][6],
              $sformatf("epoch %0d lane %0d tag word %h, expected the record's %h", count, n, words[7],
                        slot_words[int'(number % 2)][n][6]));
        check(words[3] == slot_words[int'(number % 2)][n][7],
              $sformatf("epoch %0d lane %0d word 35 %h, expected the record's word 7 %h", count, n, words[3],
                        slot_words[int'(number % 2)][n][7]));
        check(words[4] == slot_words[int'(number % 2)][n][8],
              $sformatf("epoch %0d lane %0d word 36 %h, expected the record's word 8 %h", count, n, words[4],
                        slot_words[int'(number % 2)][n][8]));
        continue;
      end

      // Any other lane is skipped, whatever its slot holds
      check(skip[n], $sformatf("epoch %0d lane %0d without a record of the epoch is not in LANE_SKIP", count, n));
      check(words[7] == 32'd0, $sformatf("epoch %0d lane %0d without a record of the epoch has tag word %h", count, n,
                                         words[7]));
      for (int k = 0; k < 5; k++) begin
        check(words[k] == 32'd0, $sformatf("epoch %0d lane %0d without a record of the epoch has word %0d = %h", count,
                                           n, MEAS_LANE_BASE + MEAS_LANE_WORDS * n + k, words[k]));
      end
      if (!enabled[n]) begin
        check(words[5] == 32'd0 && words[6] == 32'd0,
              $sformatf("epoch %0d disabled lane %0d has rate words %h %h", count, n, words[5], words[6]));
      end
    end

    spi_read_known(REG_MEAS_PUB, data, "MEAS_PUB");
    check(data[31:16] == count && int'(data[0]) == half,
          $sformatf("MEAS_PUB changed to %h while the half of epoch %0d was read", data, count));
  endtask

  // Wait for a sample of the current epoch
  task automatic wait_epoch_sample(input longint number, input int sample);
    while (epoch_number < number || (epoch_number == number && sample_index - tick_sample < sample)) begin
      sample_cycles(16);
    end
    check(epoch_number == number, $sformatf("epoch %0d passed before sample %0d", count_of(number), sample));
  endtask

  // Show that the run set up the case it claims
  task automatic expect_case(input bit condition, input string what);
    if (!condition) fail($sformatf("case not reached: %s", what));
  endtask

  initial begin
    longint wait_start;
    watchdog_ns = 8.0e6;
    for (int h = 0; h < 2; h++) begin
      for (int n = 0; n < LANES; n++) begin
        slot_epoch[h][n] = -1;
        slot_ticks[h][n] = -1;
      end
    end
    setup_run();
    power_up();
    watching = 1'b1;
    tick_sample = sample_index;
    $display("WRAP chip reset released at sample %0d", sample_index);

    // Start the victim at the highest code rate, so that its first record falls in epoch 0
    host_rates(VICTIM, CODE_RATE_MAX, 32'd0);
    spi_write(REG_LANE_EN, BOTH_LANES);
    $display("WRAP lanes %0d and %0d enabled at sample %0d", VICTIM, REFERENCE, edge64_sample - tick_sample);
    load_memories();
    spi_write(REG_CTRL, CTRL_FILT_RUN | CTRL_IRQ_EN);
    $display("WRAP memories loaded and the filter started at sample %0d", sample_index - tick_sample);

    // Wait for the victim's record of epoch 0
    wait_start = sample_index;
    while (records[VICTIM] == 0 && sample_index - wait_start < SAMPLES_PER_EPOCH) sample_cycles(1);
    expect_case(records[VICTIM] == 1 && slot_epoch[0][VICTIM] == 0 && epoch_number == 0,
                $sformatf("lane %0d has %0d records in epoch %0d, expected its first in epoch 0", VICTIM,
                          records[VICTIM], count_of(epoch_number)));
    if (errors != 0) finish_run();

    // Deposit the epoch count, an internal register, because 65,534 epochs would take 65 s of chip
    // time. It is forced between two sample clock edges far from a tick and released at once, and
    // the timer keeps the value until its next tick, the only place where it assigns the count.
    @(negedge dut.clk_smp);
    check(!dut.epoch_tick && dut.sample_count < 16'(SAMPLES_PER_EPOCH - 8),
          $sformatf("deposit at sample %0d of the epoch, too close to the tick", dut.sample_count));
    force dut.u_epoch_timer.epoch_count = DEPOSIT_COUNT;
    #1;
    release dut.u_epoch_timer.epoch_count;
    @(negedge dut.clk_smp);
    check(dut.epoch_count == DEPOSIT_COUNT, $sformatf("the epoch count reads %0d after the deposit", dut.epoch_count));
    epoch_number = longint'(DEPOSIT_COUNT);
    $display("WRAP epoch count set to %0d at sample %0d of the epoch", DEPOSIT_COUNT, dut.sample_count);

    // Epoch 65,534: the victim's record of epoch 0 is in half 0 with its mask bit set, and its tag
    // does not match
    judge_cycle(longint'(DEPOSIT_COUNT));
    expect_case(cycle_mask[longint'(DEPOSIT_COUNT)][VICTIM] && cycle_lane_en[longint'(DEPOSIT_COUNT)][VICTIM],
                $sformatf("lane %0d was not enabled with its mask bit set for the cycle of epoch 65534", VICTIM));
    spi_write(REG_LANE_EN, REFERENCE_ONLY);
    $display("WRAP lane %0d disabled at sample %0d of epoch %0d", VICTIM, edge64_sample - tick_sample,
             count_of(epoch_number));

    // Epoch 65,535, the last before the wrap
    judge_cycle(WRAP_EPOCH - 1);

    // Epoch 0 after the wrap: the victim is enabled again late enough that it dumps nothing in the
    // epoch, so that its old record tagged epoch 0 sits in half 0 without its mask bit
    wait_epoch_sample(WRAP_EPOCH, REENABLE_SAMPLE);
    spi_write(REG_LANE_EN, BOTH_LANES);
    $display("WRAP lane %0d enabled again at sample %0d of epoch %0d", VICTIM, edge64_sample - tick_sample,
             count_of(epoch_number));
    judge_cycle(WRAP_EPOCH);
    expect_case(slot_epoch[0][VICTIM] == 0 && slot_words[0][VICTIM][6][31:16] == 16'd0,
                $sformatf("half 0 of lane %0d holds a record of bench epoch %0d, expected the one of epoch 0",
                          VICTIM, slot_epoch[0][VICTIM]));
    expect_case(cycle_lane_en.exists(WRAP_EPOCH) && cycle_lane_en[WRAP_EPOCH][VICTIM],
                $sformatf("lane %0d was not enabled for the cycle of epoch 0 after the wrap", VICTIM));
    expect_case(cycle_mask.exists(WRAP_EPOCH) && !cycle_mask[WRAP_EPOCH][VICTIM],
                $sformatf("lane %0d wrote a record in epoch 0 after the wrap", VICTIM));
    $display("WRAP lane %0d record of epoch 0, 65,536 epochs old, tag %h, was left in half 0", VICTIM,
             slot_words[0][VICTIM][6]);

    // Epoch 1 after the wrap: both lanes dumped again
    judge_cycle(WRAP_EPOCH + 1);
    expect_case(cycle_used[WRAP_EPOCH + 1][VICTIM],
                $sformatf("lane %0d had no record for the cycle of epoch 1 after the wrap", VICTIM));
    for (longint number = WRAP_EPOCH - 1; number <= WRAP_EPOCH + 1; number++) begin
      expect_case(cycle_used[number][REFERENCE], $sformatf("lane %0d had no record for the cycle of epoch %0d",
                                                           REFERENCE, count_of(number)));
    end

    // One tick per 35,000 samples across the wrap, seen at epoch_irq
    $display("WRAP %0d ticks, %0d half handovers, %0d epoch_irq rises", ticks, handovers, irq_rises);
    check(irq_rises >= 4, $sformatf("epoch_irq rose %0d times after IRQ_EN, expected at least 4", irq_rises));
    check(handovers == ticks, $sformatf("%0d half handovers for %0d ticks", handovers, ticks));
    finish_run();
  end

endmodule
