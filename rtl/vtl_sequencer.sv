// Filter sequencer

module vtl_sequencer #(
  parameter int N_LANES = 10
) (
  input  logic        clk_core,
  input  logic        test_enable,
  output logic        clk_filt,
  input  logic        rst_filt_n,
  input  logic        rst_xfer_n,
  input  logic        quiesce,
  input  logic        mbist_active,
  input  logic        filt_run,
  input  logic [11:0] lane_enable,

  // Half-ready crossing
  input  logic        half_toggle,
  input  logic        half_index,
  input  logic [15:0] half_epoch,
  input  logic [11:0] half_written,

  // Dump buffer port B
  output logic        b_men,
  output logic        b_ren,
  output logic [7:0]  b_addr,
  input  logic [31:0] b_dout,

  // u_mem_chan, u_mem_filt and u_mem_meas through the host bridge
  output logic        seq_req,
  output logic [1:0]  seq_sel,
  output logic        seq_we,
  output logic [7:0]  seq_addr,
  output logic [31:0] seq_wdata,
  input  logic [31:0] seq_rdata,

  // Rate transfer
  output logic        xfer_valid,
  input  logic        xfer_ready,
  output logic [3:0]  xfer_index,
  output logic [7:0]  xfer_seq,
  output logic [31:0] xfer_word0,
  output logic [31:0] xfer_word1,
  input  logic        xfer_done,
  input  logic        xfer_dropped,

  // Status for the host bridge
  output logic        busy,
  output logic        half_dropped,
  output logic [31:0] filter_cycles,
  output logic [11:0] lane_skip,
  output logic [15:0] last_epoch,
  output logic        meas_pub_half,
  output logic        meas_pub_valid,
  output logic [15:0] meas_pub_epoch,

  // Covariance path
  output logic        cov_start,
  output logic [3:0]  cov_op,
  output logic [1:0]  cov_fn,
  output logic [4:0]  cov_index,
  output logic [31:0] cov_a,
  output logic [31:0] cov_b,
  output logic [31:0] cov_c,
  input  logic        cov_done,
  input  logic [31:0] cov_result,
  input  logic        cov_filt_req,
  input  logic        cov_filt_we,
  input  logic [7:0]  cov_filt_addr,
  input  logic [31:0] cov_filt_wdata
);

  // Opcodes
  localparam logic [5:0] OP_FMA = 6'h01;
  localparam logic [5:0] OP_FMS = 6'h02;
  localparam logic [5:0] OP_RCP = 6'h03;
  localparam logic [5:0] OP_ITOF = 6'h04;
  localparam logic [5:0] OP_FTOI = 6'h05;
  localparam logic [5:0] OP_FSGN = 6'h06;
  localparam logic [5:0] OP_FMIN = 6'h07;
  localparam logic [5:0] OP_FMAX = 6'h08;
  localparam logic [5:0] OP_IADD = 6'h10;
  localparam logic [5:0] OP_ISUB = 6'h11;
  localparam logic [5:0] OP_IAND = 6'h12;
  localparam logic [5:0] OP_IOR = 6'h13;
  localparam logic [5:0] OP_ISLL = 6'h14;
  localparam logic [5:0] OP_ISRL = 6'h15;
  localparam logic [5:0] OP_IADDI = 6'h18;
  localparam logic [5:0] OP_IANDI = 6'h19;
  localparam logic [5:0] OP_IORI = 6'h1A;
  localparam logic [5:0] OP_LIH = 6'h1B;
  localparam logic [5:0] OP_IEXT = 6'h1C;
  localparam logic [5:0] OP_LD = 6'h20;
  localparam logic [5:0] OP_ST = 6'h21;
  localparam logic [5:0] OP_BR = 6'h28;
  localparam logic [5:0] OP_BEQ = 6'h29;
  localparam logic [5:0] OP_BNE = 6'h2A;
  localparam logic [5:0] OP_BLT = 6'h2B;
  localparam logic [5:0] OP_BF = 6'h2C;
  localparam logic [5:0] OP_BNF = 6'h2D;
  localparam logic [5:0] OP_JAL = 6'h2E;
  localparam logic [5:0] OP_JR = 6'h2F;
  localparam logic [5:0] OP_WAITH = 6'h30;
  localparam logic [5:0] OP_MFS = 6'h31;
  localparam logic [5:0] OP_MTS = 6'h32;
  localparam logic [5:0] OP_XFER = 6'h33;
  localparam logic [5:0] OP_RDPHT = 6'h34;
  localparam logic [5:0] OP_WRG = 6'h35;
  localparam logic [5:0] OP_VINIT = 6'h36;
  localparam logic [5:0] OP_VPHT = 6'h37;
  localparam logic [5:0] OP_VGAIN = 6'h38;
  localparam logic [5:0] OP_VXUPD = 6'h39;
  localparam logic [5:0] OP_VPUPD = 6'h3A;
  localparam logic [5:0] OP_VCOPY = 6'h3B;
  localparam logic [5:0] OP_VPROPA = 6'h3C;
  localparam logic [5:0] OP_VPROPB = 6'h3D;
  localparam logic [5:0] OP_VQADD = 6'h3E;

  // Covariance path operations
  localparam logic [3:0] COV_FMA = 4'd0;
  localparam logic [3:0] COV_RDPHT = 4'd1;
  localparam logic [3:0] COV_WRG = 4'd2;
  localparam logic [3:0] COV_PHT = 4'd3;
  localparam logic [3:0] COV_GAIN = 4'd4;
  localparam logic [3:0] COV_XUPD = 4'd5;
  localparam logic [3:0] COV_PUPD = 4'd6;
  localparam logic [3:0] COV_COPY = 4'd7;
  localparam logic [3:0] COV_PROPA = 4'd8;
  localparam logic [3:0] COV_PROPB = 4'd9;
  localparam logic [3:0] COV_QADD = 4'd10;
  localparam logic [3:0] COV_INIT = 4'd11;

  typedef enum logic [3:0] {
    FETCH,
    READ,
    EXEC,
    WAIT_MEM,
    WAIT_COV,
    WAIT_UNIT,
    WAIT_EVENT,
    XFER_OFFER,
    XFER_WAIT
  } state_t;

  state_t      state;
  logic [9:0]  pc;
  logic [31:0] instruction;
  logic [31:0] rom_data;
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [31:0] operand_c;
  logic [31:0] operand_d;
  logic        flag;
  logic        first;
  logic        half_sel;
  logic [15:0] epoch_sel;
  logic [11:0] written_sel;

  // Instruction fields
  logic [5:0]  opcode;
  logic [4:0]  field_rd;
  logic [4:0]  field_ra;
  logic [4:0]  field_rb;
  logic [4:0]  field_rc;
  logic [5:0]  field_fn;
  logic [15:0] immediate;
  logic [1:0]  field_mem;
  logic [9:0]  target;

  assign opcode = instruction[31:26];
  assign field_rd = instruction[25:21];
  assign field_ra = instruction[20:16];
  assign field_rb = instruction[15:11];
  assign field_rc = instruction[10:6];
  assign field_fn = instruction[5:0];
  assign immediate = instruction[15:0];
  assign field_mem = instruction[15:14];
  assign target = instruction[9:0];

  // Program ROM
  vtl_seq_rom u_rom (
    .address (pc),
    .data    (rom_data)
  );

  // Register file, r0 reads as zero
  logic [31:0] registers [1:31];
  logic [4:0]  read_index_a;
  logic [4:0]  read_index_b;
  logic [31:0] read_a;
  logic [31:0] read_b;
  logic        write_enable;
  logic [31:0] write_data;

  always_comb begin
    if (state == READ) begin
      read_index_a = field_ra;
      read_index_b = opcode == OP_ST ? field_rd : field_rb;
    end else begin
      read_index_a = field_rc;
      read_index_b = field_rd;
    end
  end

  always_comb begin
    read_a = '0;
    read_b = '0;
    for (int r = 1; r < 32; r++) begin
      if (read_index_a == 5'(r)) begin
        read_a = registers[r];
      end
      if (read_index_b == 5'(r)) begin
        read_b = registers[r];
      end
    end
  end

  always_ff @(posedge clk_filt) begin
    for (int r = 1; r < 32; r++) begin
      if (write_enable && field_rd == 5'(r)) begin
        registers[r] <= write_data;
      end
    end
  end

  // Arithmetic units outside the multiply-add
  logic [31:0] seed;
  logic        seed_valid;
  logic        seed_flag;
  logic [31:0] converted;
  logic        converted_valid;
  logic        seed_start;
  logic        convert_start;

  assign seed_start = state == EXEC && opcode == OP_RCP;
  assign convert_start = state == EXEC && (opcode == OP_ITOF || opcode == OP_FTOI);

  vtl_recip_seed u_seed (
    .clk        (clk_filt),
    .rst_n      (rst_filt_n),
    .in_valid   (seed_start),
    .x          (operand_a),
    .out_valid  (seed_valid),
    .seed       (seed),
    .recip_flag (seed_flag)
  );

  vtl_fp_cvt u_cvt (
    .clk       (clk_filt),
    .rst_n     (rst_filt_n),
    .in_valid  (convert_start),
    .to_int    (opcode == OP_FTOI),
    .operand   (operand_a),
    .shift     (immediate[7:0]),
    .out_valid (converted_valid),
    .result    (converted)
  );

  // Integer and sign results
  logic [31:0] alu_result;
  logic [31:0] extract_mask;
  logic [31:0] key_a;
  logic [31:0] key_b;
  logic        a_lower;
  logic [31:0] special_value;
  logic [11:0] lane_mask;
  logic [11:0] enabled_lanes;
  logic [11:0] written_lanes;

  assign lane_mask = 12'((1 << N_LANES) - 1);
  assign enabled_lanes = lane_enable & lane_mask;
  assign written_lanes = written_sel & lane_mask;
  assign extract_mask = immediate[9:5] == 5'd0 ? 32'hFFFFFFFF : ~(32'hFFFFFFFF << immediate[9:5]);
  assign key_a = operand_a[31] ? ~operand_a : operand_a | 32'h80000000;
  assign key_b = operand_b[31] ? ~operand_b : operand_b | 32'h80000000;
  assign a_lower = key_a <= key_b;

  always_comb begin
    case (immediate[3:0])
      4'd0: special_value = {31'd0, half_sel};
      4'd1: special_value = {16'd0, epoch_sel};
      4'd2: special_value = {20'd0, enabled_lanes};
      4'd3: special_value = {31'd0, first};
      4'd4: special_value = 32'(N_LANES);
      4'd5: special_value = {20'd0, written_lanes};
      default: special_value = '0;
    endcase
  end

  always_comb begin
    case (opcode)
      OP_FSGN: begin
        case (field_fn[1:0])
          2'd0: alu_result = {operand_b[31], operand_a[30:0]};
          2'd1: alu_result = {~operand_b[31], operand_a[30:0]};
          2'd2: alu_result = {operand_a[31] ^ operand_b[31], operand_a[30:0]};
          default: alu_result = operand_a;
        endcase
      end
      OP_FMIN: alu_result = a_lower ? operand_a : operand_b;
      OP_FMAX: alu_result = (a_lower && key_a != key_b) ? operand_b : operand_a;
      OP_IADD: alu_result = operand_a + operand_b;
      OP_ISUB: alu_result = operand_a - operand_b;
      OP_IAND: alu_result = operand_a & operand_b;
      OP_IOR: alu_result = operand_a | operand_b;
      OP_ISLL: alu_result = operand_a << operand_b[4:0];
      OP_ISRL: alu_result = operand_a >> operand_b[4:0];
      OP_IADDI: alu_result = operand_a + {{16{immediate[15]}}, immediate};
      OP_IANDI: alu_result = operand_a & {16'd0, immediate};
      OP_IORI: alu_result = operand_a | {16'd0, immediate};
      OP_LIH: alu_result = {immediate, 16'd0};
      OP_IEXT: alu_result = (operand_a >> immediate[4:0]) & extract_mask;
      OP_MFS: alu_result = special_value;
      OP_JAL: alu_result = {22'd0, pc};
      default: alu_result = '0;
    endcase
  end

  // Branch decision
  logic taken;

  always_comb begin
    case (opcode)
      OP_BR: taken = 1'b1;
      OP_BEQ: taken = operand_a == operand_b;
      OP_BNE: taken = operand_a != operand_b;
      OP_BLT: taken = $signed(operand_a) < $signed(operand_b);
      OP_BF: taken = flag;
      OP_BNF: taken = ~flag;
      OP_JAL: taken = 1'b1;
      OP_JR: taken = 1'b1;
      default: taken = 1'b0;
    endcase
  end

  // Instruction classes
  logic is_alu;
  logic is_branch;
  logic is_cov;
  logic writes_cov_result;
  logic [3:0] cov_code;

  assign is_alu = opcode == OP_FSGN || opcode == OP_FMIN || opcode == OP_FMAX
                || (opcode >= OP_IADD && opcode <= OP_ISRL)
                || (opcode >= OP_IADDI && opcode <= OP_IEXT)
                || opcode == OP_MFS || opcode == OP_JAL;
  assign is_branch = opcode >= OP_BR && opcode <= OP_JR;
  assign is_cov = opcode == OP_FMA || opcode == OP_FMS || opcode >= OP_RDPHT;
  assign writes_cov_result = opcode == OP_FMA || opcode == OP_FMS || opcode == OP_RDPHT;

  always_comb begin
    case (opcode)
      OP_RDPHT: cov_code = COV_RDPHT;
      OP_WRG: cov_code = COV_WRG;
      OP_VINIT: cov_code = COV_INIT;
      OP_VPHT: cov_code = COV_PHT;
      OP_VGAIN: cov_code = COV_GAIN;
      OP_VXUPD: cov_code = COV_XUPD;
      OP_VPUPD: cov_code = COV_PUPD;
      OP_VCOPY: cov_code = COV_COPY;
      OP_VPROPA: cov_code = COV_PROPA;
      OP_VPROPB: cov_code = COV_PROPB;
      OP_VQADD: cov_code = COV_QADD;
      default: cov_code = COV_FMA;
    endcase
  end

  // Half-ready event
  logic        toggle_sync;
  logic        toggle_seen;
  logic        event_accept;
  logic        started;
  logic [31:0] cycle_count;

  vtl_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_sync_half (
    .clk   (clk_core),
    .rst_n (rst_xfer_n),
    .d     (half_toggle),
    .q     (toggle_sync)
  );

  always_ff @(posedge clk_core or negedge rst_xfer_n) begin
    if (!rst_xfer_n) begin
      toggle_seen <= 1'b0;
    end else begin
      toggle_seen <= toggle_sync;
    end
  end

  // Take an event only while idle, drop it during a cycle
  assign event_accept = (toggle_sync ^ toggle_seen) & ~busy & filt_run & ~mbist_active;

  always_ff @(posedge clk_core or negedge rst_filt_n) begin
    if (!rst_filt_n) begin
      busy <= 1'b0;
      started <= 1'b0;
      half_sel <= 1'b0;
      epoch_sel <= '0;
      written_sel <= '0;
    end else begin
      if (event_accept) begin
        busy <= 1'b1;
        started <= 1'b1;
        half_sel <= half_index;
        epoch_sel <= half_epoch;
        written_sel <= half_written;
      end
      if (state == WAIT_EVENT && started) begin
        started <= 1'b0;
      end
      if (state == EXEC && opcode == OP_MTS && immediate[3:0] == 4'd3) begin
        busy <= 1'b0;
      end
    end
  end

  // Flag a half ready that arrives during a running cycle
  always_ff @(posedge clk_core or negedge rst_filt_n) begin
    if (!rst_filt_n) begin
      half_dropped <= 1'b0;
    end else if ((toggle_sync ^ toggle_seen) & busy & filt_run & ~mbist_active) begin
      half_dropped <= 1'b1;
    end
  end

  // Datapath clock, stopped while the engine waits in WAITH with no event
  logic datapath_enable;

  assign datapath_enable = busy | event_accept | state != WAIT_EVENT;

  vtl_clkgate u_clkgate (
    .clk         (clk_core),
    .enable      (datapath_enable),
    .test_enable (test_enable),
    .gated_clk   (clk_filt)
  );

  // Count the cycles of a filter cycle from the event
  always_ff @(posedge clk_filt or negedge rst_filt_n) begin
    if (!rst_filt_n) begin
      cycle_count <= '0;
    end else if (event_accept) begin
      cycle_count <= '0;
    end else begin
      cycle_count <= cycle_count + 32'd1;
    end
  end

  // Dump read data at the pins
  logic [31:0] dump_data;

  always_ff @(posedge clk_filt) begin
    dump_data <= b_dout;
  end

  // Memory address of LD and ST, formed from the register read
  logic [7:0] memory_address;
  logic       read_access;
  logic       read_cov;

  assign memory_address = read_a[7:0] + immediate[7:0];
  assign read_access = state == READ && (opcode == OP_LD || opcode == OP_ST);
  assign read_cov = state == READ && is_cov;

  // Completion of the instruction in this cycle
  logic finish;
  logic memory_ready;

  always_comb begin
    finish = 1'b0;
    case (state)
      EXEC: finish = !(is_branch && taken) && opcode != OP_LD && opcode != OP_RCP
                     && opcode != OP_ITOF && opcode != OP_FTOI && opcode != OP_WAITH
                     && opcode != OP_XFER && !is_cov;
      WAIT_MEM: finish = memory_ready;
      WAIT_UNIT: finish = seed_valid | converted_valid;
      WAIT_COV: finish = cov_done;
      WAIT_EVENT: finish = started;
      XFER_WAIT: finish = xfer_done | xfer_dropped;
      default: finish = 1'b0;
    endcase
  end

  // Engine, with pc one ahead of the instruction so the next word is ready
  always_ff @(posedge clk_core or negedge rst_filt_n) begin
    if (!rst_filt_n) begin
      state <= FETCH;
      pc <= '0;
      instruction <= '0;
      flag <= 1'b0;
      first <= 1'b1;
      memory_ready <= 1'b0;
      cov_start <= 1'b0;
      cov_op <= '0;
      cov_fn <= '0;
      cov_index <= '0;
      xfer_valid <= 1'b0;
      filter_cycles <= '0;
      lane_skip <= '0;
      last_epoch <= '0;
      meas_pub_half <= 1'b0;
      meas_pub_valid <= 1'b0;
      meas_pub_epoch <= '0;
    end else begin
      cov_start <= read_cov;
      if (read_cov) begin
        cov_op <= cov_code;
        cov_fn <= opcode == OP_FMS ? 2'b01 : field_fn[1:0];
        cov_index <= opcode == OP_VPHT ? read_b[4:0] : read_a[4:0];
      end

      if (finish || state == FETCH) begin
        instruction <= rom_data;
        pc <= pc + 10'd1;
        state <= READ;
      end

      case (state)
        READ: begin
          state <= EXEC;
        end

        EXEC: begin
          if (is_branch && taken) begin
            pc <= opcode == OP_JR ? operand_a[9:0] : target;
            state <= FETCH;
          end
          if (opcode == OP_LD) begin
            state <= WAIT_MEM;
            memory_ready <= 1'b0;
          end
          if (opcode == OP_RCP || opcode == OP_ITOF || opcode == OP_FTOI) begin
            state <= WAIT_UNIT;
          end
          if (opcode == OP_WAITH) begin
            state <= WAIT_EVENT;
          end
          if (opcode == OP_XFER) begin
            state <= XFER_OFFER;
          end
          if (is_cov) begin
            state <= WAIT_COV;
          end
          if (opcode == OP_MTS) begin
            case (immediate[3:0])
              4'd0: lane_skip <= operand_a[11:0];
              4'd1: begin
                meas_pub_half <= operand_a[0];
                meas_pub_valid <= 1'b1;
                meas_pub_epoch <= epoch_sel;
              end
              4'd2: filter_cycles <= cycle_count;
              4'd3: last_epoch <= epoch_sel;
              4'd4: first <= 1'b0;
              default: begin
              end
            endcase
          end
        end

        WAIT_MEM: begin
          memory_ready <= 1'b1;
        end

        WAIT_UNIT: begin
          if (seed_valid) begin
            flag <= seed_flag;
          end
        end

        XFER_OFFER: begin
          xfer_valid <= ~quiesce;
          if (xfer_valid && xfer_ready) begin
            xfer_valid <= 1'b0;
            state <= XFER_WAIT;
          end
        end

        default: begin
        end
      endcase
    end
  end

  // Operand registers
  always_ff @(posedge clk_filt) begin
    if (state == READ) begin
      operand_a <= read_a;
      operand_b <= read_b;
    end
    if (state == EXEC) begin
      operand_c <= read_a;
      operand_d <= read_b;
    end
  end

  // Rate transfer words, held from the offer to the end of the transfer
  always_ff @(posedge clk_filt or negedge rst_filt_n) begin
    if (!rst_filt_n) begin
      xfer_index <= '0;
      xfer_seq <= '0;
      xfer_word0 <= '0;
      xfer_word1 <= '0;
    end else if (state == XFER_OFFER) begin
      xfer_index <= operand_a[3:0];
      xfer_seq <= operand_d[7:0];
      xfer_word0 <= operand_b;
      xfer_word1 <= operand_c;
    end
  end

  // Register write-back
  always_comb begin
    write_enable = 1'b0;
    write_data = alu_result;
    case (state)
      EXEC: write_enable = is_alu;
      WAIT_MEM: begin
        write_enable = memory_ready;
        write_data = field_mem == 2'd3 ? dump_data : seq_rdata;
      end
      WAIT_UNIT: begin
        write_enable = seed_valid | converted_valid;
        write_data = seed_valid ? seed : converted;
      end
      WAIT_COV: begin
        write_enable = cov_done & writes_cov_result;
        write_data = cov_result;
      end
      default: begin
      end
    endcase
  end

  // Memory requests, with VXUPD borrowing the u_mem_filt port
  logic memory_block;

  assign memory_block = quiesce | mbist_active;

  always_ff @(posedge clk_core or negedge rst_filt_n) begin
    if (!rst_filt_n) begin
      seq_req <= 1'b0;
      seq_sel <= '0;
      seq_we <= 1'b0;
      seq_addr <= '0;
      seq_wdata <= '0;
      b_men <= 1'b0;
      b_ren <= 1'b0;
      b_addr <= '0;
    end else begin
      seq_req <= 1'b0;
      b_men <= 1'b0;
      b_ren <= 1'b0;
      if (read_access && field_mem != 2'd3) begin
        seq_req <= ~memory_block;
        seq_sel <= field_mem;
        seq_we <= opcode == OP_ST;
        seq_addr <= memory_address;
        seq_wdata <= read_b;
      end else if (cov_filt_req) begin
        seq_req <= ~memory_block;
        seq_sel <= 2'd1;
        seq_we <= cov_filt_we;
        seq_addr <= cov_filt_addr;
        seq_wdata <= cov_filt_wdata;
      end
      if (read_access && field_mem == 2'd3 && opcode == OP_LD) begin
        b_men <= ~memory_block;
        b_ren <= ~memory_block;
        b_addr <= memory_address;
      end
    end
  end

  // Operands of the covariance path
  assign cov_a = operand_a;
  assign cov_b = operand_b;
  assign cov_c = operand_c;

endmodule
