// SPI host

  real    spi_gap_ns = 150.0;
  realtime edge16_time;
  realtime edge64_time;
  longint edge64_sample;
  int     spi_frames = 0;
  event   edge64_seen;
  bit     spi_check_miso = 1'b1;

  // Drive one frame of the given number of rising edges, sampling MISO before each
  task automatic spi_frame(input logic [63:0] tx, input int edges, output logic [63:0] rx);
    real half;
    real launch;
    half = sclk_period / 2.0;
    rx = '0;
    spi_mosi = tx[63];
    spi_cs_n = 1'b0;
    #(half);
    for (int k = 1; k <= edges; k++) begin
      if (k <= 64) rx[64 - k] = spi_miso;
      spi_sclk = 1'b1;
      if (k == 16) edge16_time = $realtime;
      if (k == 64) begin
        -> edge64_seen;
        edge64_time = $realtime;
        edge64_sample = sample_index;
      end
      #(half);
      spi_sclk = 1'b0;
      launch = 2.0 + real'($urandom_range(0, 40));
      #(launch);
      if (k < 64) spi_mosi = tx[63 - k];
      #(half - launch);
    end

    // MISO must return to 0 after the last data bit and with chip select high
    if (spi_check_miso && edges >= 64) check(spi_miso == 1'b0, "MISO not 0 after edge 64");
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(spi_gap_ns);
    if (spi_check_miso) check(spi_miso == 1'b0, "MISO not 0 with spi_cs_n high");
    spi_frames++;
  endtask

  // Samples from the start of a frame to its 64th rising edge
  function automatic longint frame_samples();
    return longint'((64.0 * sclk_period) / fe_period);
  endfunction

  task automatic spi_read(input logic [9:0] address, output logic [31:0] data);
    logic [63:0] rx;
    spi_frame({1'b0, 5'd0, address, 16'h0000, 32'h0}, 64, rx);
    if (spi_check_miso && rx[63:32] != 32'd0) begin
      fail($sformatf("MISO not 0 before edge 32 in a read of 0x%03h: %h", address, rx[63:32]));
    end
    data = rx[31:0];
  endtask

  task automatic spi_write(input logic [9:0] address, input logic [31:0] data);
    logic [63:0] rx;
    spi_frame({1'b1, 5'd0, address, 16'h0000, data}, 64, rx);
    if (spi_check_miso && rx != 64'd0) fail($sformatf("MISO not 0 in a write of 0x%03h", address));
    if (address == REG_LANE_EN) begin
      lane_en_written = data & 32'h0000_0FFF;
      lane_en_time = edge64_time;
    end
  endtask

  // Read a word that the bench judges, which must have no unknown bit
  task automatic spi_read_known(input logic [9:0] address, output logic [31:0] data, input string what);
    spi_read(address, data);
    if ($isunknown(data)) fail($sformatf("%s: 0x%03h read %h, which has unknown bits", what, address, data));
  endtask

  task automatic expect_read(input logic [9:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    spi_read(address, data);
    if (data !== expected) fail($sformatf("%s: 0x%03h read %h, expected %h", what, address, data, expected));
  endtask

  // Every run but the one that slows the core clock must see STATUS[6] clear
  task automatic read_status(output logic [31:0] status);
    spi_read(REG_STATUS, status);
    if (!half_drop_expected && status[ST_HALF_DROPPED] === 1'b1) begin
      fail($sformatf("STATUS %h: a half ready was dropped", status));
    end
  endtask

  // Poll STATUS until the given bit reaches the given value
  task automatic wait_status(input int bit_index, input logic value, input int max_reads, input string what);
    logic [31:0] status;
    for (int i = 0; i < max_reads; i++) begin
      read_status(status);
      if (status[bit_index] == value) return;
    end
    fail($sformatf("STATUS[%0d] did not reach %0d: %s", bit_index, value, what));
  endtask

  // Send one host rate transfer and wait until the bridge has passed it on
  task automatic host_rates(input int lane, input logic [31:0] code, input logic [31:0] carrier);
    spi_write(REG_HOST_CODE_RATE, code);
    spi_write(REG_HOST_CARR_RATE, carrier);
    spi_write(REG_HOST_RATE_GO, 32'(lane));
    wait_status(ST_GO_PENDING, 1'b0, 20, "host rate transfer");
  endtask

  task automatic host_reset(input logic [31:0] ctrl_bits, input logic [31:0] ctrl_rest);
    spi_write(REG_CTRL, ctrl_rest | ctrl_bits);
    spi_write(REG_CTRL, ctrl_rest);
    wait_status(ST_LANE_RST, 1'b0, 40, "lane reset release");
    wait_status(ST_FILT_RST, 1'b0, 40, "filter reset release");
  endtask
