// Host bridge

module vtl_host_bridge
  import vtl_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              chip_core_n,
  input  logic              test_enable,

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
  input  logic              filt_half_dropped,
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
  logic [2:0]  access_macro;
  logic [31:0] access_capture;
  logic        mem_blocked;
  logic        xfer_blocked;
  logic        host_reset_active;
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
  logic        access_load;
  logic        rdata_load;
  logic [31:0] rdata_next;
  logic [2:0]  capture_load;
  logic        go_accept;
  logic        offer_go;
  logic        offer_ctrl;
  logic        clk_access;
  logic        clk_rdata;
  logic [2:0]  clk_capture;
  logic        clk_lane_en;
  logic        clk_lane_band;
  logic        clk_code_rate;
  logic        clk_carr_rate;
  logic        clk_go;
  logic        clk_offer;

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
  assign host_reset_active = lane_reset_active | filt_reset_active;
  assign xfer_blocked = quiesce_core | ~rst_xfer_core_n | host_reset_active;

  // One-hot macro of the access (chan, filt, meas)
  assign access_macro = {access_addr[9:8] == 2'd3, access_addr[9:8] == 2'd2, access_addr[9:8] == 2'd1};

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
      REG_STATUS: reg_rdata = {filt_epoch, 9'd0, filt_half_dropped, rate_waiting, mbist_fail, mbist_done, filt_busy, filt_reset_active, lane_reset_active};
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
  assign access_load = (state == IDLE) && (req_sync != spi_ack_toggle);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      serve_toggle <= 1'b0;
      spi_ack_toggle <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (access_load) begin
            serve_toggle <= req_sync;
            state <= DECODE;
          end
        end

        DECODE: begin
          if (access_addr[9:8] == 2'd0) begin
            state <= ANSWER;
          end else if (mem_blocked || (access_write && access_addr[9:8] == 2'd3)) begin
            state <= ANSWER;
          end else begin
            state <= MEM_WAIT;
          end
        end

        MEM_WAIT: begin
          if (mem_blocked) begin
            state <= ANSWER;
          end else if (|host_grant) begin
            state <= access_write ? ANSWER : MEM_READ1;
          end
        end

        MEM_READ1: begin
          state <= MEM_READ2;
        end

        MEM_READ2: begin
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

  // Capture the SPI access, clocked only when one is taken
  vtl_clkgate u_clkgate_access (
    .clk         (clk),
    .enable      (access_load),
    .test_enable (test_enable),
    .gated_clk   (clk_access)
  );

  always_ff @(posedge clk_access or negedge rst_n) begin
    if (!rst_n) begin
      access_write <= 1'b0;
      access_addr <= '0;
      access_wdata <= '0;
    end else begin
      access_write <= spi_req_write;
      access_addr <= spi_req_addr;
      access_wdata <= spi_req_wdata;
    end
  end

  // Read data: a register, zero for a blocked or refused window read, or the captured macro word
  always_comb begin
    rdata_load = 1'b0;
    rdata_next = '0;
    case (state)
      DECODE: begin
        if (access_addr[9:8] == 2'd0) begin
          rdata_load = !access_write;
          rdata_next = reg_rdata;
        end else if (mem_blocked || (access_write && access_addr[9:8] == 2'd3)) begin
          rdata_load = !access_write;
        end
      end
      MEM_WAIT: begin
        rdata_load = mem_blocked && !access_write;
      end
      MEM_READ2: begin
        rdata_load = 1'b1;
        rdata_next = access_capture;
      end
      default: ;
    endcase
  end

  vtl_clkgate u_clkgate_rdata (
    .clk         (clk),
    .enable      (rdata_load),
    .test_enable (test_enable),
    .gated_clk   (clk_rdata)
  );

  always_ff @(posedge clk_rdata or negedge rst_n) begin
    if (!rst_n) begin
      spi_rdata <= '0;
    end else begin
      spi_rdata <= rdata_next;
    end
  end

  // Sequencer first, the host takes a cycle the sequencer leaves free
  // Every access stops on the core clock edge that asserts the chip reset in the core domain. The
  // clears then reach the request registers through the reset tree, late in that cycle or in the
  // next, while the enables are already low.
  always_comb begin
    for (int m = 0; m < 3; m++) begin
      seq_hit[m] = seq_req & (seq_sel == 2'(m));
      host_grant[m] = (state == MEM_WAIT) & access_macro[m] & ~seq_hit[m] & ~mem_blocked;
      mem_men[m] = (seq_hit[m] | host_grant[m]) & chip_core_n;
      mem_wen[m] = seq_hit[m] ? seq_we : access_write;
      mem_ren[m] = seq_hit[m] ? ~seq_we : ~access_write;
      mem_addr[m] = seq_hit[m] ? seq_addr : access_addr[7:0];
      mem_din[m] = seq_hit[m] ? seq_wdata : access_wdata;
    end
  end

  // Capture read data at the macro pins, clocked only in the cycle after a read of that macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_load <= '0;
    end else begin
      capture_load <= mem_men & mem_ren;
    end
  end

  for (genvar m = 0; m < 3; m++) begin : g_capture
    vtl_clkgate u_clkgate_capture (
      .clk         (clk),
      .enable      (capture_load[m]),
      .test_enable (test_enable),
      .gated_clk   (clk_capture[m])
    );

    always_ff @(posedge clk_capture[m]) begin
      capture[m] <= mem_dout[m];
    end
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

  always_comb begin
    case (seq_sel_d2)
      2'd0: seq_rdata = capture[0];
      2'd1: seq_rdata = capture[1];
      2'd2: seq_rdata = capture[2];
      default: seq_rdata = '0;
    endcase
  end

  assign access_capture = access_macro[0] ? capture[0] : (access_macro[1] ? capture[1] : capture[2]);

  // Host rates carry sequence number 0
  assign host_seq = 8'd0;

  // A rate start waits from its write until the rate transfer accepts it
  assign rate_waiting = go_pending | (host_valid & ~xfer_is_ctrl);

  // Note a change of anything the lane control transfer carries
  assign ctrl_change = (write_ctrl && (access_wdata[4:3] != {ctrl_irq_en, ctrl_pps_en}))
                     | (write_lane_en && (access_wdata[11:0] != lane_en))
                     | (write_lane_band && (access_wdata[11:0] != lane_band));

  // Resend the lane control once a lane or filter reset has ended
  assign reset_ended = reset_active_q & ~host_reset_active;

  // Accept a rate start only for a lane, with no start waiting and no host reset under way
  // A start accepted while the crossings still come out of a reset waits until they are free.
  assign go_accept = write_rate_go && !host_reset_active && !rate_waiting && access_wdata[31:4] == 28'd0
                     && access_wdata[3:0] < 4'(MAX_LANES);

  // Offer one transfer at a time, a rate before a lane control
  assign offer_go = !in_flight && !host_valid && go_pending && !xfer_blocked;
  assign offer_ctrl = !in_flight && !host_valid && !offer_go && ctrl_dirty && !xfer_blocked;

  // Control bits and host transfers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_filt_run <= 1'b0;
      ctrl_lane_rst <= 1'b0;
      ctrl_filt_rst <= 1'b0;
      ctrl_pps_en <= 1'b0;
      ctrl_irq_en <= 1'b0;
      go_pending <= 1'b0;
      ctrl_dirty <= 1'b0;
      reset_active_q <= 1'b0;
      host_valid <= 1'b0;
      in_flight <= 1'b0;
      xfer_is_ctrl <= 1'b0;
    end else begin
      reset_active_q <= host_reset_active;

      if (write_ctrl) begin
        ctrl_filt_run <= access_wdata[0];
        ctrl_lane_rst <= access_wdata[1];
        ctrl_filt_rst <= access_wdata[2];
        ctrl_pps_en <= access_wdata[3];
        ctrl_irq_en <= access_wdata[4];
      end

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
      end else if (offer_go) begin
        host_valid <= 1'b1;
        xfer_is_ctrl <= 1'b0;
        go_pending <= 1'b0;
      end else if (offer_ctrl) begin
        host_valid <= 1'b1;
        xfer_is_ctrl <= 1'b1;
        ctrl_dirty <= 1'b0;
      end

      // Drop a rate start that a host reset overtakes
      if (host_reset_active) begin
        go_pending <= 1'b0;
      end

      if (go_accept) begin
        go_pending <= 1'b1;
      end

      if (ctrl_change || reset_ended) begin
        ctrl_dirty <= 1'b1;
      end
    end
  end

  // Registers of eight bits or more, each clocked only by its own write or load
  vtl_clkgate u_clkgate_lane_en (
    .clk         (clk),
    .enable      (write_lane_en),
    .test_enable (test_enable),
    .gated_clk   (clk_lane_en)
  );

  always_ff @(posedge clk_lane_en or negedge rst_n) begin
    if (!rst_n) begin
      lane_en <= '0;
    end else begin
      lane_en <= access_wdata[11:0];
    end
  end

  vtl_clkgate u_clkgate_lane_band (
    .clk         (clk),
    .enable      (write_lane_band),
    .test_enable (test_enable),
    .gated_clk   (clk_lane_band)
  );

  always_ff @(posedge clk_lane_band or negedge rst_n) begin
    if (!rst_n) begin
      lane_band <= '0;
    end else begin
      lane_band <= access_wdata[11:0];
    end
  end

  vtl_clkgate u_clkgate_code_rate (
    .clk         (clk),
    .enable      (write_code_rate),
    .test_enable (test_enable),
    .gated_clk   (clk_code_rate)
  );

  always_ff @(posedge clk_code_rate or negedge rst_n) begin
    if (!rst_n) begin
      host_code_rate <= '0;
    end else begin
      host_code_rate <= access_wdata;
    end
  end

  vtl_clkgate u_clkgate_carr_rate (
    .clk         (clk),
    .enable      (write_carr_rate),
    .test_enable (test_enable),
    .gated_clk   (clk_carr_rate)
  );

  always_ff @(posedge clk_carr_rate or negedge rst_n) begin
    if (!rst_n) begin
      host_carr_rate <= '0;
    end else begin
      host_carr_rate <= access_wdata;
    end
  end

  // The accepted rate start
  vtl_clkgate u_clkgate_go (
    .clk         (clk),
    .enable      (go_accept),
    .test_enable (test_enable),
    .gated_clk   (clk_go)
  );

  always_ff @(posedge clk_go or negedge rst_n) begin
    if (!rst_n) begin
      go_index <= '0;
      go_code <= '0;
      go_carr <= '0;
    end else begin
      go_index <= access_wdata[3:0];
      go_code <= host_code_rate;
      go_carr <= host_carr_rate;
    end
  end

  // The offer to the rate transfer
  vtl_clkgate u_clkgate_offer (
    .clk         (clk),
    .enable      (offer_go | offer_ctrl),
    .test_enable (test_enable),
    .gated_clk   (clk_offer)
  );

  always_ff @(posedge clk_offer or negedge rst_n) begin
    if (!rst_n) begin
      host_index <= '0;
      host_word0 <= '0;
      host_word1 <= '0;
    end else if (offer_go) begin
      host_index <= go_index;
      host_word0 <= go_code;
      host_word1 <= go_carr;
    end else begin
      host_index <= XFER_LANE_CTRL;
      host_word0 <= {20'd0, lane_en};
      host_word1 <= {ctrl_irq_en, ctrl_pps_en, 18'd0, lane_band};
    end
  end

endmodule
