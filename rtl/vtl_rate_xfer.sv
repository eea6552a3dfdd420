// Rate and control transfer from core to sample clock

module vtl_rate_xfer
  import vtl_pkg::*;
#(
  parameter int N_LANES = 10
) (
  input  logic               clk_core,
  input  logic               rst_core_n,
  input  logic               rst_xfer_core_n,
  input  logic               quiesce_core,
  input  logic               test_enable,

  input  logic               seq_valid,
  output logic               seq_ready,
  input  logic [3:0]         seq_index,
  input  logic [7:0]         seq_seq,
  input  logic [31:0]        seq_word0,
  input  logic [31:0]        seq_word1,
  output logic               seq_done,
  output logic               seq_dropped,

  input  logic               host_valid,
  output logic               host_ready,
  input  logic [3:0]         host_index,
  input  logic [7:0]         host_seq,
  input  logic [31:0]        host_word0,
  input  logic [31:0]        host_word1,
  output logic               host_done,
  output logic               host_dropped,

  input  logic               clk_smp,
  input  logic               rst_xfer_smp_n,
  input  logic               quiesce_smp,

  output logic [N_LANES-1:0] rate_write,
  output logic               ctrl_write,
  output logic               pps_write,
  output logic [7:0]         xfer_seq,
  output logic [31:0]        xfer_word0,
  output logic [31:0]        xfer_word1
);

  logic        accept;
  logic        take_seq;
  logic [3:0]  offer_index;
  logic [7:0]  offer_seq;
  logic [31:0] offer_word0;
  logic [31:0] offer_word1;
  logic [31:0] clamped_code;

  logic [3:0]  held_index;
  logic        request_toggle;
  logic        ack_sync;
  logic        ack_seen;
  logic        ack_event;
  logic        busy;
  logic        seq_waiting;
  logic        host_waiting;

  logic        request_sync;
  logic        request_seen;
  logic        deliver;

  // Accept one request at a time, sequencer first
  // While a host reset or a BIST hold quiesces the crossing, the sequencer's offer is taken and
  // dropped, so that the filter cycle goes on without it.
  assign busy = request_toggle ^ ack_seen;
  assign accept = (seq_valid || host_valid) && !busy && !quiesce_core;
  assign take_seq = seq_valid;
  assign seq_ready = !busy;
  assign host_ready = !busy && !quiesce_core && !seq_valid;

  assign offer_index = take_seq ? seq_index : host_index;
  assign offer_seq = take_seq ? seq_seq : host_seq;
  assign offer_word0 = take_seq ? seq_word0 : host_word0;
  assign offer_word1 = take_seq ? seq_word1 : host_word1;

  // Clamp the code rate of a lane-rate transfer
  always_comb begin
    if (offer_word0 < CODE_RATE_MIN) begin
      clamped_code = CODE_RATE_MIN;
    end else if (offer_word0 > CODE_RATE_MAX) begin
      clamped_code = CODE_RATE_MAX;
    end else begin
      clamped_code = offer_word0;
    end
  end

  // Hold the data until the acknowledge returns, clocked only when a request is accepted. It has
  // no reset, so that a reset cannot tear it.
  logic        clk_held;

  vtl_clkgate u_clkgate_held (
    .clk         (clk_core),
    .enable      (accept),
    .test_enable (test_enable),
    .gated_clk   (clk_held)
  );

  always_ff @(posedge clk_held) begin
    held_index <= offer_index;
    xfer_seq <= offer_seq;
    xfer_word0 <= (offer_index < 4'(MAX_LANES)) ? clamped_code : offer_word0;
    xfer_word1 <= offer_word1;
  end

  // Launch the request and watch the acknowledge
  always_ff @(posedge clk_core or negedge rst_xfer_core_n) begin
    if (!rst_xfer_core_n) begin
      request_toggle <= 1'b0;
      ack_seen <= 1'b0;
    end else begin
      if (accept) begin
        request_toggle <= !request_toggle;
      end
      ack_seen <= ack_sync;
    end
  end

  vtl_sync #(
    .WIDTH(1)
  ) u_sync_ack (
    .clk  (clk_core),
    .rst_n(rst_xfer_core_n),
    .d    (request_seen),
    .q    (ack_sync)
  );

  assign ack_event = ack_sync ^ ack_seen;

  // Report completion per port. A transfer whose busy state a reset cleared is dropped, and the drop
  // comes from a register so that its pulse lasts a whole clock whatever the reset timing.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      seq_waiting <= 1'b0;
      host_waiting <= 1'b0;
      seq_dropped <= 1'b0;
      host_dropped <= 1'b0;
    end else begin
      seq_dropped <= seq_waiting && !busy && !ack_event && !seq_dropped;
      host_dropped <= host_waiting && !busy && !ack_event && !host_dropped;
      if (seq_valid && seq_ready) begin
        seq_waiting <= 1'b1;
      end else if (seq_done || seq_dropped) begin
        seq_waiting <= 1'b0;
      end
      if (accept && !take_seq) begin
        host_waiting <= 1'b1;
      end else if (host_done || host_dropped) begin
        host_waiting <= 1'b0;
      end
    end
  end

  assign seq_done = seq_waiting && ack_event;
  assign host_done = host_waiting && ack_event;

  // Synchronize the request into the sample clock
  vtl_sync #(
    .WIDTH(1)
  ) u_sync_request (
    .clk  (clk_smp),
    .rst_n(rst_xfer_smp_n),
    .d    (request_toggle),
    .q    (request_sync)
  );

  // Deliver in one sample clock and return the acknowledge
  assign deliver = (request_sync ^ request_seen) && !quiesce_smp;

  always_ff @(posedge clk_smp or negedge rst_xfer_smp_n) begin
    if (!rst_xfer_smp_n) begin
      request_seen <= 1'b0;
    end else if (deliver) begin
      request_seen <= request_sync;
    end
  end

  always_comb begin
    rate_write = '0;
    for (int i = 0; i < N_LANES; i++) begin
      if (deliver && held_index == 4'(i)) begin
        rate_write[i] = 1'b1;
      end
    end
  end

  assign ctrl_write = deliver && (held_index == XFER_LANE_CTRL);
  assign pps_write = deliver && (held_index == XFER_PPS_PHASE);

endmodule
