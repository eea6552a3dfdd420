// Covariance path

module vtl_cov_path (
  input  logic        clk_filt,
  input  logic        rst_filt_n,
  input  logic        quiesce,
  input  logic        mbist_active,

  // Operation from the sequencer
  input  logic        cov_start,
  input  logic [3:0]  cov_op,
  input  logic [1:0]  cov_fn,
  input  logic [4:0]  cov_index,
  input  logic [31:0] cov_a,
  input  logic [31:0] cov_b,
  input  logic [31:0] cov_c,
  output logic        cov_done,
  output logic [31:0] cov_result,

  // u_mem_filt requests through the sequencer
  output logic        cov_filt_req,
  output logic        cov_filt_we,
  output logic [7:0]  cov_filt_addr,
  output logic [31:0] cov_filt_wdata,
  input  logic [31:0] seq_rdata,

  // Strip macros
  output logic        cov0_men,
  output logic        cov0_wen,
  output logic        cov0_ren,
  output logic [7:0]  cov0_addr,
  output logic [31:0] cov0_din,
  input  logic [31:0] cov0_dout,
  output logic        cov1_men,
  output logic        cov1_wen,
  output logic        cov1_ren,
  output logic [7:0]  cov1_addr,
  output logic [31:0] cov1_din,
  input  logic [31:0] cov1_dout,
  output logic        fp0_men,
  output logic        fp0_wen,
  output logic        fp0_ren,
  output logic [7:0]  fp0_addr,
  output logic [31:0] fp0_din,
  input  logic [31:0] fp0_dout,
  output logic        fp1_men,
  output logic        fp1_wen,
  output logic        fp1_ren,
  output logic [7:0]  fp1_addr,
  output logic [31:0] fp1_din,
  input  logic [31:0] fp1_dout
);

  // Operation codes
  localparam logic [3:0] OP_FMA = 4'd0;
  localparam logic [3:0] OP_RDPHT = 4'd1;
  localparam logic [3:0] OP_WRG = 4'd2;
  localparam logic [3:0] OP_PHT = 4'd3;
  localparam logic [3:0] OP_GAIN = 4'd4;
  localparam logic [3:0] OP_XUPD = 4'd5;
  localparam logic [3:0] OP_PUPD = 4'd6;
  localparam logic [3:0] OP_COPY = 4'd7;
  localparam logic [3:0] OP_PROPA = 4'd8;
  localparam logic [3:0] OP_PROPB = 4'd9;
  localparam logic [3:0] OP_QADD = 4'd10;
  localparam logic [3:0] OP_INIT = 4'd11;

  // Macro order in the one-hot selects
  localparam int COV0 = 0;
  localparam int COV1 = 1;
  localparam int FP0 = 2;
  localparam int FP1 = 3;

  // Operand sources
  localparam logic [1:0] A_ZERO = 2'd0;
  localparam logic [1:0] A_SCALAR = 2'd1;
  localparam logic [1:0] A_ONE = 2'd2;
  localparam logic [1:0] A_FP0 = 2'd3;
  localparam logic [1:0] B_ZERO = 2'd0;
  localparam logic [1:0] B_SCALAR = 2'd1;
  localparam logic [1:0] B_EARLY = 2'd2;
  localparam logic [1:0] B_PHT = 2'd3;
  localparam logic [1:0] CQ_ZERO = 2'd0;
  localparam logic [1:0] CQ_PHT = 2'd1;
  localparam logic [1:0] CQ_FILT = 2'd2;
  localparam logic [1:0] CQ_DELAYED = 2'd3;

  localparam logic [31:0] FP_ONE = 32'h3F800000;

  // Upper-triangle row bases
  function automatic logic [7:0] row_base(input logic [4:0] row);
    case (row)
      5'd0: row_base = 8'd0;
      5'd1: row_base = 8'd22;
      5'd2: row_base = 8'd43;
      5'd3: row_base = 8'd63;
      5'd4: row_base = 8'd82;
      5'd5: row_base = 8'd100;
      5'd6: row_base = 8'd117;
      5'd7: row_base = 8'd133;
      5'd8: row_base = 8'd148;
      5'd9: row_base = 8'd162;
      5'd10: row_base = 8'd175;
      5'd11: row_base = 8'd187;
      5'd12: row_base = 8'd198;
      5'd13: row_base = 8'd208;
      5'd14: row_base = 8'd217;
      5'd15: row_base = 8'd225;
      5'd16: row_base = 8'd232;
      5'd17: row_base = 8'd238;
      5'd18: row_base = 8'd243;
      5'd19: row_base = 8'd247;
      5'd20: row_base = 8'd250;
      5'd21: row_base = 8'd252;
      default: row_base = 8'd0;
    endcase
  endfunction

  function automatic logic [7:0] tri_addr(input logic [4:0] row, input logic [4:0] column);
    if (row <= column) begin
      tri_addr = row_base(row) + 8'(column - row);
    end else begin
      tri_addr = row_base(column) + 8'(row - column);
    end
  endfunction

  function automatic logic [7:0] fp_addr(input logic [4:0] row, input logic [4:0] column);
    fp_addr = 8'(row[4:1]) * 8'd22 + 8'(column);
  endfunction

  function automatic logic modified(input logic [4:0] state);
    modified = state == 5'd0 || state == 5'd1 || state == 5'd2 || state == 5'd6;
  endfunction

  function automatic logic [4:0] partner(input logic [4:0] state);
    partner = state == 5'd6 ? 5'd7 : state + 5'd3;
  endfunction

  // Operation registers
  logic [3:0]  op;
  logic [1:0]  fn;
  logic [4:0]  column;
  logic        cur;
  logic        misc_done;
  logic        wrg_active;
  logic [31:0] wrg_data;
  logic [31:0] pht_read;
  logic        rdpht_active;

  // Element generator, the element is at cycle -4 here
  logic        gen_valid;
  logic        gen_gap;
  logic [4:0]  gen_i;
  logic [4:0]  gen_j;
  logic [7:0]  gen_t;
  logic        gen_last;
  logic        gen_issue;
  logic        list_op;
  logic        triangle_op;

  assign list_op = op == OP_PHT || op == OP_GAIN || op == OP_XUPD || op == OP_QADD;
  assign triangle_op = op == OP_PUPD || op == OP_COPY || op == OP_PROPB || op == OP_INIT;
  assign gen_issue = gen_valid & ~gen_gap;

  always_comb begin
    if (list_op) begin
      gen_last = gen_i == 5'd21;
    end else if (triangle_op) begin
      gen_last = gen_t == 8'd252;
    end else begin
      gen_last = gen_i == 5'd21 && gen_j == 5'd21;
    end
  end

  always_ff @(posedge clk_filt or negedge rst_filt_n) begin
    if (!rst_filt_n) begin
      gen_valid <= 1'b0;
      gen_gap <= 1'b0;
      gen_i <= '0;
      gen_j <= '0;
      gen_t <= '0;
    end else if (cov_start) begin
      gen_valid <= cov_op >= OP_PHT;
      gen_gap <= 1'b0;
      gen_i <= '0;
      gen_j <= '0;
      gen_t <= '0;
    end else if (gen_issue) begin
      gen_gap <= op == OP_XUPD;
      gen_t <= gen_t + 8'd1;
      if (gen_last) begin
        gen_valid <= 1'b0;
      end
      if (list_op) begin
        gen_i <= gen_i + 5'd1;
        gen_j <= gen_i + 5'd1;
      end else if (triangle_op) begin
        if (gen_j == 5'd21) begin
          gen_i <= gen_i + 5'd1;
          gen_j <= gen_i + 5'd1;
        end else begin
          gen_j <= gen_j + 5'd1;
        end
      end else begin
        if (gen_j == 5'd21) begin
          gen_i <= gen_i + 5'd1;
          gen_j <= 5'd0;
        end else begin
          gen_j <= gen_j + 5'd1;
        end
      end
    end else begin
      gen_gap <= 1'b0;
    end
  end

  // Decode the element
  logic [3:0]      early_req;
  logic [3:0][7:0] early_addr;
  logic [3:0]      early_b_sel;
  logic [3:0]      early_c_sel;
  logic [3:0]      main_req;
  logic [7:0]      main_addr;
  logic [1:0]      a_src;
  logic [1:0]      b_src;
  logic [1:0]      cq_src;
  logic            c_main;
  logic            element_sub;
  logic [3:0]      write_req;
  logic            write_pht;
  logic            write_filt;
  logic [7:0]      write_addr;
  logic            read_filt;
  logic [3:0]      bank_cur;
  logic [3:0]      bank_other;
  logic [4:0]      partner_i;
  logic [4:0]      partner_j;

  assign bank_cur = cur ? 4'b0010 : 4'b0001;
  assign bank_other = cur ? 4'b0001 : 4'b0010;
  assign partner_i = partner(gen_i);
  assign partner_j = partner(gen_j);

  always_comb begin
    early_req = '0;
    early_addr = '0;
    early_b_sel = '0;
    early_c_sel = '0;
    main_req = '0;
    main_addr = '0;
    a_src = A_ZERO;
    b_src = B_ZERO;
    cq_src = CQ_ZERO;
    c_main = 1'b0;
    element_sub = 1'b0;
    write_req = '0;
    write_pht = 1'b0;
    write_filt = 1'b0;
    write_addr = '0;
    read_filt = 1'b0;
    case (op)
      OP_PHT: begin
        early_req = bank_cur;
        early_addr[COV0] = tri_addr(gen_i, column);
        early_addr[COV1] = tri_addr(gen_i, column);
        early_b_sel = bank_cur;
        a_src = A_SCALAR;
        b_src = B_EARLY;
        cq_src = fn[0] ? CQ_ZERO : CQ_PHT;
        element_sub = fn[1];
        write_pht = 1'b1;
      end
      OP_GAIN: begin
        a_src = A_SCALAR;
        b_src = B_PHT;
        write_req[FP0] = 1'b1;
        write_addr = 8'(gen_i);
      end
      OP_XUPD: begin
        early_req[FP0] = 1'b1;
        early_addr[FP0] = 8'(gen_i);
        a_src = A_FP0;
        b_src = B_SCALAR;
        cq_src = CQ_FILT;
        read_filt = 1'b1;
        write_filt = 1'b1;
        write_addr = 8'(gen_i);
      end
      OP_PUPD: begin
        early_req[FP0] = 1'b1;
        early_addr[FP0] = 8'(gen_i);
        a_src = A_FP0;
        b_src = B_PHT;
        main_req = bank_cur;
        main_addr = gen_t;
        c_main = 1'b1;
        element_sub = 1'b1;
        write_req = bank_other;
        write_addr = gen_t;
      end
      OP_COPY: begin
        main_req = bank_cur;
        main_addr = gen_t;
        c_main = 1'b1;
        write_req = bank_other;
        write_addr = gen_t;
      end
      OP_PROPA: begin
        if (modified(gen_j)) begin
          early_req[COV1] = 1'b1;
          early_addr[COV1] = tri_addr(gen_i, partner_j);
          early_b_sel[COV1] = 1'b1;
          a_src = A_SCALAR;
          b_src = B_EARLY;
        end
        main_req[COV0] = 1'b1;
        main_addr = tri_addr(gen_i, gen_j);
        c_main = 1'b1;
        write_req[FP0] = ~gen_i[0];
        write_req[FP1] = gen_i[0];
        write_addr = fp_addr(gen_i, gen_j);
      end
      OP_PROPB: begin
        // Read both rows in one cycle and delay the addend, because the
        // partner row of a later element can sit in the macro of this row
        if (modified(gen_i)) begin
          early_req[FP0] = ~partner_i[0];
          early_req[FP1] = partner_i[0];
          early_b_sel[FP0] = ~partner_i[0];
          early_b_sel[FP1] = partner_i[0];
          a_src = A_SCALAR;
          b_src = B_EARLY;
        end
        early_req[FP0] = early_req[FP0] | ~gen_i[0];
        early_req[FP1] = early_req[FP1] | gen_i[0];
        early_addr[FP0] = gen_i[0] ? fp_addr(partner_i, gen_j) : fp_addr(gen_i, gen_j);
        early_addr[FP1] = gen_i[0] ? fp_addr(gen_i, gen_j) : fp_addr(partner_i, gen_j);
        early_c_sel[FP0] = ~gen_i[0];
        early_c_sel[FP1] = gen_i[0];
        cq_src = CQ_DELAYED;
        write_req = 4'b0011;
        write_addr = gen_t;
      end
      OP_QADD: begin
        early_req[FP0] = 1'b1;
        early_addr[FP0] = 8'(gen_i);
        early_b_sel[FP0] = 1'b1;
        a_src = A_ONE;
        b_src = B_EARLY;
        main_req[COV0] = 1'b1;
        main_addr = row_base(gen_i);
        c_main = 1'b1;
        write_req[COV1] = 1'b1;
        write_addr = row_base(gen_i);
      end
      OP_INIT: begin
        if (gen_i == gen_j) begin
          early_req[FP0] = 1'b1;
          early_addr[FP0] = 8'(gen_i);
          early_c_sel[FP0] = 1'b1;
          cq_src = CQ_DELAYED;
        end
        write_req = 4'b0011;
        write_addr = gen_t;
      end
      default: begin
      end
    endcase
  end

  // Element pipeline, index 0 is cycle -3 and index 8 is cycle 5
  localparam int STAGES = 9;

  logic [STAGES-1:0]      stage_valid;
  logic [STAGES-1:0]      stage_last;
  logic [STAGES-1:0][3:0] stage_main_req;
  logic [STAGES-1:0][7:0] stage_main_addr;
  logic [STAGES-1:0][3:0] stage_b_sel;
  logic [STAGES-1:0][3:0] stage_c_sel;
  logic [STAGES-1:0][1:0] stage_a_src;
  logic [STAGES-1:0][1:0] stage_b_src;
  logic [STAGES-1:0][1:0] stage_cq_src;
  logic [STAGES-1:0]      stage_c_main;
  logic [STAGES-1:0]      stage_sub;
  logic [STAGES-1:0][4:0] stage_i;
  logic [STAGES-1:0][4:0] stage_j;
  logic [STAGES-1:0][3:0] stage_write_req;
  logic [STAGES-1:0]      stage_write_pht;
  logic [STAGES-1:0]      stage_write_filt;
  logic [STAGES-1:0]      stage_read_filt;
  logic [STAGES-1:0][7:0] stage_write_addr;
  logic [STAGES-1:0]      stage_scalar_c;

  localparam int AT_M2 = 1;
  localparam int AT_M1 = 2;
  localparam int AT_0 = 3;
  localparam int AT_1 = 4;
  localparam int AT_2 = 5;
  localparam int AT_4 = 7;
  localparam int AT_5 = 8;

  logic scalar_start;

  assign scalar_start = cov_start && cov_op == OP_FMA;

  always_ff @(posedge clk_filt or negedge rst_filt_n) begin
    if (!rst_filt_n) begin
      stage_valid <= '0;
      stage_last <= '0;
    end else begin
      stage_valid[0] <= gen_issue;
      stage_last[0] <= gen_last;
      for (int s = 1; s < STAGES; s++) begin
        stage_valid[s] <= stage_valid[s-1];
        stage_last[s] <= stage_last[s-1];
      end

      // Enter a scalar multiply-add at cycle 0 with its operands loaded
      if (scalar_start) begin
        stage_valid[AT_0] <= 1'b1;
        stage_last[AT_0] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_filt) begin
    stage_main_req[0] <= main_req;
    stage_main_addr[0] <= main_addr;
    stage_b_sel[0] <= early_b_sel;
    stage_c_sel[0] <= early_c_sel;
    stage_a_src[0] <= a_src;
    stage_b_src[0] <= b_src;
    stage_cq_src[0] <= cq_src;
    stage_c_main[0] <= c_main;
    stage_sub[0] <= element_sub;
    stage_i[0] <= gen_i;
    stage_j[0] <= gen_j;
    stage_write_req[0] <= write_req;
    stage_write_pht[0] <= write_pht;
    stage_write_filt[0] <= write_filt;
    stage_read_filt[0] <= read_filt;
    stage_write_addr[0] <= write_addr;
    stage_scalar_c[0] <= 1'b0;
    for (int s = 1; s < STAGES; s++) begin
      stage_main_req[s] <= stage_main_req[s-1];
      stage_main_addr[s] <= stage_main_addr[s-1];
      stage_b_sel[s] <= stage_b_sel[s-1];
      stage_c_sel[s] <= stage_c_sel[s-1];
      stage_a_src[s] <= stage_a_src[s-1];
      stage_b_src[s] <= stage_b_src[s-1];
      stage_cq_src[s] <= stage_cq_src[s-1];
      stage_c_main[s] <= stage_c_main[s-1];
      stage_sub[s] <= stage_sub[s-1];
      stage_i[s] <= stage_i[s-1];
      stage_j[s] <= stage_j[s-1];
      stage_write_req[s] <= stage_write_req[s-1];
      stage_write_pht[s] <= stage_write_pht[s-1];
      stage_write_filt[s] <= stage_write_filt[s-1];
      stage_read_filt[s] <= stage_read_filt[s-1];
      stage_write_addr[s] <= stage_write_addr[s-1];
      stage_scalar_c[s] <= stage_scalar_c[s-1];
    end

    // A scalar multiply-add writes nothing and takes its addend from cov_c
    if (scalar_start) begin
      stage_main_req[AT_0] <= '0;
      stage_c_main[AT_0] <= 1'b0;
      stage_sub[AT_0] <= cov_fn[0];
      stage_write_req[AT_0] <= '0;
      stage_write_pht[AT_0] <= 1'b0;
      stage_write_filt[AT_0] <= 1'b0;
      stage_scalar_c[AT_0] <= 1'b1;
    end
  end

  // Operation state
  logic last_done;

  assign last_done = stage_valid[AT_5] & stage_last[AT_5];

  always_ff @(posedge clk_filt or negedge rst_filt_n) begin
    if (!rst_filt_n) begin
      op <= OP_FMA;
      fn <= '0;
      column <= '0;
      cur <= 1'b0;
      misc_done <= 1'b0;
      wrg_active <= 1'b0;
      rdpht_active <= 1'b0;
    end else begin
      misc_done <= cov_start && (cov_op == OP_RDPHT || cov_op == OP_WRG);
      wrg_active <= cov_start && cov_op == OP_WRG;
      if (cov_start) begin
        op <= cov_op;
        fn <= cov_fn;
        column <= cov_index;
        rdpht_active <= cov_op == OP_RDPHT;
      end
      if (last_done) begin
        case (op)
          OP_PUPD: cur <= ~cur;
          OP_QADD: cur <= 1'b1;
          OP_INIT: cur <= 1'b0;
          default: begin
          end
        endcase
      end
    end
  end

  assign cov_done = last_done | misc_done;

  // Capture read data at the pins
  logic [31:0] capture [4];

  always_ff @(posedge clk_filt) begin
    capture[COV0] <= cov0_dout;
    capture[COV1] <= cov1_dout;
    capture[FP0] <= fp0_dout;
    capture[FP1] <= fp1_dout;
  end

  // Drive the macro pins
  logic [3:0]      pin_men;
  logic [3:0]      pin_wen;
  logic [3:0]      pin_ren;
  logic [3:0][7:0] pin_addr;
  logic            block;
  logic            wrg_start;

  assign block = quiesce | mbist_active;
  assign wrg_start = cov_start && cov_op == OP_WRG;

  always_ff @(posedge clk_filt or negedge rst_filt_n) begin
    if (!rst_filt_n) begin
      pin_men <= '0;
      pin_wen <= '0;
      pin_ren <= '0;
    end else begin
      for (int m = 0; m < 4; m++) begin
        pin_men[m] <= ~block & (early_req[m] & gen_issue
                              | stage_main_req[AT_M1][m] & stage_valid[AT_M1]
                              | stage_write_req[AT_4][m] & stage_valid[AT_4]
                              | (m == FP0) & wrg_start);
        pin_wen[m] <= stage_write_req[AT_4][m] & stage_valid[AT_4] | (m == FP0) & wrg_start;
        pin_ren[m] <= early_req[m] & gen_issue | stage_main_req[AT_M1][m] & stage_valid[AT_M1];
      end
    end
  end

  always_ff @(posedge clk_filt) begin
    for (int m = 0; m < 4; m++) begin
      if (stage_write_req[AT_4][m] & stage_valid[AT_4]) begin
        pin_addr[m] <= stage_write_addr[AT_4];
      end else if (stage_main_req[AT_M1][m] & stage_valid[AT_M1]) begin
        pin_addr[m] <= stage_main_addr[AT_M1];
      end else if (m == FP0 && wrg_start) begin
        pin_addr[m] <= 8'(cov_index);
      end else begin
        pin_addr[m] <= early_addr[m];
      end
    end
  end

  // Hold the WRG word and the RDPHT result
  logic [31:0] pht_b;
  logic [31:0] pht_c;
  logic [4:0]  pht_b_index;

  assign pht_b_index = cov_start ? cov_index : stage_j[AT_M1];

  always_ff @(posedge clk_filt) begin
    if (wrg_start) begin
      wrg_data <= cov_b;
    end
    if (cov_start) begin
      pht_read <= pht_b;
    end
  end

  // Multiply-add operands
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [31:0] operand_c;
  logic [31:0] addend;
  logic [31:0] early_b;
  logic [31:0] early_c;
  logic [31:0] delayed_1;
  logic [31:0] delayed_2;

  always_comb begin
    early_b = '0;
    early_c = '0;
    for (int m = 0; m < 4; m++) begin
      early_b = early_b | (stage_b_sel[AT_M1][m] ? capture[m] : 32'd0);
      early_c = early_c | (stage_c_sel[AT_M1][m] ? capture[m] : 32'd0);
    end
  end

  always_ff @(posedge clk_filt) begin
    if (scalar_start) begin
      operand_a <= cov_a;
      operand_b <= cov_b;
    end else begin
      case (stage_a_src[AT_M1])
        A_SCALAR: operand_a <= cov_a;
        A_ONE: operand_a <= FP_ONE;
        A_FP0: operand_a <= capture[FP0];
        default: operand_a <= '0;
      endcase
      case (stage_b_src[AT_M1])
        B_SCALAR: operand_b <= cov_a;
        B_EARLY: operand_b <= early_b;
        B_PHT: operand_b <= pht_b;
        default: operand_b <= '0;
      endcase
    end

    delayed_1 <= early_c;
    delayed_2 <= delayed_1;

    if (stage_scalar_c[AT_1]) begin
      operand_c <= cov_c;
    end else if (stage_c_main[AT_1]) begin
      operand_c <= '0;
    end else begin
      case (stage_cq_src[AT_1])
        CQ_PHT: operand_c <= pht_c;
        CQ_FILT: operand_c <= seq_rdata;
        CQ_DELAYED: operand_c <= delayed_2;
        default: operand_c <= '0;
      endcase
    end
  end

  // Select the addend with an AND-OR from one select flop per byte, because stage 3
  // of the multiply-add is the longest path of the covariance loop. Main reads come
  // only from the two banks, and operand_c is zero whenever a bank supplies it.
  logic [3:0] addend_cov0;
  logic [3:0] addend_cov1;

  always_ff @(posedge clk_filt) begin
    for (int byte_index = 0; byte_index < 4; byte_index++) begin
      addend_cov0[byte_index] <= stage_c_main[AT_1] & stage_main_req[AT_1][COV0];
      addend_cov1[byte_index] <= stage_c_main[AT_1] & stage_main_req[AT_1][COV1];
    end
  end

  always_comb begin
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      addend[bit_index] = operand_c[bit_index]
                        | addend_cov0[bit_index / 8] & capture[COV0][bit_index]
                        | addend_cov1[bit_index / 8] & capture[COV1][bit_index];
    end
  end

  // Multiply-add
  logic        fma_valid;
  logic [31:0] fma_result;
  logic        fma_invalid;
  logic        fma_overflow;

  vtl_fma u_fma (
    .clk          (clk_filt),
    .rst_n        (rst_filt_n),
    .in_valid     (stage_valid[AT_0]),
    .a            (operand_a),
    .b            (operand_b),
    .sub          (stage_sub[AT_0]),
    .c            (addend),
    .out_valid    (fma_valid),
    .result       (fma_result),
    .out_invalid  (fma_invalid),
    .out_overflow (fma_overflow)
  );

  // PHt register file
  vtl_cov_pht u_pht (
    .clk          (clk_filt),
    .write_enable (stage_valid[AT_5] & stage_write_pht[AT_5]),
    .write_index  (stage_i[AT_5]),
    .write_data   (fma_result),
    .index_b      (pht_b_index),
    .data_b       (pht_b),
    .index_c      (stage_i[AT_1]),
    .data_c       (pht_c)
  );

  // Write data
  assign cov0_din = fma_result;
  assign cov1_din = fma_result;
  assign fp0_din = wrg_active ? wrg_data : fma_result;
  assign fp1_din = fma_result;

  assign cov0_men = pin_men[COV0];
  assign cov0_wen = pin_wen[COV0];
  assign cov0_ren = pin_ren[COV0];
  assign cov0_addr = pin_addr[COV0];
  assign cov1_men = pin_men[COV1];
  assign cov1_wen = pin_wen[COV1];
  assign cov1_ren = pin_ren[COV1];
  assign cov1_addr = pin_addr[COV1];
  assign fp0_men = pin_men[FP0];
  assign fp0_wen = pin_wen[FP0];
  assign fp0_ren = pin_ren[FP0];
  assign fp0_addr = pin_addr[FP0];
  assign fp1_men = pin_men[FP1];
  assign fp1_wen = pin_wen[FP1];
  assign fp1_ren = pin_ren[FP1];
  assign fp1_addr = pin_addr[FP1];

  // u_mem_filt requests, reads at cycle -2 and writes at cycle 5
  assign cov_filt_req = stage_valid[AT_M2] & stage_read_filt[AT_M2]
                      | stage_valid[AT_5] & stage_write_filt[AT_5];
  assign cov_filt_we = stage_valid[AT_5] & stage_write_filt[AT_5];
  assign cov_filt_addr = cov_filt_we ? stage_write_addr[AT_5] : 8'(stage_i[AT_M2]);
  assign cov_filt_wdata = fma_result;

  assign cov_result = rdpht_active ? pht_read : fma_result;

endmodule
