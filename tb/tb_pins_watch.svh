// Macro pin watchers

package pins_pkg;

  localparam int MACROS = 8;
  localparam int KINDS = 4;
  localparam int PORTS = KINDS * MACROS;
  localparam int DOMAINS = 5;
  localparam int HISTORY = 4;
  localparam int BUSY_DEPTH = 1024;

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
  string kind_names [KINDS] = '{"A_", "B_", "A_BIST_", "B_BIST_"};

  bit         armed = 1'b0;
  bit         rtl = 1'b0;
  int         violations = 0;
  int         ports_found = 0;
  int         resets_found = 0;
  bit         port_present [PORTS];
  bit         filter_port [PORTS];
  int         asserted [DOMAINS];
  real        asserted_at [DOMAINS];
  int         edges [PORTS];
  int         accesses [PORTS];
  real        first_access [PORTS];
  real        last_access [PORTS];
  real        edge_time [PORTS][HISTORY];
  logic [3:0] edge_pins [PORTS][HISTORY];
  bit         awaiting [PORTS][DOMAINS];
  real        awaiting_at [PORTS][DOMAINS];
  int         awaited = 0;
  int         filter_accesses = 0;
  real        busy_time [BUSY_DEPTH];
  int         busy_count = 0;
  int         pending = 0;
  bit         pending_domain [DOMAINS];
  real        pending_at;

  // Window in which a set of ports must stay idle
  bit         quiet_open = 1'b0;
  string      quiet_name;
  real        quiet_from;
  bit         quiet_port [PORTS];
  bit         quiet_hit [PORTS];
  real        quiet_hit_at [PORTS];
  logic [3:0] quiet_hit_pins [PORTS];

  // Fault of a kit model
  int fault_macro = -1;
  int fault_word = -1;
  int fault_models = 0;
  int fault_hits = 0;

  // Keep the checker's functions in a class, so that they stay out of line. Inlined into the
  // watchers' always blocks, their string locals would be built and freed at every clock edge of
  // every run.
  class watch;

    static function bit contains(input string text, input string part);
      for (int i = 0; i + part.len() <= text.len(); i++) begin
        if (text.substr(i, i + part.len() - 1) == part) return 1'b1;
      end
      return 1'b0;
    endfunction

    static function int macro_of(input string where);
      for (int m = 0; m < MACROS; m++) begin
        if (contains(where, {macro_names[m], "."})) return m;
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
    static function bit drives(input int domain, input int port);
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

    // Functional ports of the logic that a domain reset clears
    static function bit functional(input int domain, input int port);
      return drives(domain, port) && (port % KINDS == PORT_A || port % KINDS == PORT_B);
    endfunction

    // Count a port as enabled by MEN, or by BIST_EN for a BIST port, and an unknown value as 1. WEN and
    // REN rest at 1 with MEN at 0 (the host bridge's REN, the strip write enables), where the macro ignores them.
    static function bit active(input logic [3:0] pins);
      return (pins[PIN_MEN] !== 1'b0) || (pins[PIN_EN] !== 1'b0);
    endfunction

    static function string pin_list(input int port, input logic [3:0] pins);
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

    // Count accesses from the arming on
    static function void arm();
      for (int port = 0; port < PORTS; port++) begin
        accesses[port] = 0;
        first_access[port] = 0.0;
        last_access[port] = 0.0;
      end
      filter_accesses = 0;
      busy_count = 0;
      armed = 1'b1;
    endfunction

    static function void add_port(input int port);
      if (!port_present[port]) ports_found++;
      port_present[port] = 1'b1;
      filter_port[port] = drives(RST_FILT, port) && (port % KINDS == PORT_A || port % KINDS == PORT_B);
    endfunction

    // Register a watched port and return its index
    static function int port_of(input string where, input int kind);
      int macro;
      macro = macro_of(where);
      if (macro < 0) return -1;
      add_port(KINDS * macro + kind);
      return KINDS * macro + kind;
    endfunction

    // Report one enable at an edge that must be idle
    static function void violation(input int domain, input real at, input int port, input logic [3:0] pins,
                                      input real when);
      violations++;
      $display("PINS ERROR %0.3f ns: %s asserted, %s at 1 on %s at the edge of %0.3f ns", at, reset_names[domain],
               pin_list(port, pins), macro_names[port / KINDS], when);
    endfunction

    // Keep the pins of the last edges, newest first, and judge an edge that an assertion waits for.
    // An assertion is judged at the first edge of a later time step, once every edge of its own
    // step is booked.
    static function void record_edge(input int port, input logic [3:0] pins, input real now);
      if (pending > 0) judge_pending(now);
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
        if (filter_port[port]) begin
          filter_accesses++;
          if (busy_count == 0 || busy_time[(busy_count - 1) % BUSY_DEPTH] < now - 0.0005) begin
            busy_time[busy_count % BUSY_DEPTH] = now;
            busy_count++;
          end
        end
      end
      if (quiet_open && quiet_port[port] && !quiet_hit[port] && now >= quiet_from && active(pins)) begin
        quiet_hit[port] = 1'b1;
        quiet_hit_at[port] = now;
        quiet_hit_pins[port] = pins;
      end
      if (awaited > 0) begin
        for (int d = 0; d < DOMAINS; d++) begin
          if (awaiting[port][d]) begin
            awaiting[port][d] = 1'b0;
            awaited--;
            if (active(pins)) violation(d, awaiting_at[port][d], port, pins, now);
          end
        end
      end
    endfunction

    static function void note_assertion(input int domain, input real at);
      asserted[domain]++;
      asserted_at[domain] = at;
      if (!pending_domain[domain]) pending++;
      pending_domain[domain] = 1'b1;
      pending_at = at;
    endfunction

    static function void judge_pending(input real now);
      if (pending == 0 || now <= pending_at + 0.0005) return;
      for (int d = 0; d < DOMAINS; d++) begin
        if (pending_domain[d]) judge(d, asserted_at[d]);
        pending_domain[d] = 1'b0;
      end
      pending = 0;
    endfunction

    static function void await_edge(input int port, input int domain, input real at);
      if (!awaiting[port][domain]) awaited++;
      awaiting[port][domain] = 1'b1;
      awaiting_at[port][domain] = at;
    endfunction

    // Judge the edge where the reset takes effect at the port and the edge before it. That is the
    // assertion's own edge for a port on the clock that asserts it; for a port whose clock has no
    // edge at that time it is the next edge, which is judged when it comes.
    static function void judge(input int domain, input real at);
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
      $display("PINS %s asserted at %0.3f ns, %0d macro ports checked, last access %s", reset_names[domain], at, ports,
               (latest < 0.0) ? "none" : $sformatf("%0.3f ns before", at - latest));
    endfunction

    // Open a window over the functional ports of the logic that the given resets clear. Edges
    // count from the time set by quiet_start, which the caller gives once the request is made.
    static function void quiet_open_for(input string name, input bit filter, input bit dump);
      quiet_name = name;
      quiet_from = 1.0e30;
      for (int port = 0; port < PORTS; port++) begin
        quiet_port[port] = port_present[port] && ((filter && functional(RST_FILT, port)) ||
                                                  (dump && functional(RST_DUMP, port)));
        quiet_hit[port] = 1'b0;
      end
      quiet_open = 1'b1;
    endfunction

    static function void quiet_start(input real from);
      quiet_from = from;
    endfunction

    // Close the window at the last time the reset was seen active, and report every port that
    // was enabled between its start and that time
    static function int quiet_close(input real quiet_to);
      int ports;
      int hits;
      ports = 0;
      hits = 0;
      for (int port = 0; port < PORTS; port++) begin
        if (!quiet_port[port]) continue;
        ports++;
        if (quiet_hit[port] && quiet_hit_at[port] <= quiet_to) begin
          hits++;
          violations++;
          $display("PINS ERROR %0.3f ns: %s at 1 on %s during the %s, which is quiesced from %0.3f to %0.3f ns",
                   quiet_hit_at[port], pin_list(port, quiet_hit_pins[port]), macro_names[port / KINDS], quiet_name,
                   quiet_from, quiet_to);
        end
      end
      quiet_open = 1'b0;
      $display("PINS %s: %0d macro ports idle from %0.3f to %0.3f ns, %0d enabled", quiet_name, ports - hits, quiet_from,
               quiet_to, hits);
      return ports;
    endfunction

  endclass

endpackage

// Watch the enables of one macro port
module pins_port_watch #(
  parameter int KIND = 0
) (
  input wire       clk,
  input wire [3:0] pins
);

  int port = -1;

  initial begin
    port = pins_pkg::watch::port_of($sformatf("%m"), KIND);
  end

  // Book the pins as the macro takes them at its rising edge, since the registers that drive them
  // change only after the edge. Nothing is booked before the checker is armed, and nothing is
  // sampled at the falling edge, because a block on a falling clock edge slows every run.
  always @(posedge clk) begin
    if (pins_pkg::armed && port >= 0) pins_pkg::watch::record_edge(port, pins, $realtime);
  end

endmodule

// Watch the domain resets where they leave the clock and reset unit. One block on the whole set
// keeps the other runs fast. An assertion with the chip reset low belongs to the chip reset,
// which is asynchronous by specification.
module pins_reset_watch (
  input wire                          chip_rst_n,
  input wire [pins_pkg::DOMAINS-1:0] rst_sync_n
);

  logic [pins_pkg::DOMAINS-1:0] seen = '1;

  initial pins_pkg::resets_found = pins_pkg::DOMAINS;

  always @(rst_sync_n) begin
    for (int d = 0; d < pins_pkg::DOMAINS; d++) begin
      if (pins_pkg::armed && seen[d] === 1'b1 && rst_sync_n[d] === 1'b0 && chip_rst_n === 1'b1) begin
        pins_pkg::watch::note_assertion(d, $realtime);
      end
    end
    seen = rst_sync_n;
  end

endmodule

// Mark a simulation of the RTL, where the domain resets can be watched by name. A flat netlist
// has neither this module nor the clock and reset unit.
module pins_rtl_mark;

  initial pins_pkg::rtl = 1'b1;

endmodule

// Neighbourhood pattern write fault of one single-port kit model: a write of the pattern to the
// faulty word while the word above holds the pattern leaves bit 0 at 1. The testbench arms it
// by setting pins_pkg::fault_macro and fault_word. The model's array comes in by reference, because
// a hierarchical name into the model would keep the simulator from flattening its wrapper, which
// slows every run.
module pins_cell_fault #(
  parameter int WIDTH = 32,
  parameter int ADDRESS_BITS = 8
) (
  input wire                    clk,
  input wire                    men,
  input wire                    wen,
  input wire [ADDRESS_BITS-1:0] address,
  input wire [WIDTH-1:0]        data,
  ref   logic [WIDTH-1:0]       memory [0:2**ADDRESS_BITS-1]
);

  localparam logic [WIDTH-1:0] PATTERN = {(WIDTH / 2){2'b10}};

  int macro = -1;
  bit hit = 1'b0;

  initial begin
    macro = pins_pkg::watch::macro_of($sformatf("%m"));
    if (macro >= 0) pins_pkg::fault_models++;
  end

  // Spoil the word at the edge after the write, once the model's own write is in. The next access
  // to the word comes later, and a block on the falling edge would slow every run.
  always @(posedge clk) begin
    if (hit) begin
      memory[pins_pkg::fault_word][0] = 1'b1;
      pins_pkg::fault_hits++;
      hit = 1'b0;
    end
    if (pins_pkg::fault_word >= 0 && macro == pins_pkg::fault_macro) begin
      hit = men === 1'b1 && wen === 1'b1 && int'(address) == pins_pkg::fault_word && data == PATTERN
            && memory[pins_pkg::fault_word + 1] == PATTERN;
    end
  end

endmodule

// Attach the watchers to the kit cells, whose instance names are the same in the RTL and in a netlist
bind RM_IHPSG13_1P_256x32_c2_bm_bist pins_port_watch #(.KIND (pins_pkg::PORT_A)) u_pins_a (
  .clk  (A_CLK),
  .pins ({1'b0, A_MEN, A_WEN, A_REN})
);

bind RM_IHPSG13_1P_256x32_c2_bm_bist pins_port_watch #(.KIND (pins_pkg::BIST_A)) u_pins_a_bist (
  .clk  (A_BIST_CLK),
  .pins ({A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN})
);

bind RM_IHPSG13_2P_256x32_c2_bm_bist pins_port_watch #(.KIND (pins_pkg::PORT_A)) u_pins_a (
  .clk  (A_CLK),
  .pins ({1'b0, A_MEN, A_WEN, A_REN})
);

bind RM_IHPSG13_2P_256x32_c2_bm_bist pins_port_watch #(.KIND (pins_pkg::PORT_B)) u_pins_b (
  .clk  (B_CLK),
  .pins ({1'b0, B_MEN, B_WEN, B_REN})
);

bind RM_IHPSG13_2P_256x32_c2_bm_bist pins_port_watch #(.KIND (pins_pkg::BIST_A)) u_pins_a_bist (
  .clk  (A_BIST_CLK),
  .pins ({A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN})
);

bind RM_IHPSG13_2P_256x32_c2_bm_bist pins_port_watch #(.KIND (pins_pkg::BIST_B)) u_pins_b_bist (
  .clk  (B_BIST_CLK),
  .pins ({B_BIST_EN, B_BIST_MEN, B_BIST_WEN, B_BIST_REN})
);

bind vtl_clkrst pins_reset_watch u_pins_reset (
  .chip_rst_n (rst_n),
  .rst_sync_n ({rst_xfer_smp_n, rst_xfer_core_n, rst_lane_n, rst_dump_n, rst_filt_n})
);

bind vtl_core pins_rtl_mark u_pins_rtl ();

bind SRAM_1P_behavioral_bm_bist pins_cell_fault #(
  .WIDTH        (P_DATA_WIDTH),
  .ADDRESS_BITS (P_ADDR_WIDTH)
) u_pins_fault (
  .clk     (CLK_MUX),
  .men     (MEN_MUX),
  .wen     (WEN_MUX),
  .address (ADDR_MUX),
  .data    (DIN_MUX),
  .memory  (memory)
);
