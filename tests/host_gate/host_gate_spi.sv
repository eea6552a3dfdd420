// SPI request driver for the host gate bench

// Takes the place of vtl_spi_slave, with the same ports. The testbench sets the request toggle
// and the held request through hierarchical references, so that it can place every request at a
// chosen core cycle. The frame pins are unused.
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

  assign spi_miso = 1'b0;

  // Start idle, as the slave does after its reset
  initial begin
    req_toggle = 1'b0;
    req_write = 1'b0;
    req_addr = '0;
    req_wdata = '0;
  end

endmodule
