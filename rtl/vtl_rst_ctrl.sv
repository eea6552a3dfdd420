// Lane and filter reset controller

module vtl_rst_ctrl #(
  parameter int MIN_HOLD_CYCLES = 72,
  parameter int TIMEOUT_CYCLES = 255
) (
  input  logic clk,
  input  logic rst_n,
  input  logic clk_smp,
  input  logic rst_smp_n,
  input  logic lane_rst_req,
  input  logic filt_rst_req,
  input  logic bist_hold,
  input  logic filt_released,
  input  logic xfer_core_released,
  input  logic lane_released,
  input  logic dump_released,
  input  logic xfer_smp_released,
  output logic quiesce_core,
  output logic quiesce_smp,
  output logic quiesce_dump_smp,
  output logic lane_clear,
  output logic filt_clear,
  output logic dump_clear,
  output logic xfer_clear,
  output logic lane_reset_active,
  output logic filt_reset_active,
  output logic bist_held
);

  // Clears in the order lane, filter, dump buffer, crossings
  localparam int LANE = 0;
  localparam int FILT = 1;
  localparam int DUMP = 2;
  localparam int XFER = 3;

  typedef enum logic [1:0] {
    IDLE,
    QUIESCE,
    HOLD,
    RELEASE
  } state_t;

  logic [3:0][1:0] state;
  logic [3:0][7:0] timer;
  logic [3:0][1:0] core_wait;
  logic [3:0] want;
  logic [3:0] clear;
  logic [3:0] released;
  logic [3:0] continuing;
  logic [7:0] ack_timer;
  logic [7:0] dump_ack_timer;
  logic quiesce_dump;
  logic quiesce_ack_smp;
  logic quiesce_dump_ack_smp;
  logic quiesce_acked;
  logic quiesce_dump_acked;
  logic [1:0] smp_wait;
  logic [1:0] smp_dump_wait;
  logic lane_released_sync;
  logic dump_released_sync;
  logic xfer_smp_released_sync;

  // Requested resets
  // The BIST hold takes the filter, the dump buffer and the crossings. Each clear follows its own
  // requests alone, so that one reset never holds another's clear.
  assign want[LANE] = lane_rst_req;
  assign want[FILT] = filt_rst_req | bist_hold;
  assign want[DUMP] = lane_rst_req | bist_hold;
  assign want[XFER] = lane_rst_req | filt_rst_req | bist_hold;

  // Quiesce both domains while any clear is under way, up to the edge at which the last one ends
  // The dump writer's records stop only for the lane and dump buffer clears, so that the lanes
  // dump again once their reset ends while a filter reset goes on.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiesce_core <= 1'b0;
      quiesce_dump <= 1'b0;
    end else begin
      quiesce_core <= (|want) | (|continuing);
      quiesce_dump <= want[LANE] | want[DUMP] | continuing[LANE] | continuing[DUMP];
    end
  end

  // Carry the quiesce into the sample domain
  vtl_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_sync_quiesce_smp (
    .clk   (clk_smp),
    .rst_n (rst_smp_n),
    .d     (quiesce_core),
    .q     (quiesce_smp)
  );

  vtl_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_sync_quiesce_dump_smp (
    .clk   (clk_smp),
    .rst_n (rst_smp_n),
    .d     (quiesce_dump),
    .q     (quiesce_dump_smp)
  );

  // Wait one idle sample cycle there too
  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      smp_wait <= '0;
      smp_dump_wait <= '0;
    end else begin
      smp_wait <= {smp_wait[0], quiesce_smp};
      smp_dump_wait <= {smp_dump_wait[0], quiesce_dump_smp};
    end
  end

  // Return the acknowledges and each released end to the core domain
  vtl_sync #(
    .WIDTH       (5),
    .RESET_VALUE (5'b11100)
  ) u_sync_smp_status (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({lane_released, dump_released, xfer_smp_released, smp_dump_wait[1], smp_wait[1]}),
    .q     ({lane_released_sync, dump_released_sync, xfer_smp_released_sync, quiesce_dump_ack_smp,
             quiesce_ack_smp})
  );

  // A stopped sample clock would never answer, so give up after the timeout
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_timer <= '0;
      dump_ack_timer <= '0;
    end else begin
      if (!quiesce_core || quiesce_ack_smp) begin
        ack_timer <= '0;
      end else if (ack_timer != TIMEOUT_CYCLES[7:0]) begin
        ack_timer <= ack_timer + 8'd1;
      end
      if (!quiesce_dump || quiesce_dump_ack_smp) begin
        dump_ack_timer <= '0;
      end else if (dump_ack_timer != TIMEOUT_CYCLES[7:0]) begin
        dump_ack_timer <= dump_ack_timer + 8'd1;
      end
    end
  end

  assign quiesce_acked = quiesce_ack_smp | (ack_timer == TIMEOUT_CYCLES[7:0]);
  assign quiesce_dump_acked = quiesce_dump_ack_smp | (dump_ack_timer == TIMEOUT_CYCLES[7:0]);

  for (genvar index = 0; index < 4; index++) begin : g_continuing
    assign continuing[index] = (state[index] != IDLE)
                               & ~((state[index] == RELEASE) & (released[index] | (timer[index] == TIMEOUT_CYCLES[7:0])));
  end

  assign released[LANE] = lane_released_sync;
  assign released[FILT] = filt_released;
  assign released[DUMP] = dump_released_sync;
  assign released[XFER] = xfer_core_released & xfer_smp_released_sync;

  // Sequence the quiesce, assertion, hold and release of each clear
  for (genvar index = 0; index < 4; index++) begin : g_clear
    // Wait two quiesced core cycles after the clear is selected, because the sequencer is
    // quiesced only once its own reset is selected
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        core_wait[index] <= '0;
      end else if (state[index] == QUIESCE) begin
        core_wait[index] <= {core_wait[index][0], quiesce_core};
      end else begin
        core_wait[index] <= '0;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        state[index] <= IDLE;
        timer[index] <= '0;
        clear[index] <= 1'b0;
      end else begin
        case (state[index])
          IDLE: begin
            timer[index] <= '0;
            if (want[index]) begin
              state[index] <= QUIESCE;
            end
          end

          QUIESCE: begin
            timer[index] <= '0;
            if (core_wait[index][1] && quiesce_acked && (quiesce_dump_acked || index == FILT || index == XFER)) begin
              clear[index] <= 1'b1;
              state[index] <= HOLD;
            end
          end

          // Hold for the minimum time after the last request is withdrawn
          HOLD: begin
            if (want[index]) begin
              timer[index] <= '0;
            end else if (timer[index] != MIN_HOLD_CYCLES[7:0]) begin
              timer[index] <= timer[index] + 8'd1;
            end else begin
              clear[index] <= 1'b0;
              timer[index] <= '0;
              state[index] <= RELEASE;
            end
          end

          // A stopped sample clock never releases its end, so give up after the timeout. A request
          // made meanwhile starts the next sequence at once, so the reset never reads as ended.
          RELEASE: begin
            timer[index] <= timer[index] + 8'd1;
            if (released[index] || timer[index] == TIMEOUT_CYCLES[7:0]) begin
              state[index] <= want[index] ? QUIESCE : IDLE;
            end
          end

          default: begin
            state[index] <= IDLE;
          end
        endcase
      end
    end
  end

  assign lane_clear = clear[LANE];
  assign filt_clear = clear[FILT];
  assign dump_clear = clear[DUMP];
  assign xfer_clear = clear[XFER];

  // Check that a filter or dump clear rises only after two quiesced core cycles
  a_filt_quiesced: assert property (@(posedge clk) disable iff (!rst_n)
    $rose(filt_clear) |-> $past(quiesce_core & filt_reset_active, 1) & $past(quiesce_core & filt_reset_active, 2));
  a_dump_quiesced: assert property (@(posedge clk) disable iff (!rst_n)
    $rose(dump_clear) |-> $past(quiesce_core, 1) & $past(quiesce_core, 2));

  // Report each host reset from its request to its release
  assign lane_reset_active = state[LANE] != IDLE;
  assign filt_reset_active = state[FILT] != IDLE;
  assign bist_held = bist_hold & (state[FILT] == HOLD) & (state[DUMP] == HOLD) & (state[XFER] == HOLD);

endmodule
