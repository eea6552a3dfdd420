// Memory BIST controller

module vtl_mbist_ctrl (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             mbist_en,
  input  logic             bist_held,
  output logic             bist_hold,
  output logic             mbist_busy,

  // Macros 0 to 6 (u_mem_cov0, u_mem_cov1, u_mem_fp0, u_mem_fp1, u_mem_chan, u_mem_filt, u_mem_meas)
  input  logic [6:0][31:0] sp_dout,
  output logic [6:0]       sp_bist_en,
  output logic [6:0]       sp_bist_men,
  output logic [6:0]       sp_bist_wen,
  output logic [6:0]       sp_bist_ren,
  output logic [6:0][7:0]  sp_bist_addr,
  output logic [6:0][31:0] sp_bist_din,

  // Macro 7 (u_mem_dump), written through port A and read through port B
  input  logic [31:0]      dump_b_dout,
  output logic             dump_bist_en,
  output logic             dump_bist_a_men,
  output logic             dump_bist_a_wen,
  output logic [7:0]       dump_bist_a_addr,
  output logic [31:0]      dump_bist_a_din,
  output logic             dump_bist_b_men,
  output logic             dump_bist_b_ren,
  output logic [7:0]       dump_bist_b_addr,

  output logic             mbist_done,
  output logic             mbist_fail,
  output logic [7:0]       mbist_fail_bits,
  output logic             mbist_misr_fail
);

  typedef enum logic [2:0] {
    IDLE,
    HOLD,
    SETTLE,
    RUN,
    RELEASE
  } state_t;

  state_t      state;
  logic        mbist_en_q;
  logic [3:0]  count;
  logic        start;
  logic [7:0]  engine_done;
  logic [7:0]  engine_fail;
  logic [7:0]  engine_misr_fail;
  logic [7:0]  engine_started;
  logic        dump_wen;
  logic        dump_ren;
  logic [7:0]  dump_addr;

  // The rising edge of the synchronized pin, its request and the clock enable run on the free clock.
  // The request is set by the edge while the controller is idle and cleared once it has left IDLE,
  // so that the controller starts on its first gated edge, which comes after the edge is over.
  logic        detect;
  logic        start_request;
  logic        clk_enable;
  logic        clk_bist;

  assign detect = mbist_en & ~mbist_en_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_en_q <= 1'b0;
      start_request <= 1'b0;
      clk_enable <= 1'b0;
    end else begin
      mbist_en_q <= mbist_en;
      if (state != IDLE) begin
        start_request <= 1'b0;
      end else if (detect) begin
        start_request <= 1'b1;
      end
      clk_enable <= start_request | (state != IDLE);
    end
  end

  // Controller and engine clock, stopped while the controller is idle with no request. It stops
  // one edge after the controller has returned to IDLE, so every output holds its idle value.
  vtl_clkgate u_clkgate (
    .clk         (clk),
    .enable      (clk_enable),
    .test_enable (test_enable),
    .gated_clk   (clk_bist)
  );

  // Run once for each request
  always_ff @(posedge clk_bist or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      count <= '0;
      start <= 1'b0;
      engine_started <= '0;
      bist_hold <= 1'b0;
      mbist_busy <= 1'b0;
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
      mbist_fail_bits <= '0;
      mbist_misr_fail <= 1'b0;
    end else begin
      start <= 1'b0;

      case (state)
        IDLE: begin
          if (start_request) begin
            bist_hold <= 1'b1;
            mbist_busy <= 1'b1;
            mbist_done <= 1'b0;
            mbist_fail <= 1'b0;
            mbist_fail_bits <= '0;
            mbist_misr_fail <= 1'b0;
            state <= HOLD;
          end
        end

        // Wait until the filter and the dump writer are held in reset
        HOLD: begin
          count <= '0;
          if (bist_held) begin
            state <= SETTLE;
          end
        end

        // Let more than one sample period pass before any BIST_EN rises
        SETTLE: begin
          count <= count + 4'd1;
          if (count == 4'd7) begin
            start <= 1'b1;
            engine_started <= '0;
            state <= RUN;
          end
        end

        RUN: begin
          count <= '0;
          engine_started <= engine_started | ~engine_done;
          if (&engine_started && &engine_done) begin
            mbist_fail_bits <= engine_fail;
            mbist_misr_fail <= |engine_misr_fail;
            state <= RELEASE;
          end
        end

        // Keep the hold for more than one sample period after BIST_EN falls
        RELEASE: begin
          count <= count + 4'd1;
          if (count == 4'd7) begin
            bist_hold <= 1'b0;
            mbist_busy <= 1'b0;
            mbist_done <= 1'b1;
            mbist_fail <= (|mbist_fail_bits) | mbist_misr_fail;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // One engine per single-port macro
  for (genvar m = 0; m < 7; m++) begin : g_sp
    vtl_mbist_engine u_engine (
      .clk         (clk),
      .clk_enable  (clk_enable),
      .test_enable (test_enable),
      .rst_n       (rst_n),
      .start     (start),
      .dout      (sp_dout[m]),
      .bist_en   (sp_bist_en[m]),
      .bist_men  (sp_bist_men[m]),
      .bist_wen  (sp_bist_wen[m]),
      .bist_ren  (sp_bist_ren[m]),
      .bist_addr (sp_bist_addr[m]),
      .bist_din  (sp_bist_din[m]),
      .done      (engine_done[m]),
      .fail      (engine_fail[m]),
      .misr_fail (engine_misr_fail[m])
    );
  end

  // Engine for the two-port macro: writes go to port A, reads to port B
  vtl_mbist_engine u_engine_dump (
    .clk         (clk),
    .clk_enable  (clk_enable),
    .test_enable (test_enable),
    .rst_n       (rst_n),
    .start     (start),
    .dout      (dump_b_dout),
    .bist_en   (dump_bist_en),
    .bist_men  (),
    .bist_wen  (dump_wen),
    .bist_ren  (dump_ren),
    .bist_addr (dump_addr),
    .bist_din  (dump_bist_a_din),
    .done      (engine_done[7]),
    .fail      (engine_fail[7]),
    .misr_fail (engine_misr_fail[7])
  );

  // The engine never raises a write and a read together, so no gating is needed
  assign dump_bist_a_men = dump_wen;
  assign dump_bist_a_wen = dump_wen;
  assign dump_bist_a_addr = dump_addr;
  assign dump_bist_b_men = dump_ren;
  assign dump_bist_b_ren = dump_ren;
  assign dump_bist_b_addr = dump_addr;

endmodule
