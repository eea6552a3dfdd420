// BIST engine background flag miter

module bist_bg_miter #(
  parameter bit STATE_INVARIANTS = 1'b1
) (
  input logic        clk,
  input logic        rst_n,
  input logic        start,
  input logic [31:0] dout
);

  // Encoding of the engine's state_t, which a hierarchical name cannot reach here
  localparam logic [3:0] SELF_CHECK = 4'd2;
  localparam logic [3:0] ENABLE = 4'd3;
  localparam logic [3:0] RUN = 4'd4;

  logic        original_bist_en;
  logic        original_bist_men;
  logic        original_bist_wen;
  logic        original_bist_ren;
  logic [7:0]  original_bist_addr;
  logic [31:0] original_bist_din;
  logic        original_done;
  logic        original_fail;
  logic        original_misr_fail;
  logic        mutant_bist_en;
  logic        mutant_bist_men;
  logic        mutant_bist_wen;
  logic        mutant_bist_ren;
  logic [7:0]  mutant_bist_addr;
  logic [31:0] mutant_bist_din;
  logic        mutant_done;
  logic        mutant_fail;
  logic        mutant_misr_fail;
  logic        first_cycle = 1'b1;

  // Both engines on the same clock, reset and inputs, with their gates open
  vtl_mbist_engine u_original (
    .clk         (clk),
    .clk_enable  (1'b1),
    .test_enable (1'b0),
    .rst_n       (rst_n),
    .start       (start),
    .dout        (dout),
    .bist_en     (original_bist_en),
    .bist_men    (original_bist_men),
    .bist_wen    (original_bist_wen),
    .bist_ren    (original_bist_ren),
    .bist_addr   (original_bist_addr),
    .bist_din    (original_bist_din),
    .done        (original_done),
    .fail        (original_fail),
    .misr_fail   (original_misr_fail)
  );

  vtl_mbist_engine_mutant u_mutant (
    .clk         (clk),
    .clk_enable  (1'b1),
    .test_enable (1'b0),
    .rst_n       (rst_n),
    .start       (start),
    .dout        (dout),
    .bist_en     (mutant_bist_en),
    .bist_men    (mutant_bist_men),
    .bist_wen    (mutant_bist_wen),
    .bist_ren    (mutant_bist_ren),
    .bist_addr   (mutant_bist_addr),
    .bist_din    (mutant_bist_din),
    .done        (mutant_done),
    .fail        (mutant_fail),
    .misr_fail   (mutant_misr_fail)
  );

  // Start from reset
  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  always_comb begin
    if (first_cycle) begin
      assume (!rst_n);
    end
  end

  // Outputs
  always_comb begin
    bist_en_equal: assert (original_bist_en == mutant_bist_en);
    bist_men_equal: assert (original_bist_men == mutant_bist_men);
    bist_wen_equal: assert (original_bist_wen == mutant_bist_wen);
    bist_ren_equal: assert (original_bist_ren == mutant_bist_ren);
    bist_addr_equal: assert (original_bist_addr == mutant_bist_addr);
    bist_din_equal: assert (original_bist_din == mutant_bist_din);
    done_equal: assert (original_done == mutant_done);
    fail_equal: assert (original_fail == mutant_fail);
    misr_fail_equal: assert (original_misr_fail == mutant_misr_fail);
  end

  // Strengthen the induction with the state that the outputs hide. Without these the outputs
  // alone stay equal for thousands of cycles from a state pair that reset never reaches (two
  // signatures apart in RUN, say), so no practical depth decides the proof.
  if (STATE_INVARIANTS) begin : g_state
    always_comb begin
      registers_equal: assert (
        {u_original.state, u_original.count, u_original.element, u_original.address, u_original.phase,
         u_original.gap, u_original.issue_read, u_original.issue_inverted, u_original.issue_background,
         u_original.pipe_read, u_original.pipe_inverted, u_original.pipe_background,
         u_original.compare_fail, u_original.signature}
        ==
        {u_mutant.state, u_mutant.count, u_mutant.element, u_mutant.address, u_mutant.phase,
         u_mutant.gap, u_mutant.issue_read, u_mutant.issue_inverted, u_mutant.issue_background,
         u_mutant.pipe_read, u_mutant.pipe_inverted, u_mutant.pipe_background,
         u_mutant.compare_fail, u_mutant.signature});

      // The capture register has no reset, so it is compared only where a read uses it
      capture_equal: assert (!u_original.pipe_read[1] || u_original.capture == u_mutant.capture);

      // The flags may differ only where RUN cannot see them
      background_self_check: assert (u_original.state != SELF_CHECK || !u_mutant.background);
      background_enable: assert (u_original.state != ENABLE || (!u_original.background && !u_mutant.background));
      background_run: assert (u_original.state != RUN || u_original.background == u_mutant.background);
    end
  end

endmodule
