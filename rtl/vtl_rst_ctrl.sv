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
  input  logic core_released,
  input  logic smp_released,
  output logic quiesce_core,
  output logic quiesce_smp,
  output logic lane_clear,
  output logic filt_clear,
  output logic dump_clear,
  output logic xfer_clear,
  output logic lane_reset_active,
  output logic filt_reset_active,
  output logic bist_held
);

  typedef enum logic [1:0] {
    IDLE,
    QUIESCE,
    HOLD,
    RELEASE
  } state_t;

  state_t state;
  logic [7:0] timer;
  logic select_lane;
  logic select_filt;
  logic select_dump;
  logic want_lane;
  logic want_filt;
  logic want_dump;
  logic want_any;
  logic grow;
  logic [1:0] core_wait;
  logic [1:0] smp_wait;
  logic quiesce_ack_smp;
  logic smp_released_sync;
  logic quiesce_acked;
  logic release_seen;
  logic timed_out;

  // Requested resets
  assign want_lane = lane_rst_req;
  assign want_filt = filt_rst_req | bist_hold;
  assign want_dump = lane_rst_req | bist_hold;
  assign want_any = want_lane | want_filt;
  assign grow = (want_lane & ~select_lane) | (want_filt & ~select_filt) | (want_dump & ~select_dump);

  // Wait one idle core cycle after the quiesce takes effect
  // Restart the wait when a request joins during the quiesce, because the sequencer is only
  // quiesced for a filter reset and needs the same idle cycles before its reset is asserted.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_wait <= '0;
    end else if ((state == QUIESCE || state == HOLD) && grow) begin
      core_wait <= '0;
    end else begin
      core_wait <= {core_wait[0], quiesce_core};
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

  // Wait one idle sample cycle there too
  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      smp_wait <= '0;
    end else begin
      smp_wait <= {smp_wait[0], quiesce_smp};
    end
  end

  // Return the acknowledge and the release to the core domain
  vtl_sync #(
    .WIDTH       (2),
    .RESET_VALUE (2'b10)
  ) u_sync_smp_status (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({smp_released, smp_wait[1]}),
    .q     ({smp_released_sync, quiesce_ack_smp})
  );

  // A stopped sample clock would never answer, so give up after the timeout
  assign timed_out = (timer == TIMEOUT_CYCLES[7:0]);
  assign quiesce_acked = core_wait[1] & ~grow & (quiesce_ack_smp | timed_out);
  assign release_seen = (core_released & smp_released_sync) | timed_out;

  // Sequence the quiesce, assertion, hold and release
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      timer <= '0;
      select_lane <= 1'b0;
      select_filt <= 1'b0;
      select_dump <= 1'b0;
      quiesce_core <= 1'b0;
      lane_clear <= 1'b0;
      filt_clear <= 1'b0;
      dump_clear <= 1'b0;
      xfer_clear <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          timer <= '0;
          if (want_any) begin
            select_lane <= want_lane;
            select_filt <= want_filt;
            select_dump <= want_dump;
            quiesce_core <= 1'b1;
            state <= QUIESCE;
          end
        end

        QUIESCE: begin
          select_lane <= select_lane | want_lane;
          select_filt <= select_filt | want_filt;
          select_dump <= select_dump | want_dump;
          timer <= timer + 8'd1;
          if (quiesce_acked) begin
            lane_clear <= select_lane | want_lane;
            filt_clear <= select_filt | want_filt;
            dump_clear <= select_dump | want_dump;
            xfer_clear <= 1'b1;
            timer <= '0;
            state <= HOLD;
          end
        end

        HOLD: begin
          // Quiesce again for a request that arrives during the hold
          // The clears already asserted stay on, and the new ones wait for the acknowledge, because
          // the sequencer is only quiesced once its own reset is selected.
          if (grow) begin
            select_lane <= select_lane | want_lane;
            select_filt <= select_filt | want_filt;
            select_dump <= select_dump | want_dump;
            timer <= '0;
            state <= QUIESCE;
          end else if (want_any) begin
            timer <= '0;
          end else if (timer != MIN_HOLD_CYCLES[7:0]) begin
            timer <= timer + 8'd1;
          end else begin
            lane_clear <= 1'b0;
            filt_clear <= 1'b0;
            dump_clear <= 1'b0;
            xfer_clear <= 1'b0;
            timer <= '0;
            state <= RELEASE;
          end
        end

        RELEASE: begin
          timer <= timer + 8'd1;
          if (release_seen) begin
            quiesce_core <= 1'b0;
            select_lane <= 1'b0;
            select_filt <= 1'b0;
            select_dump <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Check that a filter or dump clear rises only after two quiesced core cycles
  a_filt_quiesced: assert property (@(posedge clk) disable iff (!rst_n)
    $rose(filt_clear) |-> $past(quiesce_core & select_filt, 1) & $past(quiesce_core & select_filt, 2));
  a_dump_quiesced: assert property (@(posedge clk) disable iff (!rst_n)
    $rose(dump_clear) |-> $past(quiesce_core & select_dump, 1) & $past(quiesce_core & select_dump, 2));

  // Report the sequence from quiesce to release
  assign lane_reset_active = select_lane;
  assign filt_reset_active = select_filt;
  assign bist_held = (state == HOLD) & filt_clear & dump_clear;

endmodule
