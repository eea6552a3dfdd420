// Macro pin watchers

`timescale 1ns/1ps

package pins_pkg;

  localparam int MACROS = 8;
  localparam int KINDS = 4;
  localparam int PORTS = KINDS * MACROS;
  localparam int DOMAINS = 5;
  localparam int HISTORY = 3;

  // Port kinds
  localparam int PORT_A = 0;
  localparam int PORT_B = 1;
  localparam int BIST_A = 2;
  localparam int BIST_B = 3;

  // Domain resets of u_core.u_clkrst
  localparam int RST_FILT = 0;
  localparam int RST_DUMP = 1;
  localparam int RST_LANE = 2;
  localparam int RST_XFER_CORE = 3;
  localparam int RST_XFER_SMP = 4;

  // Pins sampled at each edge, as {BIST_EN, MEN, WEN, REN}
  localparam int PIN_REN = 0;
  localparam int PIN_WEN = 1;
  localparam int PIN_MEN = 2;
  localparam int PIN_EN = 3;

  string macro_names [MACROS] = '{"u_mem_cov0", "u_mem_cov1", "u_mem_fp0", "u_mem_fp1",
                                  "u_mem_chan", "u_mem_filt", "u_mem_meas", "u_mem_dump"};
  string reset_names [DOMAINS] = '{"rst_filt_n", "rst_dump_n", "rst_lane_n", "rst_xfer_core_n", "rst_xfer_smp_n"};
  string sync_names [DOMAINS] = '{"u_rst_sync_filt.", "u_rst_sync_dump.", "u_rst_sync_lane.",
                                  "u_rst_sync_xfer_core.", "u_rst_sync_xfer_smp."};
  string kind_names [KINDS] = '{"A_", "B_", "A_BIST_", "B_BIST_"};

  bit         armed = 1'b0;
  int         violations = 0;
  int         ports_found = 0;
  int         resets_found = 0;
  bit         port_present [PORTS];
  int         asserted [DOMAINS];
  real        asserted_at [DOMAINS];
  real        idle_before [DOMAINS];
  int         edges [PORTS];
  int         accesses [PORTS];
  real        first_access [PORTS];
  real        last_access [PORTS];
  real        edge_time [PORTS][HISTORY];
  logic [3:0] edge_pins [PORTS][HISTORY];
  bit         awaiting [PORTS][DOMAINS];
  real        awaiting_at [PORTS][DOMAINS];
  int         awaited = 0;

  // Fault of a kit model
  int faults_armed = 0;
  int fault_hits = 0;

  // Test-mode bypass: the bench sets the expected values and triggers a sample, and each
  // bypass and test clock mux compares its output
  logic test_rst_n = 1'b1;
  logic test_clk = 1'b0;
  event test_sample;
  int   test_bypasses = 0;
  int   test_clock_muxes = 0;
  int   test_samples = 0;
  int   test_mismatches = 0;
  string test_first = "";

  function automatic bit contains(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic int macro_of(input string where);
    for (int m = 0; m < MACROS; m++) begin
      if (contains(where, {macro_names[m], "."})) return m;
    end
    return -1;
  endfunction

  function automatic int domain_of(input string where);
    if (!contains(where, "u_clkrst.")) return -1;
    for (int d = 0; d < DOMAINS; d++) begin
      if (contains(where, sync_names[d])) return d;
    end
    return -1;
  endfunction

  // Map each domain reset to the macro ports that the logic it clears drives:
  // rst_filt_n clears the sequencer and the covariance path, which drive port A of every
  // single-port macro (chan, filt and meas through the host bridge, which holds host accesses
  // off during a filter reset) and port B of u_mem_dump.
  // rst_lane_n and rst_dump_n clear the dump writer's queue, which drives port A of u_mem_dump.
  // rst_xfer_core_n and rst_xfer_smp_n clear only crossing ends, which drive no macro pin.
  // The BIST engines run on the chip reset alone. Their ports are checked at every reset that the
  // BIST hold asserts, because the engines must stay idle until the hold is in place, and not at
  // rst_lane_n, since a lane reset may come during a BIST run.
  function automatic bit drives(input int domain, input int port);
    int macro;
    int kind;
    macro = port / KINDS;
    kind = port % KINDS;
    case (kind)
      PORT_A: return (macro == 7) ? (domain == RST_LANE || domain == RST_DUMP) : (domain == RST_FILT);
      PORT_B: return (macro == 7) && (domain == RST_FILT);
      default: return domain != RST_LANE;
    endcase
  endfunction

  // Count a port as enabled by MEN, or by BIST_EN for a BIST port, and an unknown value as 1. WEN and
  // REN rest at 1 with MEN at 0 (the host bridge's REN, the strip write enables), where the macro ignores them.
  function automatic bit active(input logic [3:0] pins);
    return (pins[PIN_MEN] !== 1'b0) || (pins[PIN_EN] !== 1'b0);
  endfunction

  function automatic string pin_list(input int port, input logic [3:0] pins);
    string names;
    string prefix;
    names = "";
    prefix = kind_names[port % KINDS];
    if (pins[PIN_EN] !== 1'b0) names = {names, " ", prefix, "EN"};
    if (pins[PIN_MEN] !== 1'b0) names = {names, " ", prefix, "MEN"};
    if (pins[PIN_WEN] !== 1'b0) names = {names, " ", prefix, "WEN"};
    if (pins[PIN_REN] !== 1'b0) names = {names, " ", prefix, "REN"};
    return names.substr(1, names.len() - 1);
  endfunction

  // Count accesses from the arming on, since a random start may enable a port before the chip reset
  function automatic void arm();
    for (int port = 0; port < PORTS; port++) begin
      accesses[port] = 0;
      first_access[port] = 0.0;
      last_access[port] = 0.0;
    end
    armed = 1'b1;
  endfunction

  function automatic void add_port(input int port);
    if (!port_present[port]) ports_found++;
    port_present[port] = 1'b1;
  endfunction

  // Report one enable at an edge that must be idle
  function automatic void violation(input int domain, input real at, input int port, input logic [3:0] pins,
                                    input real when);
    violations++;
    $display("PINS ERROR %0.3f ns: %s asserted, %s at 1 on %s at the edge of %0.3f ns", at, reset_names[domain],
             pin_list(port, pins), macro_names[port / KINDS], when);
  endfunction

  // Keep the pins of the last edges, newest first, and judge an edge that an assertion waits for
  function automatic void record_edge(input int port, input logic [3:0] pins, input real now);
    for (int i = HISTORY - 1; i > 0; i--) begin
      edge_time[port][i] = edge_time[port][i - 1];
      edge_pins[port][i] = edge_pins[port][i - 1];
    end
    edge_time[port][0] = now;
    edge_pins[port][0] = pins;
    edges[port]++;
    if (pins[PIN_MEN] !== 1'b0) begin
      if (accesses[port] == 0) first_access[port] = now;
      accesses[port]++;
      last_access[port] = now;
    end
    for (int d = 0; d < DOMAINS; d++) begin
      if (awaiting[port][d]) begin
        awaiting[port][d] = 1'b0;
        awaited--;
        if (active(pins)) violation(d, awaiting_at[port][d], port, pins, now);
      end
    end
  endfunction

  function automatic void await_edge(input int port, input int domain, input real at);
    if (!awaiting[port][domain]) awaited++;
    awaiting[port][domain] = 1'b1;
    awaiting_at[port][domain] = at;
  endfunction

  // Judge the edge where the reset takes effect at the port and the edge before it. That is the
  // assertion's own edge for a port on the clock that asserts it; for a port whose clock has no
  // edge at that time it is the next edge, which is judged when it comes.
  function automatic void judge(input int domain, input real at);
    int newest;
    int ports;
    real latest;
    latest = -1.0;
    ports = 0;
    for (int port = 0; port < PORTS; port++) begin
      if (!port_present[port] || !drives(domain, port)) continue;
      ports++;
      if (accesses[port] > 0 && last_access[port] <= at && last_access[port] > latest) latest = last_access[port];
      newest = 0;
      while (newest < HISTORY && newest < edges[port] && edge_time[port][newest] > at + 0.0005) newest++;
      if (newest >= HISTORY || newest >= edges[port]) begin
        await_edge(port, domain, at);
      end else if (edge_time[port][newest] > at - 0.0005) begin
        for (int i = newest; i < newest + 2 && i < HISTORY && i < edges[port]; i++) begin
          if (active(edge_pins[port][i])) violation(domain, at, port, edge_pins[port][i], edge_time[port][i]);
        end
      end else begin
        if (active(edge_pins[port][newest])) violation(domain, at, port, edge_pins[port][newest], edge_time[port][newest]);
        if (newest > 0) begin
          if (active(edge_pins[port][newest - 1])) violation(domain, at, port, edge_pins[port][newest - 1], edge_time[port][newest - 1]);
        end else begin
          await_edge(port, domain, at);
        end
      end
    end
    idle_before[domain] = (latest < 0.0) ? -1.0 : at - latest;
    $display("PINS %s asserted at %0.3f ns, %0d macro ports checked, last access %s", reset_names[domain], at, ports,
             (latest < 0.0) ? "none" : $sformatf("%0.3f ns before", at - latest));
  endfunction

endpackage

// Watch the enables of every port of one macro
module pins_macro_watch #(
  parameter bit TWO_PORT = 1'b0
) (
  input wire       a_clk,
  input wire [3:0] a_pins,
  input wire       b_clk,
  input wire [3:0] b_pins,
  input wire       a_bist_clk,
  input wire [3:0] a_bist_pins,
  input wire       b_bist_clk,
  input wire [3:0] b_bist_pins
);

  int macro = -1;
  logic [3:0] a_held;
  logic [3:0] b_held;
  logic [3:0] a_bist_held;
  logic [3:0] b_bist_held;

  initial begin
    macro = pins_pkg::macro_of($sformatf("%m"));
    if (macro >= 0) begin
      pins_pkg::add_port(pins_pkg::KINDS * macro + pins_pkg::PORT_A);
      pins_pkg::add_port(pins_pkg::KINDS * macro + pins_pkg::BIST_A);
      if (TWO_PORT) begin
        pins_pkg::add_port(pins_pkg::KINDS * macro + pins_pkg::PORT_B);
        pins_pkg::add_port(pins_pkg::KINDS * macro + pins_pkg::BIST_B);
      end
    end
  end

  // Sample in the low phase and book it at the rising edge, so that no update at the edge races the sample
  always @(negedge a_clk) a_held = a_pins;
  always @(negedge b_clk) b_held = b_pins;
  always @(negedge a_bist_clk) a_bist_held = a_bist_pins;
  always @(negedge b_bist_clk) b_bist_held = b_bist_pins;

  always @(posedge a_clk) begin
    if (macro >= 0) pins_pkg::record_edge(pins_pkg::KINDS * macro + pins_pkg::PORT_A, a_held, $realtime);
  end

  always @(posedge b_clk) begin
    if (macro >= 0 && TWO_PORT) pins_pkg::record_edge(pins_pkg::KINDS * macro + pins_pkg::PORT_B, b_held, $realtime);
  end

  always @(posedge a_bist_clk) begin
    if (macro >= 0) pins_pkg::record_edge(pins_pkg::KINDS * macro + pins_pkg::BIST_A, a_bist_held, $realtime);
  end

  always @(posedge b_bist_clk) begin
    if (macro >= 0 && TWO_PORT) pins_pkg::record_edge(pins_pkg::KINDS * macro + pins_pkg::BIST_B, b_bist_held, $realtime);
  end

endmodule

// Watch one domain reset at the output of its synchronizer
module pins_reset_watch (
  input wire rst_sync_n,
  input wire chip_rst_n
);

  int domain = -1;
  real at;

  initial begin
    domain = pins_pkg::domain_of($sformatf("%m"));
    if (domain >= 0) pins_pkg::resets_found++;
  end

  // Judge one picosecond later, once every edge of this time step is booked. An assertion with the
  // chip reset low belongs to the chip reset, which is asynchronous by specification.
  always @(negedge rst_sync_n) begin
    if (domain >= 0 && pins_pkg::armed && chip_rst_n === 1'b1) begin
      at = $realtime;
      pins_pkg::asserted[domain]++;
      pins_pkg::asserted_at[domain] = at;
      #(0.001);
      if (chip_rst_n === 1'b1) pins_pkg::judge(domain, at);
    end
  end

endmodule

// Neighbourhood pattern write fault of one single-port kit model: a write of the pattern to the
// faulty word while the word above holds the pattern leaves bit 0 at 1
module pins_cell_fault #(
  parameter int WIDTH = 32,
  parameter int ADDRESS_BITS = 8
) (
  input wire                    clk,
  input wire                    men,
  input wire                    wen,
  input wire [ADDRESS_BITS-1:0] address,
  input wire [WIDTH-1:0]        data
);

  localparam logic [WIDTH-1:0] PATTERN = {(WIDTH / 2){2'b10}};

  bit armed = 1'b0;
  int word;
  string macro;
  bit hit;

  initial begin
    if ($value$plusargs("fault_word=%d", word)) begin
      if (!$value$plusargs("fault_macro=%s", macro)) macro = "u_mem_fp0";
      if (pins_pkg::contains($sformatf("%m"), {macro, "."}) && word >= 0 && word < (1 << ADDRESS_BITS) - 1) begin
        armed = 1'b1;
        pins_pkg::faults_armed++;
        $display("PINS fault in %s word %0d: a write of %h with word %0d at %h leaves bit 0 at 1",
                 macro, word, PATTERN, word + 1, PATTERN);
      end
    end
  end

  // Reach the kit model's array from inside it, after the model's own write at this edge
  always @(posedge clk) begin
    hit = armed && men === 1'b1 && wen === 1'b1 && int'(address) == word && data == PATTERN
          && SRAM_1P_behavioral_bm_bist.memory[word + 1] == PATTERN;
    if (hit) begin
      #(0.001);
      SRAM_1P_behavioral_bm_bist.memory[word][0] = 1'b1;
      pins_pkg::fault_hits++;
    end
  end

endmodule

// Compare a mux cell's output in test mode: a reset synchronizer's bypass must pass rst_n, and
// a test clock mux clk_core. Other mux cells are not watched.
module pins_test_watch (
  input wire x
);

  int kind = 0;
  string expected_name = "";

  initial begin
    if (pins_pkg::contains($sformatf("%m"), "u_bypass")) begin
      kind = 1;
      expected_name = "rst_n";
      pins_pkg::test_bypasses++;
    end else if (pins_pkg::contains($sformatf("%m"), "u_clkmux_")) begin
      kind = 2;
      expected_name = "clk_core";
      pins_pkg::test_clock_muxes++;
    end
  end

  always @(pins_pkg::test_sample) begin
    if (kind != 0) begin
      pins_pkg::test_samples++;
      if (x !== (kind == 1 ? pins_pkg::test_rst_n : pins_pkg::test_clk)) begin
        pins_pkg::test_mismatches++;
        if (pins_pkg::test_first == "") begin
          pins_pkg::test_first = $sformatf("%m gives %b, expected %s %b", x, expected_name,
                                           kind == 1 ? pins_pkg::test_rst_n : pins_pkg::test_clk);
        end
      end
    end
  end

endmodule

// Attach the watchers to the kit cells, whose instance names are the same in the RTL and in a flat netlist
bind RM_IHPSG13_1P_256x32_c2_bm_bist pins_macro_watch #(
  .TWO_PORT (1'b0)
) u_pins_watch (
  .a_clk       (A_CLK),
  .a_pins      ({1'b0, A_MEN, A_WEN, A_REN}),
  .b_clk       (1'b0),
  .b_pins      (4'b0000),
  .a_bist_clk  (A_BIST_CLK),
  .a_bist_pins ({A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN}),
  .b_bist_clk  (1'b0),
  .b_bist_pins (4'b0000)
);

bind RM_IHPSG13_2P_256x32_c2_bm_bist pins_macro_watch #(
  .TWO_PORT (1'b1)
) u_pins_watch (
  .a_clk       (A_CLK),
  .a_pins      ({1'b0, A_MEN, A_WEN, A_REN}),
  .b_clk       (B_CLK),
  .b_pins      ({1'b0, B_MEN, B_WEN, B_REN}),
  .a_bist_clk  (A_BIST_CLK),
  .a_bist_pins ({A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN}),
  .b_bist_clk  (B_BIST_CLK),
  .b_bist_pins ({B_BIST_EN, B_BIST_MEN, B_BIST_WEN, B_BIST_REN})
);

bind sg13g2_mux2_2 pins_reset_watch u_pins_reset (
  .rst_sync_n (X),
  .chip_rst_n (A1)
);

bind sg13g2_mux2_2 pins_test_watch u_pins_test (
  .x (X)
);

bind SRAM_1P_behavioral_bm_bist pins_cell_fault #(
  .WIDTH        (P_DATA_WIDTH),
  .ADDRESS_BITS (P_ADDR_WIDTH)
) u_pins_fault (
  .clk     (CLK_MUX),
  .men     (MEN_MUX),
  .wen     (WEN_MUX),
  .address (ADDR_MUX),
  .data    (DIN_MUX)
);
