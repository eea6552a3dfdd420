// Correlator lane

module vtl_lane
  import vtl_pkg::*;
(
  input  logic        clk_smp,
  input  logic        rst_smp_n,
  // The chip reset also asserts rst_lane_n, so the datapath takes it alone
  input  logic        rst_lane_n,
  input  logic        test_enable,

  input  logic [1:0]  sample_l1_i,
  input  logic [1:0]  sample_l1_q,
  input  logic [1:0]  sample_l2_i,
  input  logic [1:0]  sample_l2_q,

  input  logic        epoch_tick,
  input  logic [15:0] filter_epoch,
  input  logic [15:0] sample_in_epoch,

  input  logic        ctrl_write,
  input  logic        ctrl_enable,
  input  logic        ctrl_band,

  input  logic        rate_write,
  input  logic [31:0] rate_code,
  input  logic [31:0] rate_carr,
  input  logic [7:0]  rate_seq,

  output logic        dump_request,
  output logic        dump_half,
  input  logic [3:0]  dump_word,
  input  logic        dump_ack,
  output logic [31:0] dump_data
);

  // Code rates are stored as bits 25:0 only, because every clamped rate lies in [2^26, 2^27)
  localparam logic [5:0] CODE_RATE_TOP = 6'b000001;
  localparam logic [25:0] CODE_RATE_RESET = CODE_RATE_NOMINAL[25:0];

  logic clk_lane;

  logic enable;
  logic start;
  logic band_pending;

  logic [25:0] code_rate_pending;
  logic [31:0] carr_rate_pending;
  logic [7:0]  seq_pending;

  logic [25:0] code_rate_active;
  logic [31:0] carr_rate_active;
  logic [7:0]  seq_active;
  logic        band_active;

  logic [31:0] carr_phase;
  logic [31:0] code_phase;
  logic        code_carry;
  logic [31:0] code_phase_next;

  logic chip_early;
  logic chip_prompt;
  logic chip_late;
  logic code_epoch;
  logic epoch_seen;
  logic apply;
  logic restart;

  logic signed [4:0] mix_i;
  logic signed [4:0] mix_q;

  logic [15:0]      held_epoch;
  logic [15:0]      held_sample;
  logic [7:0]       held_seq;
  logic             held_band;
  logic [26:0]      held_code_phase;
  logic [31:0]      held_carr_phase;
  logic [7:0]       code_epoch_count;

  // Lane control, outside the clock gate
  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      enable <= 1'b0;
      start <= 1'b0;
      band_pending <= 1'b0;
    end else begin
      start <= ctrl_write && ctrl_enable && !enable;
      if (ctrl_write) begin
        enable <= ctrl_enable;
        band_pending <= ctrl_band;
      end
    end
  end

  logic clk_hold;
  logic clk_pending;
  logic clk_active;

  // Pending rates, outside the clock gate
  always_ff @(posedge clk_pending or negedge rst_lane_n) begin
    if (!rst_lane_n) begin
      code_rate_pending <= CODE_RATE_RESET;
      carr_rate_pending <= '0;
      seq_pending <= '0;
    end else begin
      code_rate_pending <= rate_code[25:0];
      carr_rate_pending <= rate_carr;
      seq_pending <= rate_seq;
    end
  end

  // Gate the datapath clock while the lane is disabled
  vtl_clkgate u_clkgate (
    .clk        (clk_smp),
    .enable     (enable),
    .test_enable(test_enable),
    .gated_clk  (clk_lane)
  );

  // Gate the holding, pending and active registers to their load cycles
  vtl_clkgate u_clkgate_hold (
    .clk(clk_lane),
    .enable(code_epoch),
    .test_enable(test_enable),
    .gated_clk(clk_hold)
  );

  vtl_clkgate u_clkgate_pending (
    .clk(clk_smp),
    .enable(rate_write),
    .test_enable(test_enable),
    .gated_clk(clk_pending)
  );

  vtl_clkgate u_clkgate_active (
    .clk(clk_lane),
    .enable(apply),
    .test_enable(test_enable),
    .gated_clk(clk_active)
  );

  // Apply pending values. While the lane reset is asserted nothing is applied, so a tick inside
  // it counts as no tick and the band, which the reset does not clear, stays as it was.
  assign restart = code_epoch || start;
  assign apply = rst_lane_n && (restart || (epoch_tick && !epoch_seen));

  always_ff @(posedge clk_active or negedge rst_lane_n) begin
    if (!rst_lane_n) begin
      code_rate_active <= CODE_RATE_RESET;
      carr_rate_active <= '0;
      seq_active <= '0;
    end else begin
      code_rate_active <= code_rate_pending;
      carr_rate_active <= carr_rate_pending;
      seq_active <= seq_pending;
    end
  end

  // Keep the active band through a lane reset, which leaves the band registers as they are
  always_ff @(posedge clk_active or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      band_active <= 1'b0;
    end else begin
      band_active <= band_pending;
    end
  end

  // Track code epochs within the filter epoch
  always_ff @(posedge clk_lane or negedge rst_lane_n) begin
    if (!rst_lane_n) begin
      epoch_seen <= 1'b0;
    end else if (code_epoch) begin
      epoch_seen <= 1'b1;
    end else if (epoch_tick || start) begin
      epoch_seen <= 1'b0;
    end
  end

  // Advance the NCOs
  assign {code_carry, code_phase_next} = {1'b0, code_phase} + {1'b0, CODE_RATE_TOP, code_rate_active};

  always_ff @(posedge clk_lane or negedge rst_lane_n) begin
    if (!rst_lane_n) begin
      carr_phase <= '0;
      code_phase <= '0;
    end else begin
      carr_phase <= carr_phase + carr_rate_active;
      code_phase <= code_phase_next;
    end
  end

  vtl_code_gen u_code_gen (
    .clk        (clk_lane),
    .rst_n      (rst_lane_n),
    .advance    (code_carry),
    .chip_early (chip_early),
    .chip_prompt(chip_prompt),
    .chip_late  (chip_late),
    .code_epoch (code_epoch)
  );

  // Wipe off the carrier
  vtl_lane_mixer u_mixer (
    .phase_index(carr_phase[31:29]),
    .band       (band_active),
    .sample_l1_i(sample_l1_i),
    .sample_l1_q(sample_l1_q),
    .sample_l2_i(sample_l2_i),
    .sample_l2_q(sample_l2_q),
    .mix_i      (mix_i),
    .mix_q      (mix_q)
  );

  // Integrate early, prompt and late, and hold the sums at the code epoch
  for (genvar k = 0; k < 6; k++) begin : g_integ
    logic              chip;
    logic signed [4:0] mix;
    logic signed [4:0] product;
    logic       [23:0] addend;
    logic       [23:0] value;
    logic       [23:0] base;
    logic       [23:0] held;

    assign chip = (k < 2) ? chip_early : ((k < 4) ? chip_prompt : chip_late);
    assign mix = (k % 2 == 0) ? mix_i : mix_q;
    assign product = chip ? -mix : mix;
    assign addend = {{19{product[4]}}, product};

    assign base = restart ? '0 : value;

    always_ff @(posedge clk_lane or negedge rst_lane_n) begin
      if (!rst_lane_n) begin
        value <= '0;
      end else begin
        value <= base + addend;
      end
    end

    always_ff @(posedge clk_hold or negedge rst_lane_n) begin
      if (!rst_lane_n) begin
        held <= '0;
      end else begin
        held <= value;
      end
    end
  end

  // Hold the tag and phases at the code epoch
  always_ff @(posedge clk_hold or negedge rst_lane_n) begin
    if (!rst_lane_n) begin
      held_epoch <= '0;
      held_sample <= '0;
      held_seq <= '0;
      held_band <= 1'b0;
      held_code_phase <= '0;
      held_carr_phase <= '0;
      code_epoch_count <= '0;
    end else begin
      held_epoch <= filter_epoch;
      held_sample <= sample_in_epoch;
      held_seq <= seq_active;
      held_band <= band_active;
      held_code_phase <= code_phase[26:0];
      held_carr_phase <= carr_phase;
      code_epoch_count <= code_epoch_count + 8'd1;
    end
  end

  // Request the dump; the gated clock ticks in this cycle only when enable is set
  always_ff @(posedge clk_smp or negedge rst_lane_n) begin
    if (!rst_lane_n) begin
      dump_request <= 1'b0;
    end else if (enable && code_epoch) begin
      dump_request <= 1'b1;
    end else if (dump_ack) begin
      dump_request <= 1'b0;
    end
  end

  assign dump_half = held_epoch[0];

  // Select a word of the record
  always_comb begin
    case (dump_word)
      4'd0: dump_data = {{8{g_integ[0].held[23]}}, g_integ[0].held};
      4'd1: dump_data = {{8{g_integ[1].held[23]}}, g_integ[1].held};
      4'd2: dump_data = {{8{g_integ[2].held[23]}}, g_integ[2].held};
      4'd3: dump_data = {{8{g_integ[3].held[23]}}, g_integ[3].held};
      4'd4: dump_data = {{8{g_integ[4].held[23]}}, g_integ[4].held};
      4'd5: dump_data = {{8{g_integ[5].held[23]}}, g_integ[5].held};
      4'd6: dump_data = {held_epoch, code_epoch_count, held_seq};
      4'd7: dump_data = {held_band, 1'b1, 14'b0, held_sample};
      4'd8: dump_data = {5'b0, held_code_phase};
      4'd9: dump_data = held_carr_phase;
      default: dump_data = '0;
    endcase
  end

endmodule
