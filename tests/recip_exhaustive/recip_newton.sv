// Two Newton-Raphson steps on the multiply-add

module recip_newton (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] x,
  input  logic [31:0] y0,
  output logic [31:0] y1_late,
  output logic [31:0] y2
);

  localparam logic [31:0] ONE = 32'h3F800000;

  // The addend enters two cycles after the factors, so each step keeps the
  // running estimate for five and seven cycles beside the error term.
  logic [31:0] x_delay [10];
  logic [31:0] y0_delay [7];
  logic [31:0] y1_delay [10];
  logic [31:0] e0;
  logic [31:0] e1;
  logic [31:0] y1;

  always_ff @(posedge clk) begin
    x_delay[0] <= x;
    y0_delay[0] <= y0;
    y1_delay[0] <= y1;
    for (int stage = 1; stage < 10; stage++) begin
      x_delay[stage] <= x_delay[stage-1];
      y1_delay[stage] <= y1_delay[stage-1];
    end
    for (int stage = 1; stage < 7; stage++) begin
      y0_delay[stage] <= y0_delay[stage-1];
    end
  end

  assign y1_late = y1_delay[9];

  // Form e0 = 1 - x*y0
  vtl_fma u_error0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (1'b1),
    .a            (x),
    .b            (y0),
    .sub          (1'b1),
    .c            (ONE),
    .out_valid    (),
    .result       (e0),
    .out_invalid  (),
    .out_overflow ()
  );

  // Form y1 = y0 + y0*e0
  vtl_fma u_step0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (1'b1),
    .a            (y0_delay[4]),
    .b            (e0),
    .sub          (1'b0),
    .c            (y0_delay[6]),
    .out_valid    (),
    .result       (y1),
    .out_invalid  (),
    .out_overflow ()
  );

  // Form e1 = 1 - x*y1
  vtl_fma u_error1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (1'b1),
    .a            (x_delay[9]),
    .b            (y1),
    .sub          (1'b1),
    .c            (ONE),
    .out_valid    (),
    .result       (e1),
    .out_invalid  (),
    .out_overflow ()
  );

  // Form y2 = y1 + y1*e1
  vtl_fma u_step1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (1'b1),
    .a            (y1_delay[4]),
    .b            (e1),
    .sub          (1'b0),
    .c            (y1_delay[6]),
    .out_valid    (),
    .result       (y2),
    .out_invalid  (),
    .out_overflow ()
  );

endmodule
