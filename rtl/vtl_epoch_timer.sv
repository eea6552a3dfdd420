// Filter epoch timer

module vtl_epoch_timer
  import vtl_pkg::*;
(
  input  logic        clk_smp,
  input  logic        rst_smp_n,

  input  logic        ctrl_write,
  input  logic        ctrl_irq_enable,
  input  logic        ctrl_pps_enable,
  input  logic        pps_write,
  input  logic [15:0] pps_offset,
  input  logic [9:0]  pps_epoch,

  output logic [15:0] sample_count,
  output logic [15:0] epoch_count,
  output logic        epoch_tick,
  output logic        epoch_irq,
  output logic        pps
);

  localparam logic [15:0] LAST_SAMPLE = 16'(SAMPLES_PER_EPOCH - 1);
  localparam int IRQ_SAMPLES = 64;
  localparam int PPS_SAMPLES = 3500;
  localparam logic [9:0] LAST_EPOCH_MOD = 10'd999;

  logic       last_sample;
  logic [9:0] epoch_mod;
  logic       irq_enable;
  logic       pps_enable;
  logic [15:0] phase_offset;
  logic [9:0]  phase_epoch;
  logic        pps_start;
  logic [11:0] pps_remaining;

  assign last_sample = (sample_count == LAST_SAMPLE);

  // Count samples and epochs
  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      sample_count <= '0;
      epoch_count <= '0;
      epoch_mod <= '0;
      epoch_tick <= 1'b0;
    end else begin
      epoch_tick <= last_sample;
      if (last_sample) begin
        sample_count <= '0;
        epoch_count <= epoch_count + 16'd1;
        epoch_mod <= (epoch_mod == LAST_EPOCH_MOD) ? '0 : epoch_mod + 10'd1;
      end else begin
        sample_count <= sample_count + 16'd1;
      end
    end
  end

  // Take enables and PPS phase from the transfers
  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      irq_enable <= 1'b0;
      pps_enable <= 1'b0;
      phase_offset <= '0;
      phase_epoch <= '0;
    end else begin
      if (ctrl_write) begin
        irq_enable <= ctrl_irq_enable;
        pps_enable <= ctrl_pps_enable;
      end
      if (pps_write) begin
        phase_offset <= pps_offset;
        phase_epoch <= pps_epoch;
      end
    end
  end

  // Time the PPS window
  assign pps_start = pps_enable && (sample_count == phase_offset) && (epoch_mod == phase_epoch);

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      pps_remaining <= '0;
    end else if (pps_start && pps_remaining == '0) begin
      pps_remaining <= 12'(PPS_SAMPLES - 1);
    end else if (pps_remaining != '0) begin
      pps_remaining <= pps_remaining - 12'd1;
    end
  end

  // Register the outputs
  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      epoch_irq <= 1'b0;
      pps <= 1'b0;
    end else begin
      epoch_irq <= irq_enable && (sample_count < 16'(IRQ_SAMPLES));
      pps <= pps_enable && (pps_start || pps_remaining != '0);
    end
  end

endmodule
