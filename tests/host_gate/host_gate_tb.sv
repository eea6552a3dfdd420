// Host bridge and rate transfer clock gates

`timescale 1ns/1ps

module host_gate_tb;

  localparam int LANES = 8;

  // Register map and fixed values
  localparam logic [9:0] A_ID = 10'h000;
  localparam logic [9:0] A_CTRL = 10'h001;
  localparam logic [9:0] A_STATUS = 10'h002;
  localparam logic [9:0] A_LANE_EN = 10'h003;
  localparam logic [9:0] A_LANE_BAND = 10'h004;
  localparam logic [9:0] A_MEAS_PUB = 10'h005;
  localparam logic [9:0] A_FILT_CYCLES = 10'h006;
  localparam logic [9:0] A_LANE_SKIP = 10'h007;
  localparam logic [9:0] A_MBIST = 10'h008;
  localparam logic [9:0] A_CODE_RATE = 10'h010;
  localparam logic [9:0] A_CARR_RATE = 10'h011;
  localparam logic [9:0] A_RATE_GO = 10'h012;
  localparam logic [9:0] A_CHAN = 10'h100;
  localparam logic [9:0] A_FILT = 10'h200;
  localparam logic [9:0] A_MEAS = 10'h300;
  localparam logic [31:0] ID_VALUE = 32'h564C5402;
  localparam logic [4:0] CTRL_FILT_RUN = 5'h01;
  localparam logic [4:0] CTRL_LANE_RST = 5'h02;
  localparam logic [4:0] CTRL_FILT_RST = 5'h04;
  localparam logic [31:0] RATE_NOMINAL = 32'd125413045;
  localparam logic [31:0] RATE_MIN = RATE_NOMINAL - (RATE_NOMINAL >> 4);
  localparam logic [31:0] RATE_MAX = RATE_NOMINAL + (RATE_NOMINAL >> 4);
  localparam logic [3:0] INDEX_CTRL = 4'd13;
  localparam logic [3:0] INDEX_PPS = 4'd14;

  // State encodings of the bridge and the reset controller that the watchers sample
  localparam logic [2:0] STATE_DECODE = 3'd1;
  localparam logic [2:0] STATE_MEM_WAIT = 3'd2;
  localparam logic [1:0] RESET_HOLD = 2'd2;

  // Core clock edges from the rise of rst_n to the rise of rst_core_n: the chip reset's catching
  // synchronizer, the two flops that assert it on a clock edge, and the release synchronizer
  localparam int CORE_RELEASE_EDGES = 6;

  // The sample clock is exactly four core clocks, and its edges never meet a core edge
  localparam real CORE_HALF_NS = 3.571;
  localparam real FE_HALF_NS = 14.284;
  localparam real DRIVE_DELAY_NS = 0.2;

  // Core ports
  logic       clk_core = 1'b0;
  logic       rst_n = 1'b1;
  logic       fe_clk = 1'b0;
  logic       mbist_en = 1'b0;
  wire        spi_miso;
  wire        pps;
  wire        epoch_irq;
  wire        mbist_done;
  wire        mbist_fail;
  wire  [3:0] scan_out;

  vtl_core #(
    .N_LANES (LANES)
  ) dut (
    .clk_core   (clk_core),
    .rst_n      (rst_n),
    .fe_clk     (fe_clk),
    .fe_l1_i    (2'b01),
    .fe_l1_q    (2'b10),
    .fe_l2_i    (2'b11),
    .fe_l2_q    (2'b00),
    .spi_sclk   (1'b0),
    .spi_cs_n   (1'b1),
    .spi_mosi   (1'b0),
    .spi_miso   (spi_miso),
    .pps        (pps),
    .epoch_irq  (epoch_irq),
    .mbist_done (mbist_done),
    .mbist_fail (mbist_fail),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .mbist_en   (mbist_en),
    .scan_in    (4'b0000),
    .scan_out   (scan_out)
  );

  always #(CORE_HALF_NS) clk_core = ~clk_core;

  // Start the sample clock at a phase that the run gives, never on a core edge
  real fe_start_ns;

  // A case may hold the sample clock low; its edges stay on the same grid when it runs again
  bit fe_hold = 1'b0;

  initial begin
    if (!$value$plusargs("fe_start_ns=%f", fe_start_ns)) fe_start_ns = 1.1;
    #(fe_start_ns);
    forever begin
      #(FE_HALF_NS);
      if (!fe_hold || fe_clk) fe_clk = ~fe_clk;
    end
  end

  // Core cycle n is the time after the n-th rising edge
  longint cycle = 0;

  always @(posedge clk_core) cycle <= cycle + 1;

  // Errors, counted per case
  int    errors = 0;
  int    case_errors = 0;
  string case_name = "power-up";
  string case_first = "";
  string failed_cases [$];

  task automatic fail(input string message);
    errors++;
    case_errors++;
    if (case_errors == 1) case_first = message;
    if (errors <= 60) $display("ERROR cycle %0d (%s): %s", cycle, case_name, message);

    // Stop a copy that fails everywhere, rather than wait for every time-out
    if (errors == 500) begin
      $display("CASE FAIL %s: %0d errors, first: %s", case_name, case_errors, case_first);
      $display("BENCH FAIL stopped after %0d errors", errors);
      $finish;
    end
  endtask

  task automatic case_begin(input string name);
    case_name = name;
    case_errors = 0;
    case_first = "";
    $display("CASE %s", name);
  endtask

  task automatic case_end(input string summary);
    if (case_errors == 0) begin
      $display("CASE PASS %s: %s", case_name, summary);
    end else begin
      $display("CASE FAIL %s: %0d errors, first: %s", case_name, case_errors, case_first);
      failed_cases.push_back(case_name);
    end
  endtask

  // Register model, as held in the current core cycle and in the one before
  logic [11:0] m_lane_en = '0;
  logic [11:0] m_lane_band = '0;
  logic [31:0] m_code = '0;
  logic [31:0] m_carr = '0;
  logic [4:0]  m_ctrl = '0;
  logic [11:0] p_lane_en = '0;
  logic [11:0] p_lane_band = '0;
  logic [4:0]  p_ctrl = '0;
  bit          pending_write = 1'b0;
  logic [9:0]  pending_addr;
  logic [31:0] pending_data;

  // Memory window model
  logic [31:0] mem_model [0:2][0:255];
  bit          mem_known [0:2][0:255];

  // Requests as the SPI slave holds them, from toggle to acknowledge
  typedef struct {
    bit          write;
    logic [9:0]  addr;
    logic [31:0] data;
    bit          toggle;
    longint      decode;
    bit          answered;
    bit          check;
    logic [31:0] expect_data;
    logic [31:0] rdata;
    bit          accepted;
  } request_t;

  request_t requests [$];
  int       undecoded [$];
  int       unanswered [$];
  bit       drive_toggle = 1'b0;
  bit       ack_seen = 1'b0;

  // Rate transfers, from the accepted write to the word at the sample side
  typedef struct {
    logic [3:0]  index;
    logic [7:0]  seq;
    logic [31:0] word0;
    logic [31:0] word1;
    bit          from_seq;
  } transfer_t;

  transfer_t accepted_go [$];
  transfer_t offer;
  bit        offer_valid = 1'b0;
  transfer_t in_flight [$];
  transfer_t maybe [$];
  logic [31:0] lanes_ctrl_word0 = '0;
  logic [31:0] lanes_ctrl_word1 = '0;
  int        deliveries = 0;
  int        go_deliveries = 0;
  int        seq_deliveries = 0;

  // Events of the last resets, and coverage of the cases that need a lucky alignment
  longint core_release = -1;
  longint hold_start = -1;
  longint xfer_release = -1;
  longint status_clear = -1;
  longint first_accept = -1;
  bit     watch_first_accept = 1'b0;
  int     collisions = 0;
  int     seq_refused = 0;
  longint seq_take_cycles [$];
  int     seq_first_after_quiesce = 0;
  longint quiesce_fall = -1;
  bit     last_quiesce = 1'b0;
  longint refused_at = -1;
  int     seq_refused_dropped = 0;
  bit     seq_refused_last = 1'b0;
  int     seq_accepts = 0;
  int     waited_reads = 0;

  bit last_rst_core_n = 1'b0;
  bit last_rst_xfer = 1'b0;
  bit last_reset_active = 1'b0;
  bit last_host_valid = 1'b0;
  bit last_seq_accept = 1'b0;
  bit last_hold = 1'b0;

  function automatic logic [31:0] clamp_code(input logic [3:0] index, input logic [31:0] word);
    if (index >= 4'd12) return word;
    if (word < RATE_MIN) return RATE_MIN;
    if (word > RATE_MAX) return RATE_MAX;
    return word;
  endfunction

  function automatic logic [31:0] pattern(input int macro, input int address, input int salt);
    logic [31:0] value;
    value = 32'(macro + 1) * 32'h9E3779B1 ^ 32'(address + 1) * 32'h85EBCA77 ^ 32'(salt + 3) * 32'hC2B2AE3D;
    return value == 32'd0 ? 32'h1 : value;
  endfunction

  function automatic transfer_t ctrl_transfer(input logic [11:0] lane_en, input logic [11:0] lane_band,
                                              input logic [4:0] ctrl);
    transfer_t t;
    t.index = INDEX_CTRL;
    t.seq = 8'd0;
    t.word0 = {20'd0, lane_en};
    t.word1 = {ctrl[4], ctrl[3], 18'd0, lane_band};
    t.from_seq = 1'b0;
    return t;
  endfunction

  function automatic string describe(input transfer_t t);
    return $sformatf("index %0d seq %0d words %h %h", t.index, t.seq, t.word0, t.word1);
  endfunction

  // STATUS as its sources stand in the decode cycle
  function automatic logic [31:0] status_now();
    return {dut.filt_epoch, 9'd0, dut.filt_half_dropped, dut.u_host_bridge.rate_waiting, dut.mbist_fail,
            dut.mbist_done, dut.filt_busy, dut.filt_reset_active, dut.lane_reset_active};
  endfunction

  // Expected read data of a register in the current cycle
  function automatic logic [31:0] register_value(input logic [9:0] addr);
    case (addr)
      A_ID: return ID_VALUE;
      A_CTRL: return {27'd0, m_ctrl};
      A_STATUS: return status_now();
      A_LANE_EN: return {20'd0, m_lane_en};
      A_LANE_BAND: return {20'd0, m_lane_band};
      A_MEAS_PUB: return {dut.meas_pub_epoch, 14'd0, dut.meas_pub_valid, dut.meas_pub_half};
      A_FILT_CYCLES: return dut.filt_cycles;
      A_LANE_SKIP: return {20'd0, dut.lane_skip};
      A_MBIST: return {22'd0, dut.mbist_misr_fail, dut.mbist_done, dut.mbist_fail_bits};
      A_CODE_RATE: return m_code;
      A_CARR_RATE: return m_carr;
      default: return 32'd0;
    endcase
  endfunction

  // Take a decoded request into the model
  task automatic take_decode(input int id);
    request_t r;
    int macro;
    int word;
    bit blocked;
    transfer_t go;
    r = requests[id];
    macro = int'(r.addr[9:8]) - 1;
    word = int'(r.addr[7:0]);
    blocked = dut.filt_reset_active | dut.mbist_busy;
    r.check = 1'b0;
    r.accepted = 1'b0;
    if (r.addr[9:8] == 2'd0) begin
      if (r.write) begin
        pending_write = 1'b1;
        pending_addr = r.addr;
        pending_data = r.data;
        if (r.addr == A_RATE_GO) begin
          if (r.data[31:4] == 28'd0 && r.data[3:0] < 4'd12 && !dut.lane_reset_active && !dut.filt_reset_active
              && !dut.u_host_bridge.rate_waiting) begin
            go.index = r.data[3:0];
            go.seq = 8'd0;
            go.word0 = clamp_code(r.data[3:0], m_code);
            go.word1 = m_carr;
            go.from_seq = 1'b0;
            accepted_go.push_back(go);
            r.accepted = 1'b1;
          end
        end
      end else begin
        r.check = 1'b1;
        r.expect_data = register_value(r.addr);
      end
    end else if (r.write) begin
      if (!blocked && macro < 2) begin
        mem_model[macro][word] = r.data;
        mem_known[macro][word] = 1'b1;
      end
    end else begin
      r.check = blocked || mem_known[macro][word];
      r.expect_data = blocked ? 32'd0 : mem_model[macro][word];
    end
    requests[id] = r;
  endtask

  // Watch the bridge and the core side of the rate transfer between core edges
  task automatic watch_core();
    int id;
    transfer_t t;
    bit reset_active;

    // Registers as they stand in this cycle
    p_lane_en = m_lane_en;
    p_lane_band = m_lane_band;
    p_ctrl = m_ctrl;
    if (pending_write) begin
      case (pending_addr)
        A_CTRL: m_ctrl = pending_data[4:0];
        A_LANE_EN: m_lane_en = pending_data[11:0];
        A_LANE_BAND: m_lane_band = pending_data[11:0];
        A_CODE_RATE: m_code = pending_data;
        A_CARR_RATE: m_carr = pending_data;
        default: ;
      endcase
      pending_write = 1'b0;
    end

    if (!dut.rst_core_n) begin
      ack_seen = 1'b0;
      last_rst_core_n = 1'b0;
    end else begin
      if (!last_rst_core_n) core_release = cycle;
      last_rst_core_n = 1'b1;

      // A decode takes the oldest request that the bridge has not taken yet
      if (dut.u_host_bridge.state == STATE_DECODE) begin
        if (undecoded.size() == 0) begin
          fail("the bridge decoded an access that no request asked for");
        end else begin
          id = undecoded.pop_front();
          requests[id].decode = cycle;
          if (dut.u_host_bridge.access_write !== requests[id].write || dut.u_host_bridge.access_addr !== requests[id].addr
              || (requests[id].write && dut.u_host_bridge.access_wdata !== requests[id].data)) begin
            fail($sformatf("the access capture holds write %b address %h data %h for request write %b address %h data %h",
                           dut.u_host_bridge.access_write, dut.u_host_bridge.access_addr, dut.u_host_bridge.access_wdata,
                           requests[id].write, requests[id].addr, requests[id].data));
          end
          take_decode(id);
          unanswered.push_back(id);
        end
      end

      // Count host window reads that wait on a sequencer access
      if (dut.u_host_bridge.state == STATE_MEM_WAIT && (dut.u_host_bridge.seq_hit & dut.u_host_bridge.access_macro) != 3'd0) begin
        waited_reads++;
      end

      // An acknowledge answers the oldest decoded request
      if (dut.spi_ack_toggle !== ack_seen) begin
        ack_seen = dut.spi_ack_toggle;
        if (unanswered.size() == 0) begin
          fail("the bridge acknowledged with no request decoded");
        end else begin
          id = unanswered.pop_front();
          requests[id].answered = 1'b1;
          requests[id].rdata = dut.spi_rdata;
          if (ack_seen !== requests[id].toggle) begin
            fail($sformatf("acknowledge %b for a request with toggle %b", ack_seen, requests[id].toggle));
          end
          if (requests[id].check && dut.spi_rdata !== requests[id].expect_data) begin
            fail($sformatf("read of %h decoded in cycle %0d returned %h, expected %h", requests[id].addr,
                           requests[id].decode, dut.spi_rdata, requests[id].expect_data));
          end
        end
      end
    end

    // Reset ends that the cases time against
    if (dut.u_clkrst.u_rst_ctrl.state[3] == RESET_HOLD && !last_hold) hold_start = cycle;
    last_hold = (dut.u_clkrst.u_rst_ctrl.state[3] == RESET_HOLD);
    if (dut.rst_xfer_core_n && !last_rst_xfer) xfer_release = cycle;
    reset_active = dut.lane_reset_active | dut.filt_reset_active;
    if (!reset_active && last_reset_active) status_clear = cycle;

    // A host reset drops a rate start that was not offered yet
    if (reset_active && !last_reset_active) begin
      accepted_go.delete();
    end

    // A transfer reset may drop the transfer in flight at both ends
    if (!dut.rst_xfer_core_n && last_rst_xfer) begin
      foreach (in_flight[i]) maybe.push_back(in_flight[i]);
      in_flight.delete();
    end
    last_rst_xfer = dut.rst_xfer_core_n;
    last_reset_active = reset_active;

    // The bridge offers a lane control with the registers of the cycle before, or the oldest accepted rate start
    if (dut.rst_core_n && dut.host_xfer_valid && !last_host_valid) begin
      if (dut.u_host_bridge.xfer_is_ctrl) begin
        offer = ctrl_transfer(p_lane_en, p_lane_band, p_ctrl);
        offer_valid = 1'b1;
      end else if (accepted_go.size() == 0) begin
        fail("the bridge offered a rate start that no accepted write asked for");
        offer_valid = 1'b0;
      end else begin
        offer = accepted_go.pop_front();
        offer_valid = 1'b1;
      end
      if (last_seq_accept) collisions++;
    end

    // Sequencer offers taken, and the first cycle after each quiesce
    if (dut.rst_core_n && dut.seq_xfer_valid && dut.seq_xfer_ready) begin
      seq_take_cycles.push_back(cycle);
      if (dut.u_rate_xfer.accept && last_quiesce && !dut.quiesce_core) seq_first_after_quiesce++;
    end
    if (!dut.quiesce_core && last_quiesce) quiesce_fall = cycle;
    last_quiesce = dut.quiesce_core;

    // A sequencer offer taken while a reset quiesces the crossing is dropped two cycles later
    if (dut.rst_core_n && seq_refused_last) begin
      if (dut.seq_xfer_dropped) seq_refused_dropped++;
      else fail("a sequencer offer taken during a host reset was not dropped");
    end
    seq_refused_last = 1'b0;
    if (dut.rst_core_n && dut.seq_xfer_valid && dut.seq_xfer_ready && dut.quiesce_core) begin
      if (dut.u_rate_xfer.accept) fail("the rate transfer launched a sequencer transfer during a host reset");
      seq_refused++;
      refused_at = cycle;
    end
    if (dut.rst_core_n && refused_at >= 0 && cycle == refused_at + 1) seq_refused_last = 1'b1;

    // An accept loads the held data at the next edge
    last_seq_accept = 1'b0;
    if (dut.rst_core_n && dut.u_rate_xfer.accept) begin
      if (dut.u_rate_xfer.take_seq) begin
        t.index = dut.seq_xfer_index;
        t.seq = dut.seq_xfer_seq;
        t.word0 = clamp_code(dut.seq_xfer_index, dut.seq_xfer_word0);
        t.word1 = dut.seq_xfer_word1;
        t.from_seq = 1'b1;
        last_seq_accept = 1'b1;
        seq_accepts++;
      end else if (!offer_valid) begin
        fail("the rate transfer accepted a host offer that the bench did not see");
        t = ctrl_transfer(12'hfff, 12'hfff, 5'h1f);
      end else begin
        t = offer;
        offer_valid = 1'b0;
      end
      if (in_flight.size() != 0) fail("the rate transfer accepted a second transfer with one in flight");
      in_flight.push_back(t);
      if (watch_first_accept) begin
        first_accept = cycle;
        watch_first_accept = 1'b0;
      end
    end

    // An offer withdrawn by a host reset is dropped
    if (!dut.host_xfer_valid && last_host_valid && offer_valid) offer_valid = 1'b0;
    last_host_valid = dut.rst_core_n && dut.host_xfer_valid;
  endtask

  // Nothing is checked before the first chip reset, while the start state is random
  bit armed = 1'b0;

  always @(negedge clk_core) begin
    if (armed) watch_core();
  end

  // Check every transfer at the sample side against the one accepted
  always @(negedge fe_clk) begin
    transfer_t got;
    transfer_t want;
    logic [LANES-1:0] rate_expected;
    bit matched;
    if (armed && dut.rst_smp_n && dut.u_rate_xfer.deliver) begin
      got.index = dut.u_rate_xfer.held_index;
      got.seq = dut.u_rate_xfer.xfer_seq;
      got.word0 = dut.u_rate_xfer.xfer_word0;
      got.word1 = dut.u_rate_xfer.xfer_word1;
      deliveries++;
      matched = 1'b0;
      if (in_flight.size() != 0) begin
        want = in_flight.pop_front();
        matched = 1'b1;
        if (got.index !== want.index || got.seq !== want.seq || got.word0 !== want.word0 || got.word1 !== want.word1) begin
          if (want.from_seq) begin
            fail($sformatf("the sample side received %s for the accepted sequencer transfer %s", describe(got), describe(want)));
          end else begin
            fail($sformatf("the sample side received %s for the accepted host transfer %s", describe(got), describe(want)));
          end
        end
        if (want.from_seq) begin
          seq_deliveries++;
        end else if (want.index != INDEX_CTRL) begin
          go_deliveries++;
        end
      end else begin
        for (int i = 0; i < maybe.size() && !matched; i++) begin
          if (got.index === maybe[i].index && got.seq === maybe[i].seq && got.word0 === maybe[i].word0
              && got.word1 === maybe[i].word1) begin
            matched = 1'b1;
            maybe.delete(i);
          end
        end
        if (!matched) fail($sformatf("the sample side received %s with no transfer accepted", describe(got)));
      end

      // The port that the index names is written
      rate_expected = '0;
      if (got.index < 4'(LANES)) rate_expected[got.index] = 1'b1;
      if (dut.rate_write !== rate_expected || dut.ctrl_write !== (got.index == INDEX_CTRL)
          || dut.pps_write !== (got.index == INDEX_PPS)) begin
        fail($sformatf("index %0d wrote lanes %b, lane control %b, PPS phase %b", got.index, dut.rate_write,
                       dut.ctrl_write, dut.pps_write));
      end
      if (got.index == INDEX_CTRL) begin
        lanes_ctrl_word0 = got.word0;
        lanes_ctrl_word1 = got.word1;
      end
    end
  end

  // Drive between core edges, after the watchers have sampled
  task automatic step();
    @(negedge clk_core);
    #(DRIVE_DELAY_NS);
  endtask

  task automatic steps(input int count);
    repeat (count) step();
  endtask

  // Flip the request toggle now with a new request, as the SPI slave does at edge 16 or 64. The
  // slave holds one request, so a new one waits until the bridge has taken the one before.
  task automatic issue(input bit write, input logic [9:0] addr, input logic [31:0] data, output int id);
    request_t r;
    while (undecoded.size() != 0) step();
    r.write = write;
    r.addr = addr;
    r.data = data;
    drive_toggle = ~drive_toggle;
    r.toggle = drive_toggle;
    r.decode = -1;
    r.answered = 1'b0;
    r.check = 1'b0;
    r.expect_data = '0;
    r.rdata = '0;
    r.accepted = 1'b0;
    requests.push_back(r);
    id = requests.size() - 1;
    undecoded.push_back(id);
    dut.u_spi_slave.req_write = write;
    dut.u_spi_slave.req_addr = addr;
    if (write) dut.u_spi_slave.req_wdata = data;
    dut.u_spi_slave.req_toggle = drive_toggle;
  endtask

  task automatic write_now(input logic [9:0] addr, input logic [31:0] data);
    int id;
    issue(1'b1, addr, data, id);
  endtask

  task automatic read_now(input logic [9:0] addr);
    int id;
    issue(1'b0, addr, 32'd0, id);
  endtask

  task automatic wait_answered(input int id);
    int waited;
    waited = 0;
    while (!requests[id].answered && waited < 2000) begin
      step();
      waited++;
    end
    if (!requests[id].answered) fail($sformatf("no acknowledge for the access of %h", requests[id].addr));
  endtask

  task automatic read_wait(input logic [9:0] addr, output logic [31:0] data);
    int id;
    issue(1'b0, addr, 32'd0, id);
    wait_answered(id);
    data = requests[id].rdata;
  endtask

  // Poll STATUS until the bits in mask read as value
  task automatic poll_status(input logic [31:0] mask, input logic [31:0] value, input int limit, input string what);
    logic [31:0] status;
    int reads;
    reads = 0;
    do begin
      read_wait(A_STATUS, status);
      reads++;
    end while ((status & mask) != value && reads < limit);
    if ((status & mask) != value) fail($sformatf("STATUS stayed %h waiting for %s", status, what));
  endtask

  // Wait until every access is answered and every transfer has arrived, then compare the lane control
  task automatic settle(input string where);
    int waited;
    logic [31:0] want0;
    logic [31:0] want1;
    waited = 0;
    while (!(undecoded.size() == 0 && unanswered.size() == 0 && in_flight.size() == 0 && !offer_valid
             && accepted_go.size() == 0 && !dut.host_xfer_valid && !dut.u_host_bridge.in_flight
             && !dut.u_host_bridge.go_pending && !dut.u_host_bridge.ctrl_dirty && !dut.lane_reset_active
             && !dut.filt_reset_active) && waited < 6000) begin
      step();
      waited++;
    end
    if (waited >= 6000) begin
      fail($sformatf("%s: still busy after %0d cycles (%0d accesses, %0d transfers in flight, %0d rate starts waiting)",
                     where, waited, undecoded.size() + unanswered.size(), in_flight.size(), accepted_go.size()));
    end
    steps(24);
    want0 = {20'd0, m_lane_en};
    want1 = {m_ctrl[4], m_ctrl[3], 18'd0, m_lane_band};
    if (lanes_ctrl_word0 !== want0 || lanes_ctrl_word1 !== want1) begin
      fail($sformatf("%s: the lanes hold the lane control %h %h, the registers give %h %h", where, lanes_ctrl_word0,
                     lanes_ctrl_word1, want0, want1));
    end
    maybe.delete();
    if (undecoded.size() == 0 && unanswered.size() == 0) requests.delete();
  endtask

  // Load the three host macros through their models, and the window model with them
  task automatic backdoor_fill(input int salt);
    for (int a = 0; a < 256; a++) begin
      dut.u_mem_chan.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a] = pattern(0, a, salt);
      dut.u_mem_filt.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a] = pattern(1, a, salt);
      dut.u_mem_meas.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a] = pattern(2, a, salt);
      for (int m = 0; m < 3; m++) begin
        mem_model[m][a] = pattern(m, a, salt);
        mem_known[m][a] = 1'b1;
      end
    end
  endtask

  // Assert the chip reset, and release it at a drive point; the SPI frame logic is cleared with it
  task automatic chip_reset(output longint released);
    rst_n = 1'b0;
    drive_toggle = 1'b0;
    dut.u_spi_slave.req_toggle = 1'b0;
    dut.u_spi_slave.req_write = 1'b0;
    dut.u_spi_slave.req_addr = '0;
    dut.u_spi_slave.req_wdata = '0;
    requests.delete();
    undecoded.delete();
    unanswered.delete();
    accepted_go.delete();
    in_flight.delete();
    maybe.delete();
    offer_valid = 1'b0;
    pending_write = 1'b0;
    m_lane_en = '0;
    m_lane_band = '0;
    m_code = '0;
    m_carr = '0;
    m_ctrl = '0;
    steps(10);
    lanes_ctrl_word0 = '0;
    lanes_ctrl_word1 = '0;
    rst_n = 1'b1;
    released = cycle;
  endtask

  // Case 1: the first access after the chip reset
  localparam int T_LANE_EN = 0;
  localparam int T_LANE_BAND = 1;
  localparam int T_CODE = 2;
  localparam int T_CARR = 3;
  localparam int T_GO = 4;
  localparam int T_READ = 5;
  localparam int T_CHAN = 6;
  localparam int T_FILT = 7;
  localparam int T_MEAS = 8;
  localparam int TARGETS = T_MEAS + 1;

  function automatic string target_name(input int target);
    case (target)
      T_LANE_EN: return "LANE_EN";
      T_LANE_BAND: return "LANE_BAND";
      T_CODE: return "HOST_CODE_RATE";
      T_CARR: return "HOST_CARR_RATE";
      T_GO: return "HOST_RATE_GO";
      T_READ: return "read data";
      T_CHAN: return "u_mem_chan capture";
      T_FILT: return "u_mem_filt capture";
      default: return "u_mem_meas capture";
    endcase
  endfunction

  // Issue the target's first access now, then accesses behind it as fast as the bridge takes them
  task automatic target_accesses(input int target, input int salt, output int first);
    logic [31:0] value;
    logic [31:0] other;
    value = pattern(target, salt, 7);
    other = pattern(target, salt, 11);
    case (target)
      T_LANE_EN: begin
        issue(1'b1, A_LANE_EN, value, first);
        read_now(A_LANE_EN);
        write_now(A_LANE_EN, other);
        read_now(A_LANE_EN);
      end
      T_LANE_BAND: begin
        issue(1'b1, A_LANE_BAND, value, first);
        read_now(A_LANE_BAND);
        write_now(A_LANE_BAND, other);
        read_now(A_LANE_BAND);
      end
      T_CODE: begin
        issue(1'b1, A_CODE_RATE, value, first);
        read_now(A_CODE_RATE);
        write_now(A_CODE_RATE, other);
        read_now(A_CODE_RATE);
      end
      T_CARR: begin
        issue(1'b1, A_CARR_RATE, value, first);
        read_now(A_CARR_RATE);
        write_now(A_CARR_RATE, other);
        read_now(A_CARR_RATE);
      end
      T_GO: begin
        issue(1'b1, A_RATE_GO, 32'(salt % 12), first);
        write_now(A_CODE_RATE, RATE_NOMINAL + 32'(salt * 977));
        write_now(A_CARR_RATE, other);
        poll_status(32'h20, 32'h0, 200, "the rate start");
        write_now(A_RATE_GO, 32'((salt + 5) % 12));
      end
      T_READ: begin
        issue(1'b0, A_ID, 32'd0, first);
        read_now(A_LANE_EN);
        read_now(A_STATUS);
        read_now(A_ID);
      end
      default: begin
        issue(1'b0, 10'h100 * 10'(target - T_CHAN + 1) + 10'(salt % 256), 32'd0, first);
        read_now(10'h100 * 10'(target - T_CHAN + 1) + 10'((salt + 1) % 256));
        read_now(10'h100 * 10'(target - T_CHAN + 1) + 10'(salt % 256));
      end
    endcase
  endtask

  task automatic chip_reset_case();
    longint released;
    int first;
    int earliest [TARGETS];
    int trials;
    longint accept_earliest;
    case_begin("1 chip reset: first access after rst_core_n rises");
    trials = 0;
    accept_earliest = 1000;
    for (int target = 0; target < TARGETS; target++) begin
      earliest[target] = 0;
      for (int shift = -2; shift <= 2; shift++) begin
        settle($sformatf("before the chip reset for %s", target_name(target)));
        backdoor_fill(target * 8 + shift + 2);
        chip_reset(released);

        // rst_core_n rises six edges after rst_n, and a flip up to then is decoded in the third cycle after
        while (cycle < released + CORE_RELEASE_EDGES + shift) step();
        watch_first_accept = 1'b1;
        target_accesses(target, target * 8 + shift + 2, first);
        wait_answered(first);
        if (core_release != released + CORE_RELEASE_EDGES) begin
          fail($sformatf("rst_core_n rose in cycle %0d, expected %0d", core_release, released + CORE_RELEASE_EDGES));
        end
        if (requests[first].decode == core_release + 3) earliest[target]++;
        if (requests[first].decode != core_release + 3 + (shift > 0 ? shift : 0)) begin
          fail($sformatf("%s: decode in cycle %0d after the release, expected %0d", target_name(target),
                         requests[first].decode - core_release, 3 + (shift > 0 ? shift : 0)));
        end
        settle($sformatf("after the first %s access", target_name(target)));
        if ((target == T_GO || target == T_LANE_EN) && first_accept < 0) begin
          fail($sformatf("%s: no transfer was accepted after the chip reset", target_name(target)));
        end
        if (target == T_GO && first_accept >= 0 && first_accept - core_release < accept_earliest) begin
          accept_earliest = first_accept - core_release;
        end
        first_accept = -1;
        watch_first_accept = 1'b0;
        trials++;
      end
      if (earliest[target] == 0) fail($sformatf("case not reached: no %s access decoded in the third cycle after the release",
                                                target_name(target)));
      $display("HOST %s: first decode in the third cycle after rst_core_n rose in %0d of 5 trials", target_name(target),
               earliest[target]);
    end
    $display("HOST HOST_RATE_GO: the first rate start was accepted by the rate transfer in cycle %0d counted from the release",
             accept_earliest);
    case_end($sformatf("%0d trials, every target decoded in the third cycle after the release, the first the request synchronizer allows",
                       trials));
  endtask

  // Case 1: a rate start or LANE_EN write around the end of a lane or filter reset, timed from the
  // first cycle of the reset's hold
  task automatic host_reset_trial(input bit filter, input int target, input int shift, input int salt,
                                  output longint from_xfer, output longint from_clear, output bit accepted,
                                  output longint accept_from_clear);
    int first;
    int waited;
    longint decode;
    logic [4:0] reset_bit;
    reset_bit = filter ? CTRL_FILT_RST : CTRL_LANE_RST;
    settle("before the host reset");

    // Give the rates and lane control values of this trial before the reset
    write_now(A_CODE_RATE, (salt % 5 == 0) ? pattern(4, salt, 3) : RATE_NOMINAL - 32'(salt * 1013));
    write_now(A_CARR_RATE, pattern(5, salt, 1));
    write_now(A_LANE_BAND, {20'd0, pattern(6, salt, 2)[11:0]});
    write_now(A_LANE_EN, {20'd0, pattern(7, salt, 2)[11:8], 8'd0});
    settle("before the host reset");

    // A write of 1 followed at once by a write of 0 is a full reset
    hold_start = -1;
    xfer_release = -1;
    status_clear = -1;
    write_now(A_CTRL, {27'd0, m_ctrl | reset_bit});
    write_now(A_CTRL, {27'd0, m_ctrl & ~reset_bit});
    waited = 0;
    while (hold_start < 0 && waited < 1000) begin
      step();
      waited++;
    end
    if (hold_start < 0) fail("the reset never reached its hold");
    while (cycle < hold_start + shift) step();
    watch_first_accept = 1'b1;
    if (target == T_GO) begin
      issue(1'b1, A_RATE_GO, 32'(salt % 12), first);
      write_now(A_CODE_RATE, pattern(8, salt, 4));
    end else begin
      issue(1'b1, A_LANE_EN, {20'd0, pattern(9, salt, 4)[11:8], 8'd0}, first);
      read_now(A_LANE_EN);
    end
    wait_answered(first);
    decode = requests[first].decode;
    accepted = requests[first].accepted;
    settle($sformatf("after the %s write at hold + %0d", target_name(target), shift));
    from_xfer = decode - xfer_release;
    from_clear = decode - status_clear;
    accept_from_clear = first_accept < 0 ? -1000 : first_accept - status_clear;
    first_accept = -1;
    watch_first_accept = 1'b0;
    if (hold_start < 0 || xfer_release < hold_start || status_clear < xfer_release) begin
      fail($sformatf("reset events out of order: hold %0d, transfer release %0d, STATUS clear %0d", hold_start,
                     xfer_release, status_clear));
    end
    if (target == T_GO && accepted != (from_clear >= 0)) begin
      fail($sformatf("rate start decoded %0d cycles from the STATUS clear was %s", from_clear,
                     accepted ? "accepted" : "ignored"));
    end
  endtask

  task automatic host_reset_case(input bit filter);
    string name;
    longint from_xfer;
    longint from_clear;
    longint accept_from_clear;
    longint release_shift;
    longint clear_shift;
    bit accepted;
    int at_release [2];
    int at_clear [2];
    int accepted_at_clear;
    int trials;
    longint first_accept_min;
    name = filter ? "filter" : "lane";
    case_begin($sformatf("1 %s reset: rate start and LANE_EN around the end of the transfer reset", name));

    // Find where rst_xfer_core_n rises and STATUS clears, counted from the hold
    host_reset_trial(filter, T_GO, 150, 1, from_xfer, from_clear, accepted, accept_from_clear);
    release_shift = 150 + 3 - from_xfer;
    clear_shift = 150 + 3 - from_clear;
    $display("HOST %s reset: rst_xfer_core_n rises %0d cycles and STATUS[%0d] clears %0d cycles after the hold starts",
             name, release_shift, filter ? 1 : 0, clear_shift);

    // Decode from two cycles before the release to four after the clear
    trials = 0;
    accepted_at_clear = 0;
    first_accept_min = 1000;
    for (int target = T_LANE_EN; target <= T_GO; target += T_GO - T_LANE_EN) begin
      at_release[target == T_GO] = 0;
      at_clear[target == T_GO] = 0;
      for (longint shift = release_shift - 5; shift <= clear_shift + 1; shift++) begin
        host_reset_trial(filter, target, int'(shift), trials + 2, from_xfer, from_clear, accepted, accept_from_clear);
        if (from_xfer == 0) at_release[target == T_GO]++;
        if (from_clear == 0) at_clear[target == T_GO]++;
        if (target == T_GO && from_clear == 0 && accepted) accepted_at_clear++;
        if (accept_from_clear > -1000 && accept_from_clear < first_accept_min) first_accept_min = accept_from_clear;
        trials++;
      end
    end
    for (int t = 0; t < 2; t++) begin
      if (at_release[t] == 0) fail($sformatf("case not reached: no %s decoded in the first cycle after rst_xfer_core_n rose",
                                             t ? "rate start" : "LANE_EN write"));
      if (at_clear[t] == 0) fail($sformatf("case not reached: no %s decoded in the first cycle after STATUS cleared",
                                           t ? "rate start" : "LANE_EN write"));
    end
    if (accepted_at_clear == 0) fail("no rate start decoded in the first cycle after STATUS cleared was accepted");
    $display("HOST %s reset: the first transfer accepted after the reset took cycle %0d counted from the STATUS clear", name,
             first_accept_min);
    case_end($sformatf("%0d trials, decodes in the first cycle after rst_xfer_core_n rose (%0d, %0d) and after STATUS cleared (%0d, %0d)",
                       trials, at_release[0], at_release[1], at_clear[0], at_clear[1]));
  endtask

  // Case 2: accesses as close as the bridge takes them, three cycles apart
  task automatic back_to_back_case();
    logic [9:0] registers [4];
    case_begin("2 back-to-back writes and reads");
    settle("before the back-to-back accesses");
    backdoor_fill(100);
    registers = '{A_LANE_EN, A_LANE_BAND, A_CODE_RATE, A_CARR_RATE};

    // The same register with different values, each write followed at once by a read
    foreach (registers[r]) begin
      for (int i = 0; i < 4; i++) write_now(registers[r], pattern(r, i, 20));
      read_now(registers[r]);
      for (int i = 0; i < 4; i++) begin
        write_now(registers[r], pattern(r, i, 21));
        read_now(registers[r]);
      end
      read_now(A_ID);
      write_now(registers[r], pattern(r, 9, 22));
      read_now(A_ID);
      read_now(registers[r]);
    end
    settle("after the writes of one register");

    // Each register after an access with other data
    for (int i = 0; i < 4; i++) begin
      foreach (registers[r]) write_now(registers[r], pattern(r + 4, i, 23));
      foreach (registers[r]) read_now(registers[r]);
    end
    settle("after the alternating writes");

    // Rates written at once around a rate start, a start while one waits, and refused starts
    write_now(A_CODE_RATE, RATE_NOMINAL + 32'd4321);
    write_now(A_CARR_RATE, 32'h1234_5678);
    write_now(A_RATE_GO, 32'd3);
    write_now(A_CODE_RATE, RATE_NOMINAL - 32'd999);
    write_now(A_CARR_RATE, 32'h8765_4321);
    write_now(A_RATE_GO, 32'd4);
    poll_status(32'h20, 32'h0, 200, "the rate start");
    write_now(A_RATE_GO, 32'd5);
    write_now(A_CODE_RATE, 32'd7);
    poll_status(32'h20, 32'h0, 200, "the rate start");
    write_now(A_RATE_GO, 32'h13);
    write_now(A_RATE_GO, 32'd12);
    write_now(A_RATE_GO, 32'd15);
    write_now(A_CODE_RATE, 32'hffff_fff0);
    write_now(A_RATE_GO, 32'd11);
    read_now(A_RATE_GO);
    read_now(A_STATUS);
    settle("after the rate starts");

    // Windows: a read at once after a write, and reads of the same macro with other words
    write_now(A_CHAN + 10'd17, 32'hc0de_0017);
    read_now(A_CHAN + 10'd17);
    read_now(A_CHAN + 10'd18);
    read_now(A_CHAN + 10'd17);
    read_now(A_FILT + 10'd200);
    write_now(A_FILT + 10'd200, 32'hf117_00c8);
    read_now(A_FILT + 10'd200);
    read_now(A_FILT + 10'd201);
    read_now(A_MEAS + 10'd5);
    write_now(A_MEAS + 10'd5, 32'hdead_beef);
    read_now(A_MEAS + 10'd5);
    read_now(A_MEAS + 10'd6);
    read_now(A_CHAN + 10'd17);
    read_now(A_FILT + 10'd201);
    read_now(A_MEAS + 10'd5);
    read_now(A_LANE_EN);
    settle("after the window accesses");

    // Reads of every register and of unused addresses, after writes with other data
    for (int a = 0; a < 20; a++) begin
      write_now(A_CARR_RATE, pattern(30, a, 24));
      read_now(10'(a));
    end
    read_now(10'h0ff);
    write_now(10'h0ff, 32'h5555_aaaa);
    read_now(10'h0ff);
    settle("after the register reads");
    case_end("every register, window and rate start as the model gives");
  endtask

  // Case 2: a random stream of accesses with gaps of zero to four cycles
  task automatic random_stream_case(input int seed);
    int kind;
    logic [31:0] data;
    case_begin("2 random back-to-back stream");
    settle("before the random stream");
    backdoor_fill(200);
    void'($urandom(seed));
    for (int i = 0; i < 800; i++) begin
      kind = $urandom_range(0, 15);
      data = $urandom();
      case (kind)
        0: write_now(A_LANE_EN, data);
        1: write_now(A_LANE_BAND, data);
        2: write_now(A_CODE_RATE, $urandom_range(0, 3) == 0 ? data : RATE_NOMINAL - 32'd9000000 + 32'($urandom_range(0, 18000000)));
        3: write_now(A_CARR_RATE, data);
        4: write_now(A_RATE_GO, $urandom_range(0, 4) == 0 ? data : 32'($urandom_range(0, 13)));
        5: write_now(A_CTRL, {27'd0, data[4:3], 3'd0});
        6: write_now(A_CHAN + 10'($urandom_range(0, 255)), data);
        7: write_now(A_FILT + 10'($urandom_range(0, 255)), data);
        8: write_now(A_MEAS + 10'($urandom_range(0, 255)), data);
        9, 10: read_now(10'($urandom_range(0, 19)));
        11: read_now(A_CHAN + 10'($urandom_range(0, 255)));
        12: read_now(A_FILT + 10'($urandom_range(0, 255)));
        13: read_now(A_MEAS + 10'($urandom_range(0, 255)));
        default: read_now(registers_pick($urandom_range(0, 3)));
      endcase
      if ($urandom_range(0, 3) == 0) steps($urandom_range(1, 4));
      if (i % 100 == 99) settle($sformatf("after %0d random accesses", i + 1));
    end
    settle("after the random stream");
    $display("HOST random stream: %0d rate starts delivered so far, model LANE_EN %h, HOST_CODE_RATE %h", go_deliveries,
             m_lane_en, m_code);
    case_end("800 accesses checked against the model");
  endtask

  function automatic logic [9:0] registers_pick(input int index);
    case (index)
      0: return A_LANE_EN;
      1: return A_LANE_BAND;
      2: return A_CODE_RATE;
      default: return A_CARR_RATE;
    endcase
  endfunction

  // Case 2: host transfers while the sequencer sends its rates, and a lane reset among them
  task automatic filter_run_case();
    int waited;
    int iteration;
    int accepts_before;
    bit reset_done;
    case_begin("2 filter run: host and sequencer transfers through the held data");
    settle("before the filter run");
    backdoor_fill(300);
    collisions = 0;
    seq_refused = 0;
    seq_refused_dropped = 0;
    waited_reads = 0;
    write_now(A_LANE_EN, 32'h0ff);
    write_now(A_FILT + 10'd255, 32'd1);
    write_now(A_CTRL, {27'd0, CTRL_FILT_RUN});
    iteration = 0;
    for (int run = 0; run < 4; run++) begin
      waited = 0;
      while (!dut.filt_busy && waited < 200000) begin
        step();
        waited++;
      end
      if (!dut.filt_busy) begin
        fail("no filter cycle started");
        break;
      end
      $display("HOST filter cycle %0d started in cycle %0d", run, cycle);
      reset_done = 1'b0;
      accepts_before = seq_accepts;
      while (dut.filt_busy) begin
        // A rate start and at once a lane control change, so that a host offer waits behind the start
        write_now(A_RATE_GO, 32'(iteration % 12));
        write_now(A_LANE_EN, {20'd0, 4'(iteration), 8'hff});
        write_now(A_CODE_RATE, RATE_NOMINAL - 32'd500000 + 32'(iteration * 7919));
        write_now(A_CARR_RATE, pattern(40, iteration, 5));
        read_now(A_FILT + 10'd96 + 10'(iteration % 22));
        read_now(A_CHAN + 10'd252 + 10'(iteration % 4));
        read_now(A_FILT + 10'd192 + 10'(iteration % 11));
        poll_status(32'h20, 32'h0, 200, "the rate start");
        iteration++;

        // Hold a lane reset over the sequencer's transfers, so that those it offers meanwhile are dropped
        if (run > 0 && !reset_done && seq_accepts > accepts_before) begin
          $display("HOST lane reset during the sequencer's transfers in cycle %0d", cycle);
          status_clear = -1;
          write_now(A_CTRL, {27'd0, CTRL_FILT_RUN | CTRL_LANE_RST});
          steps(600);
          write_now(A_CTRL, {27'd0, CTRL_FILT_RUN});
          poll_status(32'h1, 32'h0, 400, "the end of the lane reset");
          reset_done = 1'b1;
        end
      end
      $display("HOST filter cycle %0d ended in cycle %0d after %0d host iterations", run, cycle, iteration);
      if (run > 0 && !reset_done) fail("case not reached: the sequencer offered no transfer during the host loop");
    end
    write_now(A_CTRL, 32'd0);
    write_now(A_LANE_EN, 32'd0);
    waited = 0;
    while (dut.filt_busy && waited < 200000) begin
      step();
      waited++;
    end
    settle("after the filter run");
    if (seq_deliveries == 0) fail("case not reached: no sequencer transfer arrived");
    if (collisions == 0) fail("case not reached: no host offer came in the cycle after a sequencer accept");
    if (seq_refused == 0) fail("case not reached: the sequencer offered no transfer during the lane reset");
    if (waited_reads == 0) fail("case not reached: no host window read waited on the sequencer");
    $display("HOST filter run: %0d sequencer transfers, %0d host offers in the cycle after a sequencer accept, %0d sequencer offers dropped during the lane reset, %0d cycles of host reads waiting on the sequencer",
             seq_deliveries, collisions, seq_refused_dropped, waited_reads);
    case_end($sformatf("%0d sequencer transfers, %0d host offers right behind a sequencer accept", seq_deliveries, collisions));

    // The sequencer wrote its own words, so reload the windows
    backdoor_fill(301);
  endtask

  // Case 3: accesses while a lane or filter reset or a BIST run holds the logic
  task automatic held_accesses(input string what, input bit windows_blocked, input int salt);
    int id;
    if ((dut.filt_reset_active | dut.mbist_busy) != windows_blocked) begin
      fail($sformatf("the windows are %s during the %s", windows_blocked ? "open" : "blocked", what));
    end
    write_now(A_LANE_EN, {20'd0, pattern(50, salt, 1)[11:0]});
    read_now(A_LANE_EN);
    write_now(A_LANE_BAND, {20'd0, pattern(51, salt, 1)[11:0]});
    read_now(A_LANE_BAND);
    write_now(A_CODE_RATE, RATE_NOMINAL + 32'(salt));
    read_now(A_CODE_RATE);
    write_now(A_CARR_RATE, pattern(52, salt, 1));
    read_now(A_CARR_RATE);
    issue(1'b1, A_RATE_GO, 32'd2, id);
    read_now(A_STATUS);
    read_now(A_ID);
    wait_answered(id);
    if (requests[id].accepted) fail($sformatf("a rate start during the %s was accepted", what));
    write_now(A_CHAN + 10'd40, pattern(53, salt, 1));
    read_now(A_CHAN + 10'd40);
    write_now(A_FILT + 10'd41, pattern(54, salt, 1));
    read_now(A_FILT + 10'd41);
    read_now(A_MEAS + 10'd42);
    read_now(A_STATUS);
    poll_status(32'h20, 32'h0, 3, "no rate start waiting");
  endtask

  // Case 2b: a sequencer offer in the first cycle after a lane reset's quiesce
  // The sequencer's offers during a reset are dropped, so only an offer that comes in exactly
  // that cycle is sent through the held data's gate right as the reset ends. With the sample
  // clock held, the reset's acknowledge and release end on their 255-cycle time-outs, so the
  // cycle in which the quiesce falls follows from the decode of the write of 0 alone, and the
  // write is timed onto a predicted offer. Refused offers come at a steady spacing while the
  // sequencer sends its rates, which gives the prediction.
  task automatic issue_decoded_at(input logic [9:0] addr, input logic [31:0] data, input longint target,
                                  input int latency, output int id);
    while (cycle < target - latency) step();
    issue(1'b1, addr, data, id);
  endtask

  task automatic offer_after_reset_case();
    int id;
    int hits;
    int attempts;
    int latency;
    longint end_delay;
    longint spacing;
    longint target;
    longint waited;
    int takes_before;
    case_begin("2b filter run: a sequencer offer in the first cycle after a lane reset");
    settle("before the offer case");
    backdoor_fill(310);
    write_now(A_LANE_EN, 32'h0ff);
    write_now(A_FILT + 10'd255, 32'd1);

    // Calibrate, with the sample clock held: the write's issue-to-decode latency and the cycles
    // from the decode of the write of 0 to the first unquiesced cycle
    fe_hold = 1'b1;
    steps(8);
    write_now(A_CTRL, {27'd0, CTRL_LANE_RST});
    waited = 0;
    while (dut.u_clkrst.u_rst_ctrl.state[3] != RESET_HOLD && waited < 2000) begin
      step();
      waited++;
    end
    steps(4);
    issue(1'b1, A_CTRL, 32'd0, id);
    latency = int'(cycle);
    wait_answered(id);
    latency = int'(requests[id].decode) - latency;
    quiesce_fall = -1;
    waited = 0;
    while (quiesce_fall < 0 && waited < 2000) begin
      step();
      waited++;
    end
    end_delay = quiesce_fall - requests[id].decode;
    fe_hold = 1'b0;
    settle("after the calibration reset");
    $display("HOST offer case: decode %0d cycles after the issue, quiesce off %0d cycles after the decode of the write of 0",
             latency, end_delay);
    if (quiesce_fall < 0) fail("the calibration reset never ended");

    // Up to six filter cycles, one attempt in each
    hits = 0;
    attempts = 0;
    write_now(A_CTRL, {27'd0, CTRL_FILT_RUN});
    while (attempts < 6 && hits == 0) begin
      waited = 0;
      while (!dut.filt_busy && waited < 200000) begin
        step();
        waited++;
      end
      if (!dut.filt_busy) begin
        fail("no filter cycle started");
        break;
      end

      // Hold the sample clock once the second offer is done, and start the lane reset
      takes_before = seq_take_cycles.size();
      while (dut.filt_busy && seq_take_cycles.size() < takes_before + 2) step();
      while (dut.filt_busy && (dut.u_rate_xfer.busy || dut.u_rate_xfer.seq_waiting)) step();
      if (!dut.filt_busy) continue;
      fe_hold = 1'b1;
      attempts++;
      write_now(A_CTRL, {27'd0, CTRL_FILT_RUN | CTRL_LANE_RST});
      while (dut.filt_busy && !dut.quiesce_core) step();

      // Take the spacing of two refused offers once every clear holds, and aim the write of 0 at
      // an offer to come
      while (dut.filt_busy && !(dut.u_clkrst.u_rst_ctrl.state[0] == RESET_HOLD
                                && dut.u_clkrst.u_rst_ctrl.state[2] == RESET_HOLD
                                && dut.u_clkrst.u_rst_ctrl.state[3] == RESET_HOLD)) step();
      takes_before = seq_take_cycles.size();
      while (dut.filt_busy && seq_take_cycles.size() < takes_before + 2) step();
      if (!dut.filt_busy) begin
        fe_hold = 1'b0;
        write_now(A_CTRL, {27'd0, CTRL_FILT_RUN});
        $display("HOST offer case: attempt %0d, the cycle ended before two refused offers", attempts);
        continue;
      end
      spacing = seq_take_cycles[$] - seq_take_cycles[$ - 1];
      target = seq_take_cycles[$] + spacing;
      while (target - end_delay < cycle + latency + 2) target += spacing;
      issue_decoded_at(A_CTRL, {27'd0, CTRL_FILT_RUN}, target - end_delay, latency, id);
      takes_before = seq_first_after_quiesce;
      waited = 0;
      while (cycle < target + 2 && waited < 20000) begin
        step();
        waited++;
      end
      fe_hold = 1'b0;
      if (seq_first_after_quiesce > takes_before) hits++;
      $display("HOST offer case: attempt %0d, offers %0d cycles apart, aimed at cycle %0d, quiesce off in %0d, %s",
               attempts, spacing, target, quiesce_fall, seq_first_after_quiesce > takes_before ? "hit" : "missed");
      while (dut.filt_busy) step();
    end
    write_now(A_CTRL, 32'd0);
    write_now(A_LANE_EN, 32'd0);
    settle("after the offer case");
    if (hits == 0) fail($sformatf("case not reached: no sequencer offer in the first cycle after a lane reset in %0d attempts",
                                  attempts));
    case_end($sformatf("%0d of %0d aimed lane resets ended on a sequencer offer, sent through the held data", hits,
                       attempts));

    // The sequencer wrote its own words, so reload the windows
    backdoor_fill(311);
  endtask

  task automatic held_case();
    logic [31:0] data;
    int waited;
    case_begin("3 accesses during a lane reset, a filter reset and a BIST run");
    settle("before the held accesses");
    backdoor_fill(400);

    // Lane reset: registers and windows work, a rate start is ignored, the lane control follows at the end
    write_now(A_CTRL, {27'd0, CTRL_LANE_RST});
    poll_status(32'h1, 32'h1, 20, "STATUS[0]");
    held_accesses("lane reset", 1'b0, 1);
    write_now(A_CTRL, 32'd0);
    settle("after the lane reset");
    read_wait(A_CHAN + 10'd40, data);
    read_wait(A_FILT + 10'd41, data);

    // Filter reset: window reads return 0 and writes are lost
    write_now(A_CTRL, {27'd0, CTRL_FILT_RST});
    poll_status(32'h2, 32'h2, 20, "STATUS[1]");
    held_accesses("filter reset", 1'b1, 2);
    write_now(A_CTRL, 32'd0);
    settle("after the filter reset");
    read_wait(A_CHAN + 10'd40, data);
    read_wait(A_FILT + 10'd41, data);

    // Both resets at once
    write_now(A_CTRL, {27'd0, CTRL_LANE_RST | CTRL_FILT_RST});
    poll_status(32'h3, 32'h3, 20, "STATUS[1:0]");
    held_accesses("lane and filter reset", 1'b1, 3);
    write_now(A_CTRL, 32'd0);
    settle("after both resets");

    // BIST run: STATUS[1] is high for the whole run
    mbist_en = 1'b1;
    poll_status(32'h2, 32'h2, 200, "STATUS[1] at the BIST start");
    held_accesses("BIST run", 1'b1, 4);
    read_now(A_MBIST);
    waited = 0;
    while (!mbist_done && waited < 30000) begin
      step();
      waited++;
    end
    if (!mbist_done) fail("mbist_done did not rise");
    mbist_en = 1'b0;
    settle("after the BIST run");
    read_wait(A_MBIST, data);
    if (data != 32'h100) fail($sformatf("MBIST reads %h after the run, expected 00000100", data));

    // The run wrote every word, so reload the windows
    backdoor_fill(401);
    read_wait(A_CHAN + 10'd40, data);
    case_end("registers stored, rate starts ignored, windows as the reset gives, lane control sent at the end");
  endtask

  initial begin
    longint released;
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;

    // Run the clocks before the first reset, so that every reset makes an edge
    steps(8);
    $display("RUN host_gate seed %0d: core %.3f ns, sample clock %.3f ns from %.2f ns, %0d lanes", seed, 2.0 * CORE_HALF_NS,
             2.0 * FE_HALF_NS, fe_start_ns, LANES);
    chip_reset(released);
    armed = 1'b1;
    steps(8);

    chip_reset_case();
    host_reset_case(1'b0);
    host_reset_case(1'b1);
    back_to_back_case();
    random_stream_case(seed);
    filter_run_case();
    offer_after_reset_case();
    held_case();

    $display("RESULT host_gate: %0d errors, %0d deliveries (%0d rate starts, %0d sequencer)", errors, deliveries,
             go_deliveries, seq_deliveries);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in %0d cases", errors, failed_cases.size());
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(40.0e6);
    fail("watchdog expired after 40 ms");
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
