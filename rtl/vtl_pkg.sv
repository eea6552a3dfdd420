// Lherzolite-VTL shared constants

package vtl_pkg;

  // Lanes
  localparam int MAX_LANES = 12;
  localparam int SAMPLES_PER_EPOCH = 35000;

  // Dump record layout
  localparam int DUMP_WORDS = 10;
  localparam int DUMP_HALF_BASE = 128;

  // Rate transfer indexes beyond the lanes
  localparam logic [3:0] XFER_LANE_CTRL = 4'd13;
  localparam logic [3:0] XFER_PPS_PHASE = 4'd14;

  // Code NCO rate: two half-chips per chip at 511 kchip/s and 35 Msample/s
  localparam logic [31:0] CODE_RATE_NOMINAL = 32'd125413045;
  localparam logic [31:0] CODE_RATE_MIN = CODE_RATE_NOMINAL - (CODE_RATE_NOMINAL >> 4);
  localparam logic [31:0] CODE_RATE_MAX = CODE_RATE_NOMINAL + (CODE_RATE_NOMINAL >> 4);

  // Host register addresses
  localparam logic [9:0] REG_ID = 10'h000;
  localparam logic [9:0] REG_CTRL = 10'h001;
  localparam logic [9:0] REG_STATUS = 10'h002;
  localparam logic [9:0] REG_LANE_EN = 10'h003;
  localparam logic [9:0] REG_LANE_BAND = 10'h004;
  localparam logic [9:0] REG_MEAS_PUB = 10'h005;
  localparam logic [9:0] REG_FILT_CYCLES = 10'h006;
  localparam logic [9:0] REG_LANE_SKIP = 10'h007;
  localparam logic [9:0] REG_MBIST = 10'h008;
  localparam logic [9:0] REG_HOST_CODE_RATE = 10'h010;
  localparam logic [9:0] REG_HOST_CARR_RATE = 10'h011;
  localparam logic [9:0] REG_HOST_RATE_GO = 10'h012;
  localparam logic [31:0] CHIP_ID = 32'h564C5402;

endpackage
