// BIST start behind the clock gates

`timescale 1ns/1ps

module bist_gate_tb;

  // Pads
  logic       clk_core = 1'b0;
  logic       rst_n = 1'b1;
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

  `include "tb_common.svh"
  `include "tb_host.svh"

  localparam int GATES = 9;
  localparam int IDLE_CYCLES = 5000;
  localparam int RUN_LIMIT_CYCLES = 8000;
  localparam int CLOSE_WATCH_CYCLES = 300;
  localparam int HOLD_CYCLES = 2000;
  localparam int RESET_CYCLES = 9;

  // Edges from the first edge after rst_n rises to the one that sees rst_core_n high: the chip
  // reset's catching synchronizer and the two flops that assert it on a clock edge come before the
  // release synchronizer
  localparam int CORE_RELEASE_AFTER = 5;
  localparam int CORE_ASSERT_AFTER = 2;
  localparam logic [9:0] MBIST_GOOD = 10'h100;
  localparam logic [9:0] MBIST_FP0_FAIL = 10'h104;

  // Second rises during a run, in core cycles after the first synchronized rise
  localparam int HOLD_RISE_OFFSET = 8;
  localparam int RUN_RISE_OFFSET = 2500;

  // Controller states in the RTL's encoding, read only in the RTL run
  localparam logic [2:0] STATE_IDLE = 3'd0;
  localparam logic [2:0] STATE_HOLD = 3'd1;
  localparam logic [2:0] STATE_RUN = 3'd3;
  localparam logic [2:0] STATE_RELEASE = 3'd4;

  // Probes
  logic       stuck = 1'b0;
  logic [8:0] gated_clk;
  logic       bist_enable;
  logic       internal;
  logic       rst_core_n;
  logic       mbist_en_sync;
  logic       detect;
  logic       start_request;
  logic       clk_enable;
  logic [2:0] state;
  logic [3:0] count;

  bist_gate_probes probes (
    .stuck         (stuck),
    .gated_clk     (gated_clk),
    .bist_enable   (bist_enable),
    .internal      (internal),
    .rst_core_n    (rst_core_n),
    .mbist_en_sync (mbist_en_sync),
    .detect        (detect),
    .start_request (start_request),
    .clk_enable    (clk_enable),
    .state         (state),
    .count         (count)
  );

  // Edge record
  // Core edges are numbered from the start. Each is sampled a quarter period later, when a gate
  // that passed the edge is still high and every flop shows the value it took at the edge.
  bit      armed = 1'b0;
  longint  edge_index = 0;
  realtime edge_time = 0;
  event    edge_sampled;
  longint  release_edge = 0;
  longint  release_edges[$];
  longint  reset_marks[$];
  longint  pass_first[$];
  longint  pass_last[$];
  longint  pass_count[GATES];
  longint  rise_count[GATES];
  longint  done_change_edge[$];
  logic    done_change_value[$];
  longint  fail_change_edge[$];
  logic    fail_change_value[$];
  longint  done_rise_edge = -1;
  longint  bist_enable_rises[$];
  longint  sync_rise_edge[$];
  longint  sync_high_cycles[$];
  logic [2:0] sync_rise_state[$];
  logic [3:0] sync_rise_count[$];
  logic    sync_rise_detect[$];
  logic    sync_rise_request[$];
  longint  core_release_edges[$];
  logic    done_last = 1'b0;
  logic    fail_last = 1'b0;
  logic    enable_last = 1'b0;
  logic    sync_last = 1'b0;
  logic    core_last = 1'b0;
  bit      unknown_reported = 1'b0;

  initial begin : edge_monitor
    wait (clocks_on);
    forever begin
      @(posedge clk_core);
      edge_index++;
      edge_time = $realtime;
      #(core_period / 4.0);
      if (armed) sample_edge();
      -> edge_sampled;
    end
  end

  task automatic sample_edge();
    // Gates
    if ($isunknown(gated_clk)) begin
      if (!unknown_reported) fail($sformatf("edge %0d: gate outputs %b unknown", edge_index, gated_clk));
      unknown_reported = 1'b1;
    end else if (gated_clk != '0 && gated_clk != '1) begin
      fail($sformatf("edge %0d: gates disagree, outputs %b", edge_index, gated_clk));
    end
    for (int g = 0; g < GATES; g++) begin
      if (gated_clk[g] === 1'b1) pass_count[g]++;
    end
    if (gated_clk[0] === 1'b1) begin
      if (pass_last.size() > 0 && pass_last[$] == edge_index - 1) begin
        pass_last[$] = edge_index;
      end else begin
        pass_first.push_back(edge_index);
        pass_last.push_back(edge_index);
      end
    end

    // Pins
    if ($isunknown({mbist_done, mbist_fail}) && !unknown_reported) begin
      fail($sformatf("edge %0d: mbist_done %b, mbist_fail %b", edge_index, mbist_done, mbist_fail));
      unknown_reported = 1'b1;
    end
    if (mbist_fail !== fail_last) begin
      fail_change_edge.push_back(edge_index);
      fail_change_value.push_back(mbist_fail);
      fail_last = mbist_fail;
    end
    if (mbist_done !== done_last) begin
      done_change_edge.push_back(edge_index);
      done_change_value.push_back(mbist_done);
      if (mbist_done === 1'b1) done_rise_edge = edge_index;
      done_last = mbist_done;
    end

    // Reference pin of the netlist run
    if (bist_enable === 1'b1 && enable_last !== 1'b1) bist_enable_rises.push_back(edge_index);
    enable_last = bist_enable;

    // Start logic, in the RTL run only
    if (internal === 1'b1) begin
      if (mbist_en_sync === 1'b1 && sync_last !== 1'b1) begin
        sync_rise_edge.push_back(edge_index);
        sync_high_cycles.push_back(0);
        sync_rise_state.push_back(state);
        sync_rise_count.push_back(count);
        sync_rise_detect.push_back(detect);
        sync_rise_request.push_back(start_request);
      end
      if (mbist_en_sync === 1'b1) sync_high_cycles[$]++;
      sync_last = mbist_en_sync;
      if (rst_core_n === 1'b1 && core_last !== 1'b1) core_release_edges.push_back(edge_index);
      core_last = rst_core_n;
    end
  endtask

  // Count every rising edge of every gate, to find a glitch that the samples miss
  for (genvar g = 0; g < GATES; g++) begin : g_rise
    always @(posedge gated_clk[g]) begin
      if (armed) rise_count[g]++;
    end
  end

  // Mark where the chip reset clears the pins, which the core domain asserts at the second edge
  always @(negedge rst_n) begin
    if (armed) reset_marks.push_back(edge_index + CORE_ASSERT_AFTER);
  end

  // Rises of the pin
  // Each rise is kept with the core edge k at which the synchronized pin goes high and whether a run
  // must start from it. A run must pass its first gated edge at k + 3, raise mbist_done at an edge r
  // and pass its last gated edge at r + 1. A run made with the stuck bit must fail u_mem_fp0.
  typedef struct {
    string  label;
    longint sync_edge;
    bit     accepted;
    bit     fail_expected;
    longint enable_edge;
    longint done_edge;
  } rise_t;

  rise_t  rises[$];
  longint reference_cycles = -1;

  function automatic int add_rise(input string label, input longint sync_edge, input bit accepted);
    rise_t rise;
    rise.label = label;
    rise.sync_edge = sync_edge;
    rise.accepted = accepted;
    rise.fail_expected = stuck;
    rise.enable_edge = -1;
    rise.done_edge = -1;
    rises.push_back(rise);
    return rises.size() - 1;
  endfunction

  // Synchronized edge of a pin change made after a given edge, or held through the reset
  function automatic longint sync_edge_after(input longint edge_number);
    longint first;
    first = edge_number + 2;
    if (first < release_edge + CORE_RELEASE_AFTER + 2) first = release_edge + CORE_RELEASE_AFTER + 2;
    return first;
  endfunction

  // Wait until a third of a period after the given edge
  task automatic wait_edge(input longint edge_number);
    realtime late;
    if (edge_index > edge_number) begin
      fail($sformatf("edge %0d is already past (now %0d)", edge_number, edge_index));
      return;
    end
    wait (edge_index >= edge_number);
    late = $realtime - edge_time;
    if (late > core_period / 3.0) fail($sformatf("edge %0d reached %.3f ns late", edge_number, late));
    #(core_period / 3.0 - late);
  endtask

  task automatic set_pin_after(input longint edge_number, input logic value);
    wait_edge(edge_number);
    mbist_en = value;
  endtask

  // Raise the pin after the next edge and expect a run
  task automatic start_run(input string label, output int index);
    longint edge_number;
    edge_number = edge_index + 1;
    set_pin_after(edge_number, 1'b1);
    index = add_rise(label, sync_edge_after(edge_number), 1'b1);
    $display("bist_gate_tb: %s: mbist_en raised after edge %0d, synchronized at %0d", label, edge_number, rises[index].sync_edge);
  endtask

  // Pulse the chip reset a little after an edge and note the first edge after its release
  task automatic bench_reset();
    @(posedge clk_core);
    #(0.4 * core_period);
    rst_n = 1'b0;
    #(RESET_CYCLES * core_period);
    rst_n = 1'b1;
    release_edge = edge_index + 1;
    release_edges.push_back(release_edge);
    armed = 1'b1;
    $display("bist_gate_tb: chip reset released before edge %0d, mbist_en %b", release_edge, mbist_en);
  endtask

  task automatic power_up_bench();
    rst_n = 1'b1;
    sample_cycles(4);
    bench_reset();
  endtask

  // Wait for a run's mbist_done and check the run
  // With closing set, the gates must close and the result hold. Without, the next run follows at once.
  task automatic complete_run(input int index, input bit closing);
    longint sync_edge;
    longint limit;
    longint cycles;
    logic [31:0] mbist;
    logic [31:0] status;
    logic [9:0]  expect_mbist;
    logic        expect_fail;
    string label;

    sync_edge = rises[index].sync_edge;
    label = rises[index].label;
    limit = sync_edge + RUN_LIMIT_CYCLES;
    wait (done_rise_edge > sync_edge + 3 || edge_index > limit);
    if (done_rise_edge <= sync_edge + 3) begin
      fail($sformatf("%s: no mbist_done within %0d core cycles", label, RUN_LIMIT_CYCLES));
      end_case();
    end
    rises[index].done_edge = done_rise_edge;
    foreach (bist_enable_rises[i]) begin
      if (bist_enable_rises[i] > sync_edge && rises[index].enable_edge < 0) rises[index].enable_edge = bist_enable_rises[i];
    end
    if (rises[index].enable_edge < 0) fail($sformatf("%s: no BIST enable rise at u_mem_cov0", label));
    cycles = rises[index].done_edge - rises[index].enable_edge;
    $display("bist_gate_tb: %s: mbist_done at edge %0d, %0d core cycles after the synchronized rise, %0d after u_mem_cov0's BIST enable",
             label, rises[index].done_edge, rises[index].done_edge - sync_edge, cycles);

    // Every run takes one length from the BIST enable on
    if (reference_cycles < 0) begin
      reference_cycles = cycles;
    end else if (cycles != reference_cycles) begin
      fail($sformatf("%s: %0d core cycles from the BIST enable to mbist_done, the first run took %0d", label, cycles, reference_cycles));
    end
    if (!closing) return;

    // The gates close and stay closed
    wait_edge(rises[index].done_edge + CLOSE_WATCH_CYCLES);
    if (pass_last.size() == 0 || pass_last[$] != rises[index].done_edge + 1) begin
      fail($sformatf("%s: last gated edge %0d, expected %0d", label, pass_last.size() ? pass_last[$] : -1, rises[index].done_edge + 1));
    end else begin
      $display("bist_gate_tb: %s: gates passed edges %0d to %0d and none in the %0d cycles after", label,
               pass_first[$], pass_last[$], CLOSE_WATCH_CYCLES - 1);
    end

    // The result holds at the pins and in the registers
    expect_fail = rises[index].fail_expected;
    expect_mbist = expect_fail ? MBIST_FP0_FAIL : MBIST_GOOD;
    for (int reading = 0; reading < 2; reading++) begin
      check(mbist_done === 1'b1 && mbist_fail === expect_fail,
            $sformatf("%s: mbist_done %b, mbist_fail %b, expected 1 and %b", label, mbist_done, mbist_fail, expect_fail));
      spi_read(REG_MBIST, mbist);
      spi_read(REG_STATUS, status);
      check(mbist[9:0] === expect_mbist, $sformatf("%s: MBIST reads %h, expected %h", label, mbist, expect_mbist));
      check(status[4:3] === {expect_fail, 1'b1}, $sformatf("%s: STATUS[4:3] reads %b, expected %b1", label, status[4:3], expect_fail));
      $display("bist_gate_tb: %s: MBIST %h, STATUS[4:3] %b, pins done %b fail %b%s", label, mbist, status[4:3],
               mbist_done, mbist_fail, reading ? ", held" : "");
      if (reading == 0) core_cycles(HOLD_CYCLES);
    end
    if (pass_last.size() == 0 || pass_last[$] != rises[index].done_edge + 1) begin
      fail($sformatf("%s: a gate passed an edge while the result was held", label));
    end
  endtask

  // Wait until u_mem_cov0's BIST enable rises in this run and predict the edge of mbist_done
  task automatic predict_done(input int index, output longint done_edge);
    wait (bist_enable_rises.size() > 0 && bist_enable_rises[$] > rises[index].sync_edge);
    done_edge = bist_enable_rises[$] + reference_cycles;
    $display("bist_gate_tb: %s: BIST enable at edge %0d, mbist_done expected at %0d", rises[index].label,
             bist_enable_rises[$], done_edge);
  endtask

  // Find the start logic's record of a synchronized rise, in the RTL run
  function automatic int find_sync(input longint edge_number);
    foreach (sync_rise_edge[i]) begin
      if (sync_rise_edge[i] == edge_number) return i;
    end
    return -1;
  endfunction

  task automatic expect_state_at_rise(input int index, input logic [2:0] expected_state, input string what);
    int found;
    if (internal !== 1'b1) return;
    found = find_sync(rises[index].sync_edge);
    if (found < 0) begin
      fail($sformatf("%s: the synchronized pin did not rise at edge %0d", rises[index].label, rises[index].sync_edge));
      return;
    end
    $display("bist_gate_tb: %s: rise seen with the controller in state %0d, count %0d, detect %b, request %b",
             rises[index].label, sync_rise_state[found], sync_rise_count[found], sync_rise_detect[found],
             sync_rise_request[found]);
    check(sync_rise_state[found] === expected_state && sync_rise_detect[found] === 1'b1,
          $sformatf("%s: the rise was not detected %s", rises[index].label, what));
  endtask

  // Compare the changes of mbist_done (with_fail 0) or mbist_fail (1) with the rises and resets
  task automatic compare_pin_changes(input string pin, input bit with_fail, input longint change_edge[$],
                                     input logic change_value[$]);
    longint expect_edge[$];
    logic   expect_value[$];
    logic   value;
    logic   result;
    int     reset_next;

    value = 1'b0;
    reset_next = 0;
    foreach (rises[i]) begin
      while (reset_next < reset_marks.size() && reset_marks[reset_next] <= rises[i].sync_edge) begin
        if (value) begin
          expect_edge.push_back(reset_marks[reset_next]);
          expect_value.push_back(1'b0);
        end
        value = 1'b0;
        reset_next++;
      end
      if (!rises[i].accepted) continue;
      if (value) begin
        expect_edge.push_back(rises[i].sync_edge + 3);
        expect_value.push_back(1'b0);
      end
      result = with_fail ? rises[i].fail_expected : 1'b1;
      if (result) begin
        expect_edge.push_back(rises[i].done_edge);
        expect_value.push_back(1'b1);
      end
      value = result;
    end
    while (reset_next < reset_marks.size()) begin
      if (value) begin
        expect_edge.push_back(reset_marks[reset_next]);
        expect_value.push_back(1'b0);
      end
      value = 1'b0;
      reset_next++;
    end
    if (expect_edge != change_edge || expect_value != change_value) begin
      fail($sformatf("%s changed at %p to %p, expected at %p to %p", pin, change_edge, change_value, expect_edge, expect_value));
    end else begin
      $display("bist_gate_tb: %s changed %0d times, as expected", pin, change_edge.size());
    end
  endtask

  // Compare the whole record with the rises
  task automatic final_checks();
    longint expect_first[$];
    longint expect_last[$];

    // Gated edges: from k + 3 to r + 1 of every run, and none elsewhere
    foreach (rises[i]) begin
      if (!rises[i].accepted) continue;
      if (rises[i].done_edge < 0) continue;
      if (expect_last.size() > 0 && expect_last[$] + 1 >= rises[i].sync_edge + 3) begin
        expect_last[$] = rises[i].done_edge + 1;
      end else begin
        expect_first.push_back(rises[i].sync_edge + 3);
        expect_last.push_back(rises[i].done_edge + 1);
      end
    end
    if (expect_first.size() != pass_first.size()) begin
      fail($sformatf("%0d spans of gated edges, expected %0d", pass_first.size(), expect_first.size()));
    end
    for (int i = 0; i < pass_first.size() || i < expect_first.size(); i++) begin
      if (i < pass_first.size() && i < expect_first.size() && pass_first[i] == expect_first[i] && pass_last[i] == expect_last[i]) begin
        $display("bist_gate_tb: gated edges %0d to %0d, as expected", pass_first[i], pass_last[i]);
      end else begin
        fail($sformatf("gated edges %0d to %0d, expected %0d to %0d",
                       i < pass_first.size() ? pass_first[i] : -1, i < pass_last.size() ? pass_last[i] : -1,
                       i < expect_first.size() ? expect_first[i] : -1, i < expect_last.size() ? expect_last[i] : -1));
      end
    end

    // Every gate passes the same edges, each with one rise
    for (int g = 0; g < GATES; g++) begin
      check(pass_count[g] == pass_count[0], $sformatf("gate %0d passed %0d edges, the controller's %0d", g, pass_count[g], pass_count[0]));
      check(rise_count[g] == pass_count[g], $sformatf("gate %0d rose %0d times over %0d passed edges", g, rise_count[g], pass_count[g]));
    end
    $display("bist_gate_tb: %0d gates passed %0d edges each, %0d rises in all", GATES, pass_count[0], rise_count.sum());

    // mbist_done and mbist_fail: cleared by a reset and at the first gated edge of a run, set at r
    compare_pin_changes("mbist_done", 1'b0, done_change_edge, done_change_value);
    compare_pin_changes("mbist_fail", 1'b1, fail_change_edge, fail_change_value);

    // Start logic of the RTL: the reset and the pin synchronized where the bench timed them
    if (internal === 1'b1) begin
      longint expect_sync[$];
      longint expect_core[$];
      foreach (rises[i]) expect_sync.push_back(rises[i].sync_edge);
      foreach (release_edges[i]) expect_core.push_back(release_edges[i] + CORE_RELEASE_AFTER);
      check(sync_rise_edge == expect_sync, $sformatf("synchronized pin rose at %p, expected %p", sync_rise_edge, expect_sync));
      check(core_release_edges == expect_core, $sformatf("core reset released at %p, expected %p", core_release_edges, expect_core));
    end
  endtask

  task automatic end_case();
    final_checks();
    $display("bist_gate_tb: case %s: %s, %0d mbist_done rises, %0d errors", test_name, errors == 0 ? "PASS" : "FAIL",
             done_change_value.sum() with (int'(item)), errors);
    finish_run();
  endtask

  // Cases

  // A run that fails u_mem_fp0 and a good run after it, each result held with the gates closed
  task automatic case_fail_hold();
    int run;
    power_up_bench();
    core_cycles(200);
    stuck = 1'b1;
    start_run("run with a stuck bit in u_mem_fp0", run);
    complete_run(run, 1'b1);
    stuck = 1'b0;
    mbist_en = 1'b0;
    core_cycles(20);
    start_run("run after the stuck bit is released", run);
    complete_run(run, 1'b1);
    mbist_en = 1'b0;
  endtask

  // Long idle with the gates closed, then one run
  task automatic case_idle();
    int run;
    logic [31:0] data;
    power_up_bench();
    core_cycles(IDLE_CYCLES / 2);
    spi_read(REG_ID, data);
    check(data === CHIP_ID, $sformatf("ID reads %h", data));
    wait_edge(release_edge + IDLE_CYCLES);
    check(pass_first.size() == 0 && rise_count.sum() == 0,
          $sformatf("gates passed %0d edges and rose %0d times while idle", pass_count.sum(), rise_count.sum()));
    $display("bist_gate_tb: idle: %0d core cycles after the reset, %0d gated edges, %0d gate rises",
             IDLE_CYCLES, pass_count.sum(), rise_count.sum());
    start_run("run after idle", run);
    complete_run(run, 1'b1);
    mbist_en = 1'b0;
  endtask

  // Rise around the end of the chip reset
  // The core reset ends at the sixth edge after rst_n rises. A rise before that is taken with the
  // first synchronizer edge, two edges later.
  task automatic case_reset_release();
    int run;
    longint edge_number;
    string labels[4] = '{"rise before the first edge after rst_n", "rise after the first edge after rst_n",
                         "rise in the first cycle after the core reset", "rise in the second cycle after the core reset"};
    power_up_bench();
    for (int offset = -1; offset <= 2; offset++) begin
      if (offset > -1) begin
        bench_reset();
      end
      if (offset == -1) begin
        #(0.1 * core_period);
        mbist_en = 1'b1;
        run = add_rise(labels[0], sync_edge_after(release_edge - 1), 1'b1);
      end else begin
        edge_number = release_edge + offset + (offset > 0 ? CORE_RELEASE_AFTER - 1 : 0);
        set_pin_after(edge_number, 1'b1);
        run = add_rise(labels[offset + 1], sync_edge_after(edge_number), 1'b1);
      end
      $display("bist_gate_tb: %s: synchronized at edge %0d, %0d after the release", rises[run].label,
               rises[run].sync_edge, rises[run].sync_edge - release_edge);
      complete_run(run, 1'b1);
      mbist_en = 1'b0;
      core_cycles(50);
    end
  endtask

  // Pin high through the chip reset, at power-up and again after a run
  task automatic case_reset_held();
    int run;
    mbist_en = 1'b1;
    power_up_bench();
    run = add_rise("held through the power-up reset", release_edge + CORE_RELEASE_AFTER + 2, 1'b1);
    complete_run(run, 1'b1);
    bench_reset();
    run = add_rise("held through a chip reset after a run", release_edge + CORE_RELEASE_AFTER + 2, 1'b1);
    complete_run(run, 1'b1);
    mbist_en = 1'b0;
  endtask

  // One core period high, so that the synchronized pin is high for one cycle
  task automatic case_pulse();
    int run;
    longint edge_number;
    power_up_bench();
    core_cycles(200);
    for (int pulse = 0; pulse < 2; pulse++) begin
      edge_number = edge_index + 1;
      set_pin_after(edge_number, 1'b1);
      set_pin_after(edge_number + 1, 1'b0);
      run = add_rise($sformatf("pulse %0d", pulse + 1), sync_edge_after(edge_number), 1'b1);
      complete_run(run, 1'b1);
      if (internal === 1'b1) begin
        check(sync_high_cycles[$] == 1, $sformatf("pulse %0d: synchronized pin high %0d cycles", pulse + 1, sync_high_cycles[$]));
      end
    end
  endtask

  // A second rise during a run, at three places, after a run without one
  task automatic case_rise_during_run();
    int run;
    int ignored;
    longint edge_number;
    power_up_bench();
    core_cycles(200);
    start_run("reference run", run);
    complete_run(run, 1'b1);
    mbist_en = 1'b0;

    // Pin low for one cycle: the second detect comes while the controller is still idle with the request set
    edge_number = edge_index + 1;
    set_pin_after(edge_number, 1'b1);
    set_pin_after(edge_number + 1, 1'b0);
    set_pin_after(edge_number + 2, 1'b1);
    run = add_rise("rise 2 cycles after the first", sync_edge_after(edge_number), 1'b1);
    ignored = add_rise("second rise before the first gated edge", sync_edge_after(edge_number + 2), 1'b0);
    wait_edge(rises[ignored].sync_edge + 1);
    expect_state_at_rise(ignored, STATE_IDLE, "in IDLE");
    if (internal === 1'b1 && find_sync(rises[ignored].sync_edge) >= 0) begin
      check(sync_rise_request[find_sync(rises[ignored].sync_edge)] === 1'b1, "second rise: no request pending");
    end
    complete_run(run, 1'b1);
    mbist_en = 1'b0;

    // Second rise while the controller waits for the hold
    start_run("rise in HOLD", run);
    set_pin_after(rises[run].sync_edge + 1, 1'b0);
    set_pin_after(rises[run].sync_edge + HOLD_RISE_OFFSET - 2, 1'b1);
    ignored = add_rise("second rise in HOLD", rises[run].sync_edge + HOLD_RISE_OFFSET, 1'b0);
    wait_edge(rises[ignored].sync_edge + 1);
    expect_state_at_rise(ignored, STATE_HOLD, "in HOLD");
    complete_run(run, 1'b1);
    mbist_en = 1'b0;

    // Second rise while the engines run
    start_run("rise in RUN", run);
    set_pin_after(rises[run].sync_edge + 1, 1'b0);
    set_pin_after(rises[run].sync_edge + RUN_RISE_OFFSET - 2, 1'b1);
    ignored = add_rise("second rise in RUN", rises[run].sync_edge + RUN_RISE_OFFSET, 1'b0);
    wait_edge(rises[ignored].sync_edge + 1);
    expect_state_at_rise(ignored, STATE_RUN, "in RUN");
    complete_run(run, 1'b1);
    mbist_en = 1'b0;
  endtask

  // A rise synchronized in the last RELEASE cycle (offset 0), the first IDLE cycle (1) or the second (2)
  // The RTL run times the rise from the controller's count and checks that the count of cycles
  // from the BIST enable, which alone times the netlist run, gives the same edge.
  task automatic case_return(input int offset);
    int run;
    int second;
    longint done_edge;
    longint edge_number;
    string where[3] = '{"in the last RELEASE cycle", "in the first IDLE cycle", "in the second IDLE cycle"};
    power_up_bench();
    core_cycles(200);
    start_run("reference run", run);
    complete_run(run, 1'b1);
    mbist_en = 1'b0;

    start_run("run before the rise", run);
    set_pin_after(rises[run].sync_edge + 20, 1'b0);
    predict_done(run, done_edge);

    // The pin rises after edge r - 3 + offset and is synchronized at r - 1 + offset
    edge_number = done_edge - 3 + offset;
    if (internal === 1'b1) begin
      while (!(state === STATE_RELEASE && count === 4'(5 + offset)) && edge_index <= done_edge) @(edge_sampled);
      check(edge_index == edge_number, $sformatf("RELEASE count %0d at edge %0d, the count from the BIST enable gives %0d",
                                          5 + offset, edge_index, edge_number));
      edge_number = edge_index;
    end
    set_pin_after(edge_number, 1'b1);
    second = add_rise($sformatf("rise %s", where[offset]), sync_edge_after(edge_number), offset > 0);
    $display("bist_gate_tb: %s: mbist_en raised after edge %0d, synchronized at %0d", rises[second].label, edge_number,
             rises[second].sync_edge);

    complete_run(run, offset == 0);
    check(rises[run].done_edge == done_edge, $sformatf("mbist_done at edge %0d, expected %0d, the rise missed its cycle",
                                                       rises[run].done_edge, done_edge));
    if (edge_index <= rises[second].sync_edge) wait_edge(rises[second].sync_edge + 1);
    expect_state_at_rise(second, offset == 0 ? STATE_RELEASE : STATE_IDLE, where[offset]);
    if (offset > 0) complete_run(second, 1'b1);
    mbist_en = 1'b0;
  endtask

  initial begin
    setup_run();
    watchdog_ns = 2.0e6;
    case (test_name)
      "idle": case_idle();
      "reset_release": case_reset_release();
      "reset_held": case_reset_held();
      "pulse": case_pulse();
      "fail_hold": case_fail_hold();
      "rise_during_run": case_rise_during_run();
      "return_release": case_return(0);
      "return_idle": case_return(1);
      "return_idle_late": case_return(2);
      default: fail($sformatf("unknown case %s", test_name));
    endcase
    core_cycles(CLOSE_WATCH_CYCLES);
    end_case();
  end

endmodule
