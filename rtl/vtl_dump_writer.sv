// Dump buffer writer

module vtl_dump_writer
  import vtl_pkg::*;
#(
  parameter int N_LANES = 10
) (
  input  logic                     clk_smp,
  input  logic                     rst_smp_n,
  input  logic                     rst_lane_n,
  input  logic                     rst_dump_n,
  input  logic                     rst_xfer_smp_n,
  input  logic                     quiesce_smp,
  input  logic                     quiesce_dump_smp,

  input  logic                     epoch_tick,
  input  logic [15:0]              epoch_count,

  input  logic [N_LANES-1:0]       dump_request,
  input  logic [N_LANES-1:0]       dump_half,
  input  logic [N_LANES-1:0][31:0] dump_data,
  output logic [3:0]               dump_word,
  output logic [N_LANES-1:0]       dump_ack,

  output logic                     a_men,
  output logic                     a_wen,
  output logic [7:0]               a_addr,
  output logic [31:0]              a_din,

  output logic                     half_toggle,
  output logic                     half_index,
  output logic [15:0]              half_epoch,
  output logic [N_LANES-1:0]       half_written
);

  localparam int LANE_BITS = 4;
  localparam logic [3:0] LAST_WORD = 4'(DUMP_WORDS - 1);

  logic rst_half_n;
  logic rst_queue_n;

  logic                 busy;
  logic [LANE_BITS-1:0] lane;
  logic                 half;
  logic                 found;
  logic [LANE_BITS-1:0] next_lane;
  logic [LANE_BITS-1:0] word_lane;
  logic                 word_half;
  logic                 last_word;
  logic                 issue;

  logic [N_LANES-1:0]   written_mask [2];

  logic                 armed;
  logic                 closing_half;
  logic                 closing_pending;
  logic                 release_half;

  // Reset the half-ready end with every reset of the crossings, and let memory BIST reset only
  // the queue and port A
  assign rst_half_n = rst_smp_n & rst_lane_n & rst_xfer_smp_n;
  assign rst_queue_n = rst_smp_n & rst_lane_n & rst_dump_n;

  // Pick the lowest requesting lane when no record is under way
  always_comb begin
    found = 1'b0;
    next_lane = '0;
    for (int i = N_LANES - 1; i >= 0; i--) begin
      if (dump_request[i]) begin
        found = 1'b1;
        next_lane = LANE_BITS'(i);
      end
    end
  end

  // Issue one word per clock unless a lane or dump buffer reset quiesces the records. The first
  // word of a record goes out in the clock that picks it, and the finished lane's request is gone
  // by the next pick.
  assign word_lane = busy ? lane : next_lane;
  assign word_half = busy ? half : dump_half[next_lane];
  assign last_word = (dump_word == LAST_WORD);
  assign issue = !quiesce_dump_smp && (busy || found);

  always_ff @(posedge clk_smp or negedge rst_queue_n) begin
    if (!rst_queue_n) begin
      busy <= 1'b0;
      lane <= '0;
      half <= 1'b0;
      dump_word <= '0;
    end else if (issue) begin
      busy <= !last_word;
      lane <= word_lane;
      half <= word_half;
      dump_word <= last_word ? 4'd0 : dump_word + 4'd1;
    end
  end

  // Take the request back as its last word is issued
  always_comb begin
    dump_ack = '0;
    if (issue && last_word) begin
      dump_ack[word_lane] = 1'b1;
    end
  end

  // Mark each lane whose record ends in a half, and clear the half that the new epoch fills at
  // its tick. A record that ends in the tick clock belongs to an older epoch, so the clear wins.
  for (genvar h = 0; h < 2; h++) begin : g_mask
    always_ff @(posedge clk_smp or negedge rst_queue_n) begin
      if (!rst_queue_n) begin
        written_mask[h] <= '0;
      end else if (epoch_tick && epoch_count[0] == 1'(h)) begin
        written_mask[h] <= '0;
      end else if (word_half == 1'(h)) begin
        written_mask[h] <= written_mask[h] | dump_ack;
      end
    end
  end

  // Register port A at the macro pins, where every access is a write
  assign a_wen = a_men;

  always_ff @(posedge clk_smp or negedge rst_queue_n) begin
    if (!rst_queue_n) begin
      a_men <= 1'b0;
      a_addr <= '0;
      a_din <= '0;
    end else begin
      a_men <= issue;
      if (issue) begin
        a_addr <= {word_half, 7'(word_lane * DUMP_WORDS) + {3'b0, dump_word}};
        a_din <= dump_data[word_lane];
      end
    end
  end

  // Signal the closing half once none of its dumps is queued. The toggle changes at the edge that
  // writes the last word, which is safe because the core sees it two core clocks later at the earliest.
  assign closing_half = !epoch_count[0];

  always_comb begin
    closing_pending = 1'b0;
    for (int i = 0; i < N_LANES; i++) begin
      if (dump_request[i] && dump_half[i] == closing_half) begin
        closing_pending = 1'b1;
      end
    end
  end

  assign release_half = armed && !quiesce_smp && !closing_pending;

  always_ff @(posedge clk_smp or negedge rst_half_n) begin
    if (!rst_half_n) begin
      armed <= 1'b0;
      half_toggle <= 1'b0;
      half_index <= 1'b0;
      half_epoch <= '0;
      half_written <= '0;
    end else begin
      if (epoch_tick) begin
        armed <= 1'b1;
      end else if (release_half) begin
        armed <= 1'b0;
      end
      if (release_half && !epoch_tick) begin
        half_toggle <= !half_toggle;
        half_index <= closing_half;
        half_epoch <= epoch_count - 16'd1;
        half_written <= written_mask[closing_half];
      end
    end
  end

endmodule
