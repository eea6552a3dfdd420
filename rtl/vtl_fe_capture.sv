// Front-end sample capture

module vtl_fe_capture (
  input  logic       clk_smp,
  input  logic       rst_smp_n,
  input  logic [1:0] fe_l1_i,
  input  logic [1:0] fe_l1_q,
  input  logic [1:0] fe_l2_i,
  input  logic [1:0] fe_l2_q,
  output logic [1:0] sample_l1_i,
  output logic [1:0] sample_l1_q,
  output logic [1:0] sample_l2_i,
  output logic [1:0] sample_l2_q
);

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      sample_l1_i <= '0;
      sample_l1_q <= '0;
      sample_l2_i <= '0;
      sample_l2_q <= '0;
    end else begin
      sample_l1_i <= fe_l1_i;
      sample_l1_q <= fe_l1_q;
      sample_l2_i <= fe_l2_i;
      sample_l2_q <= fe_l2_q;
    end
  end

endmodule
