// Host bridge

module vtl_host_bridge
  import vtl_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // SPI side, held between toggles
  input  logic              spi_req_toggle,
  input  logic              spi_req_write,
  input  logic [9:0]        spi_req_addr,
  input  logic [31:0]       spi_req_wdata,
  output logic              spi_ack_toggle,
  output logic [31:0]       spi_rdata,

  // Control register fields
  output logic              ctrl_filt_run,
  output logic              ctrl_lane_rst,
  output logic              ctrl_filt_rst,
  output logic              ctrl_pps_en,
  output logic              ctrl_irq_en,
  output logic [11:0]       lane_en,
  output logic [11:0]       lane_band,

  // Status sources
  input  logic              lane_reset_active,
  input  logic              filt_reset_active,
  input  logic              filt_busy,
  input  logic [15:0]       filt_epoch,
  input  logic              meas_pub_half,
  input  logic              meas_pub_valid,
  input  logic [15:0]       meas_pub_epoch,
  input  logic [31:0]       filt_cycles,
  input  logic [11:0]       lane_skip,
  input  logic [7:0]        mbist_fail_bits,
  input  logic              mbist_done,
  input  logic              mbist_fail,
  input  logic              mbist_misr_fail,
  input  logic              mbist_busy,

  // Resets and quiesce of the logic behind the ports
  input  logic              rst_filt_n,
  input  logic              rst_xfer_core_n,
  input  logic              quiesce_core,

  // Sequencer memory port
  input  logic              seq_req,
  input  logic [1:0]        seq_sel,
  input  logic              seq_we,
  input  logic [7:0]        seq_addr,
  input  logic [31:0]       seq_wdata,
  output logic [31:0]       seq_rdata,

  // Functional ports of u_mem_chan (0), u_mem_filt (1), u_mem_meas (2)
  output logic [2:0]        mem_men,
  output logic [2:0]        mem_wen,
  output logic [2:0]        mem_ren,
  output logic [2:0][7:0]   mem_addr,
  output logic [2:0][31:0]  mem_din,
  input  logic [2:0][31:0]  mem_dout,

  // Host port of the rate transfer
  output logic              host_valid,
  input  logic              host_ready,
  output logic [3:0]        host_index,
  output logic [7:0]        host_seq,
  output logic [31:0]       host_word0,
  output logic [31:0]       host_word1,
  input  logic              host_done,
  input  logic              host_dropped
);

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    MEM_WAIT,
    MEM_READ1,
    MEM_READ2,
    ANSWER
  } state_t;

  state_t      state;
  logic        req_sync;
  logic        serve_toggle;
  logic        access_write;
  logic [9:0]  access_addr;
  logic [31:0] access_wdata;
  logic [1:0]  access_sel;
  logic        mem_blocked;
  logic        xfer_blocked;
  logic [2:0]  seq_hit;
  logic [2:0]  host_grant;
  logic [2:0][31:0] capture;
  logic [1:0]  seq_sel_d1;
  logic [1:0]  seq_sel_d2;
  logic [31:0] reg_rdata;
  logic        write_ctrl;
  logic        write_lane_en;
  logic        write_lane_band;
  logic        write_code_rate;
  logic        write_carr_rate;
  logic        write_rate_go;
  logic        ctrl_change;
  logic [31:0] host_code_rate;
  logic [31:0] host_carr_rate;
  logic        go_pending;
  logic [3:0]  go_index;
  logic [31:0] go_code;
  logic [31:0] go_carr;
  logic        ctrl_dirty;
  logic        xfer_is_ctrl;
  logic        in_flight;
  logic        rate_waiting;
  logic        reset_active_q;
  logic        reset_ended;

  // Synchronize the SPI request toggle
  vtl_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_sync_req (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (spi_req_toggle),
    .q     (req_sync)
  );

  // Block the filter memories while the filter is reset or under BIST
  assign mem_blocked = filt_reset_active | mbist_busy | ~rst_filt_n;
  assign xfer_blocked = quiesce_core | ~rst_xfer_core_n | lane_reset_active | filt_reset_active;

  assign access_sel = access_addr[9:8] - 2'd1;

  // Decode register writes
  always_comb begin
    write_ctrl = 1'b0;
    write_lane_en = 1'b0;
    write_lane_band = 1'b0;
    write_code_rate = 1'b0;
    write_carr_rate = 1'b0;
    write_rate_go = 1'b0;
    if (state == DECODE && access_write && access_addr[9:8] == 2'd0) begin
      case (access_addr)
        REG_CTRL: write_ctrl = 1'b1;
        REG_LANE_EN: write_lane_en = 1'b1;
        REG_LANE_BAND: write_lane_band = 1'b1;
        REG_HOST_CODE_RATE: write_code_rate = 1'b1;
        REG_HOST_CARR_RATE: write_carr_rate = 1'b1;
        REG_HOST_RATE_GO: write_rate_go = 1'b1;
        default: ;
      endcase
    end
  end

  // Read the register map
  always_comb begin
    case (access_addr)
      REG_ID: reg_rdata = CHIP_ID;
      REG_CTRL: reg_rdata = {27'd0, ctrl_irq_en, ctrl_pps_en, ctrl_filt_rst, ctrl_lane_rst, ctrl_filt_run};
      REG_STATUS: reg_rdata = {filt_epoch, 10'd0, rate_waiting, mbist_fail, mbist_done, filt_busy, filt_reset_active, lane_reset_active};
      REG_LANE_EN: reg_rdata = {20'd0, lane_en};
      REG_LANE_BAND: reg_rdata = {20'd0, lane_band};
      REG_MEAS_PUB: reg_rdata = {meas_pub_epoch, 14'd0, meas_pub_valid, meas_pub_half};
      REG_FILT_CYCLES: reg_rdata = filt_cycles;
      REG_LANE_SKIP: reg_rdata = {20'd0, lane_skip};
      REG_MBIST: reg_rdata = {22'd0, mbist_misr_fail, mbist_done, mbist_fail_bits};
      REG_HOST_CODE_RATE: reg_rdata = host_code_rate;
      REG_HOST_CARR_RATE: reg_rdata = host_carr_rate;
      default: reg_rdata = '0;
    endcase
  end

  // Serve one SPI request at a time
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      serve_toggle <= 1'b0;
      spi_ack_toggle <= 1'b0;
      access_write <= 1'b0;
      access_addr <= '0;
      access_wdata <= '0;
      spi_rdata <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (req_sync != spi_ack_toggle) begin
            serve_toggle <= req_sync;
            access_write <= spi_req_write;
            access_addr <= spi_req_addr;
            access_wdata <= spi_req_wdata;
            state <= DECODE;
          end
        end

        DECODE: begin
          if (access_addr[9:8] == 2'd0) begin
            if (!access_write) begin
              spi_rdata <= reg_rdata;
            end
            state <= ANSWER;
          end else if (mem_blocked || (access_write && access_addr[9:8] == 2'd3)) begin
            if (!access_write) begin
              spi_rdata <= '0;
            end
            state <= ANSWER;
          end else begin
            state <= MEM_WAIT;
          end
        end

        MEM_WAIT: begin
          if (mem_blocked) begin
            if (!access_write) begin
              spi_rdata <= '0;
            end
            state <= ANSWER;
          end else if (host_grant[access_sel]) begin
            state <= access_write ? ANSWER : MEM_READ1;
          end
        end

        MEM_READ1: begin
          state <= MEM_READ2;
        end

        MEM_READ2: begin
          spi_rdata <= capture[access_sel];
          state <= ANSWER;
        end

        ANSWER: begin
          spi_ack_toggle <= serve_toggle;
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Sequencer first, the host takes a cycle the sequencer leaves free
  always_comb begin
    for (int m = 0; m < 3; m++) begin
      seq_hit[m] = seq_req & (seq_sel == 2'(m));
      host_grant[m] = (state == MEM_WAIT) & (access_sel == 2'(m)) & ~seq_hit[m] & ~mem_blocked;
      mem_men[m] = seq_hit[m] | host_grant[m];
      mem_wen[m] = seq_hit[m] ? seq_we : access_write;
      mem_ren[m] = seq_hit[m] ? ~seq_we : ~access_write;
      mem_addr[m] = seq_hit[m] ? seq_addr : access_addr[7:0];
      mem_din[m] = seq_hit[m] ? seq_wdata : access_wdata;
    end
  end

  // Capture read data at the macro pins
  always_ff @(posedge clk) begin
    capture <= mem_dout;
  end

  // Return sequencer read data two cycles after its request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_sel_d1 <= '0;
      seq_sel_d2 <= '0;
    end else begin
      seq_sel_d1 <= seq_sel;
      seq_sel_d2 <= seq_sel_d1;
    end
  end

  assign seq_rdata = (seq_sel_d2 == 2'd3) ? 32'd0 : capture[seq_sel_d2];

  // Host rates carry sequence number 0
  assign host_seq = 8'd0;

  // A rate start waits from its write until the rate transfer accepts it
  assign rate_waiting = go_pending | (host_valid & ~xfer_is_ctrl);

  // Note a change of anything the lane control transfer carries
  assign ctrl_change = (write_ctrl && (access_wdata[4:3] != {ctrl_irq_en, ctrl_pps_en}))
                     | (write_lane_en && (access_wdata[11:0] != lane_en))
                     | (write_lane_band && (access_wdata[11:0] != lane_band));

  // Resend the lane control once a lane or filter reset has ended
  assign reset_ended = reset_active_q & ~(lane_reset_active | filt_reset_active);

  // Registers and host transfers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_filt_run <= 1'b0;
      ctrl_lane_rst <= 1'b0;
      ctrl_filt_rst <= 1'b0;
      ctrl_pps_en <= 1'b0;
      ctrl_irq_en <= 1'b0;
      lane_en <= '0;
      lane_band <= '0;
      host_code_rate <= '0;
      host_carr_rate <= '0;
      go_pending <= 1'b0;
      go_index <= '0;
      go_code <= '0;
      go_carr <= '0;
      ctrl_dirty <= 1'b0;
      reset_active_q <= 1'b0;
      host_valid <= 1'b0;
      in_flight <= 1'b0;
      xfer_is_ctrl <= 1'b0;
      host_index <= '0;
      host_word0 <= '0;
      host_word1 <= '0;
    end else begin
      reset_active_q <= lane_reset_active | filt_reset_active;

      if (write_ctrl) begin
        ctrl_filt_run <= access_wdata[0];
        ctrl_lane_rst <= access_wdata[1];
        ctrl_filt_rst <= access_wdata[2];
        ctrl_pps_en <= access_wdata[3];
        ctrl_irq_en <= access_wdata[4];
      end
      if (write_lane_en) begin
        lane_en <= access_wdata[11:0];
      end
      if (write_lane_band) begin
        lane_band <= access_wdata[11:0];
      end
      if (write_code_rate) begin
        host_code_rate <= access_wdata;
      end
      if (write_carr_rate) begin
        host_carr_rate <= access_wdata;
      end

      // Offer one transfer at a time, a rate before a lane control
      if (in_flight) begin
        if (host_done) begin
          in_flight <= 1'b0;
        end else if (host_dropped || !rst_xfer_core_n) begin
          in_flight <= 1'b0;
          if (xfer_is_ctrl) begin
            ctrl_dirty <= 1'b1;
          end
        end
      end else if (host_valid) begin
        if (host_ready) begin
          host_valid <= 1'b0;
          in_flight <= 1'b1;
        end else if (xfer_blocked) begin
          host_valid <= 1'b0;
          if (xfer_is_ctrl) begin
            ctrl_dirty <= 1'b1;
          end
        end
      end else if (go_pending && !xfer_blocked) begin
        host_valid <= 1'b1;
        xfer_is_ctrl <= 1'b0;
        host_index <= go_index;
        host_word0 <= go_code;
        host_word1 <= go_carr;
        go_pending <= 1'b0;
      end else if (ctrl_dirty && !xfer_blocked) begin
        host_valid <= 1'b1;
        xfer_is_ctrl <= 1'b1;
        host_index <= XFER_LANE_CTRL;
        host_word0 <= {20'd0, lane_en};
        host_word1 <= {ctrl_irq_en, ctrl_pps_en, 18'd0, lane_band};
        ctrl_dirty <= 1'b0;
      end

      // Drop a rate start that a host reset overtakes
      if (xfer_blocked) begin
        go_pending <= 1'b0;
      end

      // Accept a rate start only for a lane, with no start waiting and no reset under way
      if (write_rate_go && !xfer_blocked && !rate_waiting && access_wdata[31:4] == 28'd0
          && access_wdata[3:0] < 4'(MAX_LANES)) begin
        go_pending <= 1'b1;
        go_index <= access_wdata[3:0];
        go_code <= host_code_rate;
        go_carr <= host_carr_rate;
      end

      if (ctrl_change || reset_ended) begin
        ctrl_dirty <= 1'b1;
      end
    end
  end

endmodule
