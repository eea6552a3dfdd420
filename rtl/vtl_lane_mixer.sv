// Carrier wipe-off for one lane

module vtl_lane_mixer (
  input  logic              [2:0] phase_index,
  input  logic                    band,
  input  logic              [1:0] sample_l1_i,
  input  logic              [1:0] sample_l1_q,
  input  logic              [1:0] sample_l2_i,
  input  logic              [1:0] sample_l2_q,
  output logic signed       [4:0] mix_i,
  output logic signed       [4:0] mix_q
);

  logic        [1:0] raw_i;
  logic        [1:0] raw_q;
  logic signed [2:0] value_i;
  logic signed [2:0] value_q;
  logic signed [2:0] cosine;
  logic signed [2:0] sine;
  logic signed [4:0] i_cosine;
  logic signed [4:0] q_sine;
  logic signed [4:0] q_cosine;
  logic signed [4:0] i_sine;

  // Select the band
  assign raw_i = band ? sample_l2_i : sample_l1_i;
  assign raw_q = band ? sample_l2_q : sample_l1_q;

  // Map sign and magnitude to +-1, +-3
  always_comb begin
    case (raw_i)
      2'b00: value_i = 3'sd1;
      2'b01: value_i = 3'sd3;
      2'b10: value_i = -3'sd1;
      default: value_i = -3'sd3;
    endcase
  end

  always_comb begin
    case (raw_q)
      2'b00: value_q = 3'sd1;
      2'b01: value_q = 3'sd3;
      2'b10: value_q = -3'sd1;
      default: value_q = -3'sd3;
    endcase
  end

  // Look up the carrier
  always_comb begin
    case (phase_index)
      3'd0: cosine = 3'sd2;
      3'd1: cosine = 3'sd1;
      3'd2: cosine = -3'sd1;
      3'd3: cosine = -3'sd2;
      3'd4: cosine = -3'sd2;
      3'd5: cosine = -3'sd1;
      3'd6: cosine = 3'sd1;
      default: cosine = 3'sd2;
    endcase
  end

  always_comb begin
    case (phase_index)
      3'd0: sine = 3'sd1;
      3'd1: sine = 3'sd2;
      3'd2: sine = 3'sd2;
      3'd3: sine = 3'sd1;
      3'd4: sine = -3'sd1;
      3'd5: sine = -3'sd2;
      3'd6: sine = -3'sd2;
      default: sine = -3'sd1;
    endcase
  end

  // Rotate by the carrier phase
  assign i_cosine = value_i * cosine;
  assign q_sine = value_q * sine;
  assign q_cosine = value_q * cosine;
  assign i_sine = value_i * sine;
  assign mix_i = i_cosine + q_sine;
  assign mix_q = q_cosine - i_sine;

endmodule
