// SPI slave

module vtl_spi_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        chip_rst_n,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        req_toggle,
  output logic        req_write,
  output logic [9:0]  req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack_toggle,
  input  logic [31:0] rdata
);

  logic        frame_rst_n;
  logic [6:0]  bit_count;
  logic [30:0] shift_in;
  logic [15:0] header;
  logic [30:0] shift_out;
  logic        miso_q;
  logic        ack_sync;
  logic        header_ok;
  logic        header_edge;
  logic        load_edge;
  logic        last_edge;
  logic        read_issue;
  logic        write_issue;
  logic        answered;
  logic [15:0] header_next;

  // Clear the frame while chip select is high or the chip is in reset
  assign frame_rst_n = chip_rst_n & ~spi_cs_n;

  // Edge k of the frame sees bit_count == k - 1
  assign header_edge = (bit_count == 7'd15);
  assign load_edge = (bit_count == 7'd31);
  assign last_edge = (bit_count == 7'd63);

  // Header bits 62 to 58 must be zero
  assign header_next = {shift_in[14:0], spi_mosi};
  assign header_ok = (header[14:10] == 5'd0);
  assign read_issue = header_edge & ~header_next[15] & (header_next[14:10] == 5'd0);
  assign write_issue = last_edge & header[15] & header_ok;

  // Count edges and shift MOSI in
  always_ff @(posedge clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      bit_count <= '0;
      shift_in <= '0;
      header <= '0;
    end else begin
      if (!bit_count[6]) begin
        bit_count <= bit_count + 7'd1;
      end
      shift_in <= {shift_in[29:0], spi_mosi};
      if (header_edge) begin
        header <= header_next;
      end
    end
  end

  // Launch read data from the 32nd edge, bit 31 first
  assign answered = (ack_sync == req_toggle) & ~header[15] & header_ok;

  always_ff @(posedge clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      miso_q <= 1'b0;
      shift_out <= '0;
    end else if (load_edge) begin
      miso_q <= answered & rdata[31];
      shift_out <= answered ? rdata[30:0] : 31'd0;
    end else begin
      miso_q <= shift_out[30];
      shift_out <= {shift_out[29:0], 1'b0};
    end
  end

  assign spi_miso = miso_q;

  // Synchronize the acknowledge from the core
  vtl_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_sync_ack (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ack_toggle),
    .q     (ack_sync)
  );

  // Hold the request for the core until the next one
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_toggle <= 1'b0;
      req_write <= 1'b0;
      req_addr <= '0;
      req_wdata <= '0;
    end else if (read_issue) begin
      req_toggle <= ~req_toggle;
      req_write <= 1'b0;
      req_addr <= header_next[9:0];
    end else if (write_issue) begin
      req_toggle <= ~req_toggle;
      req_write <= 1'b1;
      req_addr <= header[9:0];
      req_wdata <= {shift_in[30:0], spi_mosi};
    end
  end

endmodule
