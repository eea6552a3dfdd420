// Correlator lane unit testbench

`timescale 1ns / 1ps

module lane_tb;

  localparam int MAX_CLOCKS = 400000;
  localparam int MAX_EVENTS = 64;
  localparam int MAX_RECORDS = 32;
  localparam int RECORD_WORDS = 11;

  logic        clk_smp = 1'b0;
  logic        rst_n;
  logic        lane_reset_n = 1'b1;
  logic [1:0]  sample_l1_i = '0;
  logic [1:0]  sample_l1_q = '0;
  logic [1:0]  sample_l2_i = '0;
  logic [1:0]  sample_l2_q = '0;
  logic        epoch_tick = 1'b0;
  logic [15:0] filter_epoch = '0;
  logic [15:0] sample_in_epoch = '0;
  logic        ctrl_write = 1'b0;
  logic        ctrl_enable = 1'b0;
  logic        ctrl_band = 1'b0;
  logic        rate_write = 1'b0;
  logic [31:0] rate_code = '0;
  logic [31:0] rate_carr = '0;
  logic [7:0]  rate_seq = '0;
  logic        dump_request;
  logic        dump_half;
  logic [3:0]  dump_word = '0;
  logic        dump_ack = 1'b0;
  logic [31:0] dump_data;

  vtl_lane u_dut (
    .clk_smp        (clk_smp),
    .rst_smp_n      (rst_n),
    .rst_lane_n     (rst_n & lane_reset_n),
    .test_enable    (1'b0),
    .sample_l1_i    (sample_l1_i),
    .sample_l1_q    (sample_l1_q),
    .sample_l2_i    (sample_l2_i),
    .sample_l2_q    (sample_l2_q),
    .epoch_tick     (epoch_tick),
    .filter_epoch   (filter_epoch),
    .sample_in_epoch(sample_in_epoch),
    .ctrl_write     (ctrl_write),
    .ctrl_enable    (ctrl_enable),
    .ctrl_band      (ctrl_band),
    .rate_write     (rate_write),
    .rate_code      (rate_code),
    .rate_carr      (rate_carr),
    .rate_seq       (rate_seq),
    .dump_request   (dump_request),
    .dump_half      (dump_half),
    .dump_word      (dump_word),
    .dump_ack       (dump_ack),
    .dump_data      (dump_data)
  );

  always #14.2857 clk_smp = ~clk_smp;

  logic [31:0] sample_words [MAX_CLOCKS/4+2];
  logic [31:0] event_words [4+5*MAX_EVENTS];
  logic [31:0] record_words [1+RECORD_WORDS*MAX_RECORDS];
  string       scenario;
  string       cases;

  int clocks;
  int event_count;
  int record_count;
  int clock = 0;
  int next_event = 0;
  int next_record = 0;
  int errors = 0;
  int timer_start;
  int timer_epoch;
  int reset_from = -1;
  int reset_to = -1;

  // Dump reader state
  logic        request_before = 1'b0;
  int          request_clock = 0;
  int          read_wait = -1;
  int          read_word = -1;
  logic [31:0] read_record [10];
  logic [15:0] lfsr = 16'h1D2B;

  function automatic logic [7:0] sample_at(int index);
    logic [31:0] packed_word;
    packed_word = sample_words[1 + index / 4];
    return packed_word[8*(index%4) +: 8];
  endfunction

  function automatic logic [31:0] event_field(int index, int field);
    return event_words[4 + 5*index + field];
  endfunction

  function automatic logic [31:0] record_field(int index, int field);
    return record_words[1 + RECORD_WORDS*index + field];
  endfunction

  // Compare one record read from the lane with the next expected one
  task automatic check_record(int first_clock);
    int mismatched;
    if (next_record >= record_count) begin
      $display("mismatch record %0d: unexpected dump requested at clock %0d", next_record, first_clock);
      errors++;
      next_record++;
      return;
    end
    mismatched = 0;
    if (first_clock != int'(record_field(next_record, 0))) begin
      $display("mismatch record %0d: dump requested at clock %0d, expected %0d",
               next_record, first_clock, record_field(next_record, 0));
      mismatched = 1;
    end
    for (int word = 0; word < 10; word++) begin
      if (read_record[word] !== record_field(next_record, word + 1)) begin
        $display("mismatch record %0d word %0d: %08x, expected %08x",
                 next_record, word, read_record[word], record_field(next_record, word + 1));
        mismatched = 1;
      end
    end
    if (read_record[6][16] !== dump_half) begin
      $display("mismatch record %0d: dump_half %b against tag bit 16", next_record, dump_half);
      mismatched = 1;
    end
    if (mismatched) begin
      errors++;
    end else begin
      $display("lane_tb: record %0d matches (clock %0d, tag %08x)", next_record, first_clock, read_record[6]);
    end
    next_record++;
  endtask

  // Present the samples, timer values and transfers of one clock
  task automatic present(int index);
    logic [7:0] bits;
    int position;

    bits = sample_at(index);
    sample_l1_i <= bits[1:0];
    sample_l1_q <= bits[3:2];
    sample_l2_i <= bits[5:4];
    sample_l2_q <= bits[7:6];

    position = timer_start + index;
    sample_in_epoch <= 16'(position % 35000);
    filter_epoch <= 16'(timer_epoch + position / 35000);
    epoch_tick <= (position % 35000 == 0) && (index > 0);

    ctrl_write <= 1'b0;
    rate_write <= 1'b0;
    while (next_event < event_count && int'(event_field(next_event, 0)) == index) begin
      if (event_field(next_event, 1) == 1) begin
        ctrl_write <= 1'b1;
        ctrl_enable <= event_field(next_event, 2) != 0;
        ctrl_band <= event_field(next_event, 3) != 0;
      end else if (event_field(next_event, 1) == 3) begin
        reset_from = index;
        reset_to = index + int'(event_field(next_event, 2));
      end else begin
        rate_write <= 1'b1;
        rate_code <= event_field(next_event, 2);
        rate_carr <= event_field(next_event, 3);
        rate_seq <= 8'(event_field(next_event, 4));
      end
      next_event++;
    end
  endtask

  // Hold the lane reset over the edges that end clocks reset_from to reset_to - 1
  always @(negedge clk_smp) begin
    if (clock == reset_from) begin
      lane_reset_n = 1'b0;
    end
    if (clock == reset_to) begin
      lane_reset_n = 1'b1;
    end
  end

  // Step to the next clock
  always @(posedge clk_smp) begin
    if (rst_n) begin
      present(clock + 1);
      clock <= clock + 1;
    end
  end

  // Read each dump after a short random wait, as the dump writer would
  always @(posedge clk_smp) begin
    lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    dump_ack <= 1'b0;
    if (rst_n) begin
      request_before <= dump_request;
      if (dump_request && !request_before) begin
        request_clock <= clock;
      end

      if (read_word >= 0) begin
        read_record[read_word] = dump_data;
        if (read_word == 9) begin
          check_record(request_clock);
          read_word <= -1;
        end else begin
          read_word <= read_word + 1;
          dump_word <= 4'(read_word + 1);
          dump_ack <= (read_word + 1 == 9);
        end
      end else if (read_wait > 0) begin
        read_wait <= read_wait - 1;
      end else if (read_wait == 0) begin
        read_wait <= -1;
        read_word <= 0;
        dump_word <= 4'd0;
      end else if (dump_request && !dump_ack) begin
        read_wait <= int'(lfsr[5:0]);
      end
    end
  end

  initial begin
    // Start high so that two-state simulators see the reset edge too
    rst_n = 1'b1;
    #1 rst_n = 1'b0;
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases";
    end
    if (!$value$plusargs("scenario=%s", scenario)) begin
      scenario = "track";
    end
    $readmemh({cases, "/lane_", scenario, "_samples.hex"}, sample_words);
    $readmemh({cases, "/lane_", scenario, "_events.hex"}, event_words);
    $readmemh({cases, "/lane_", scenario, "_dumps.hex"}, record_words);
    clocks = sample_words[0];
    event_count = event_words[0];
    record_count = record_words[0];
    if ($isunknown(sample_words[0]) || $isunknown(event_words[0]) || $isunknown(record_words[0]) ||
        clocks <= 0 || clocks > MAX_CLOCKS || event_count > MAX_EVENTS || record_count > MAX_RECORDS ||
        $isunknown(sample_words[(clocks + 3) / 4]) || $isunknown(record_field(record_count - 1, 10))) begin
      $fatal(1, "FAIL lane_tb: cannot read the vectors of scenario %s", scenario);
    end
    timer_start = event_words[1];
    timer_epoch = event_words[2];
    $display("lane_tb: scenario %s, %0d clocks, %0d events, %0d records", scenario, clocks, event_count, record_count);

    // Present clock 0 and release reset before the edge that ends it
    repeat (3) @(posedge clk_smp);
    @(negedge clk_smp);
    present(0);
    rst_n = 1'b1;
    while (clock < clocks + 80) begin
      @(posedge clk_smp);
      if (clock > 0 && clock % 50000 == 0) begin
        $display("lane_tb: clock %0d", clock);
      end
    end

    if (next_record != record_count) begin
      $display("mismatch: %0d records read, %0d expected", next_record, record_count);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS lane_tb: scenario %s, %0d records", scenario, record_count);
      $finish;
    end else begin
      $display("FAIL lane_tb: scenario %s, %0d errors", scenario, errors);
      $fatal(1, "lane_tb failed");
    end
  end

endmodule
