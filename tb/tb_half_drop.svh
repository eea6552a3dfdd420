// Half ready dropped during a filter cycle

  // A cycle must be seen busy within this time of the tick that closes its epoch, and no tick
  // may fall this close to the end of a cycle or to a write of FILT_RUN, so that every tick is
  // plainly inside or outside a cycle
  localparam real DROP_MARGIN_NS = 50000.0;

  // BIST runs at the core clock of the specification
  localparam real DROP_BIST_PERIOD_NS = 7.1428;

  // Ticks seen at epoch_irq since the last chip reset: entry k - 1 opens epoch k
  realtime drop_ticks [$];
  bit      drop_irq_high = 1'b0;

  // Host view: FILT_RUN as last written, the tick at which a half ready was first dropped since
  // STATUS[6] was last cleared (negative for none), and the epochs of each stretch
  bit          drop_filt_run = 1'b0;
  realtime     drop_filt_run_time = 0;
  realtime     drop_at = -1.0;
  realtime     drop_last_issued = 0;
  realtime     drop_last_clear = 0;
  bit          drop_flag_seen = 1'b0;
  bit          drop_pub_valid = 1'b0;
  bit          drop_pub_half = 1'b0;
  logic [31:0] drop_status;
  int          drop_published [$];
  int          drop_dropped [$];
  int          drop_discarded [$];

  always @(posedge fe_clk) begin : drop_tick_watch
    if (epoch_irq === 1'b1 && !drop_irq_high) drop_ticks.push_back($realtime);
    drop_irq_high = (epoch_irq === 1'b1);
  end

  // Epoch opened by the latest tick at or before a time
  function automatic int drop_epoch_at(input realtime at);
    int count;
    count = 0;
    foreach (drop_ticks[k]) begin
      if (drop_ticks[k] <= at) count++;
    end
    return count;
  endfunction

  task automatic drop_ctrl(input logic [31:0] value);
    spi_write(REG_CTRL, value);
    drop_filt_run = value[0];
    drop_filt_run_time = edge64_time;
  endtask

  // Judge the flag of the last STATUS read: clear until a half ready is dropped, set from shortly
  // after the tick of the dropped one. A read issued within the margin after that tick may show either.
  task automatic drop_judge(input string what);
    if ($isunknown(drop_status)) begin
      fail($sformatf("%s: STATUS read %h, which has unknown bits", what, drop_status));
      return;
    end
    if (!drop_status[ST_HALF_DROPPED]) begin
      drop_last_clear = edge16_time;
      drop_flag_seen = 1'b0;
    end else if (!drop_flag_seen && drop_at >= 0.0) begin
      drop_flag_seen = 1'b1;
      $display("DROP %s: STATUS[6] read clear at %.1f us and set at %.1f us, the dropped half ready's tick at %.1f us",
               what, drop_last_clear / 1000.0, edge16_time / 1000.0, drop_at / 1000.0);
    end
    if (drop_at < 0.0) begin
      check(!drop_status[ST_HALF_DROPPED],
            $sformatf("%s: STATUS[6] set at %.1f us with no half ready dropped since it was cleared", what,
                      edge16_time / 1000.0));
    end else if (edge16_time > drop_at + DROP_MARGIN_NS) begin
      check(drop_status[ST_HALF_DROPPED],
            $sformatf("%s: STATUS[6] clear at %.1f us, %.1f us after the tick of the dropped half ready", what,
                      edge16_time / 1000.0, (edge16_time - drop_at) / 1000.0));
    end
  endtask

  task automatic drop_read(input string what);
    spi_read(REG_STATUS, drop_status);
    drop_last_issued = edge16_time;
    drop_judge(what);
  endtask

  // Sort the ticks that came while a cycle ran: each drops the half ready of the epoch that it
  // closes, or discards it with FILT_RUN clear
  task automatic drop_sort_ticks(input string what, input int epoch, inout int sorted);
    for (int k = sorted; k < drop_ticks.size(); k++) begin
      if (drop_ticks[k] - drop_filt_run_time < DROP_MARGIN_NS) begin
        fail($sformatf("%s: case not reached, FILT_RUN was written at %.1f us, too close to the tick at %.1f us", what,
                       drop_filt_run_time / 1000.0, drop_ticks[k] / 1000.0));
      end else if (drop_filt_run) begin
        drop_dropped.push_back(k);
        if (drop_at < 0.0) drop_at = drop_ticks[k];
        $display("DROP %s: half ready of epoch %0d arrived at %.1f us while the cycle of epoch %0d ran", what, k,
                 drop_ticks[k] / 1000.0, epoch);
      end else begin
        drop_discarded.push_back(k);
        $display("DROP %s: half ready of epoch %0d arrived at %.1f us with FILT_RUN clear while the cycle of epoch %0d ran",
                 what, k, drop_ticks[k] / 1000.0, epoch);
      end
    end
    sorted = drop_ticks.size();
  endtask

  // Watch one filter cycle from the host. It must start just after a tick, and not after the end
  // of the cycle before, and hold STATUS[31:16] while it runs. At its end MEAS_PUB and
  // STATUS[31:16] give the epoch that the tick closed. With clear_run set, FILT_RUN is cleared as
  // soon as the cycle is seen; with until_flag set, the watch stops once STATUS[6] reads set.
  task automatic drop_watch_cycle(input string what, input bit clear_run, input bit until_flag, output int epoch);
    realtime idle_issued;
    realtime first_busy;
    realtime last_busy;
    realtime end_issued;
    realtime tick;
    logic [31:0] data;
    logic [15:0] completed;
    int sorted;
    int reads;
    epoch = -1;

    // Wait for the start, judging the flag on every read
    reads = 0;
    idle_issued = drop_last_issued;
    do begin
      drop_read(what);
      reads++;
      if (!drop_status[ST_BUSY]) idle_issued = edge16_time;
    end while (!drop_status[ST_BUSY] && reads < 400);
    if (!drop_status[ST_BUSY]) begin
      fail($sformatf("%s: no filter cycle started within %0d STATUS reads", what, reads));
      return;
    end
    first_busy = edge16_time;
    completed = drop_status[31:16];

    // A cycle started by a kept half ready follows the end of the one before, not a tick
    epoch = drop_epoch_at(first_busy) - 1;
    if (epoch < 0 || drop_ticks[epoch] < idle_issued - DROP_MARGIN_NS) begin
      fail($sformatf("%s: a filter cycle started between %.1f and %.1f us with no tick since %.1f us", what,
                     idle_issued / 1000.0, first_busy / 1000.0, epoch < 0 ? 0.0 : drop_ticks[epoch] / 1000.0));
      return;
    end
    tick = drop_ticks[epoch];
    check(first_busy - tick < DROP_MARGIN_NS,
          $sformatf("%s: cycle first seen busy %.1f us after the tick", what, (first_busy - tick) / 1000.0));
    $display("DROP %s: cycle of epoch %0d seen %.1f us after the tick at %.1f us", what, epoch,
             (first_busy - tick) / 1000.0, tick / 1000.0);
    if (clear_run) begin
      drop_ctrl(CTRL_IRQ_EN);
      $display("DROP %s: FILT_RUN cleared at %.1f us", what, drop_filt_run_time / 1000.0);
    end

    // Follow the cycle to its end
    sorted = epoch + 1;
    last_busy = first_busy;
    reads = 0;
    while (reads < 400) begin
      spi_read(REG_STATUS, drop_status);
      drop_last_issued = edge16_time;
      drop_sort_ticks(what, epoch, sorted);
      drop_judge(what);
      reads++;
      if (!drop_status[ST_BUSY]) break;
      last_busy = edge16_time;
      check(drop_status[31:16] == completed,
            $sformatf("%s: STATUS epoch went from %0d to %0d while STATUS[2] stayed set, so a cycle followed at once",
                      what, completed, drop_status[31:16]));
      if (until_flag && drop_status[ST_HALF_DROPPED] && drop_at >= 0.0) return;
    end
    if (drop_status[ST_BUSY]) begin
      fail($sformatf("%s: the cycle of epoch %0d did not end within %0d STATUS reads", what, epoch, reads));
      return;
    end
    end_issued = edge16_time;
    foreach (drop_ticks[k]) begin
      if (drop_ticks[k] > last_busy - DROP_MARGIN_NS && drop_ticks[k] < end_issued + DROP_MARGIN_NS) begin
        fail($sformatf("%s: case not reached, the cycle of epoch %0d ended within the margin of the tick at %.1f us",
                       what, epoch, drop_ticks[k] / 1000.0));
      end
    end

    // The end publishes the epoch of the cycle, and FILT_CYCLES fits the busy window
    check(drop_status[31:16] == 16'(epoch),
          $sformatf("%s: STATUS gives epoch %0d after the cycle of epoch %0d", what, drop_status[31:16], epoch));
    spi_read(REG_MEAS_PUB, data);
    check(data[1] && data[31:16] == 16'(epoch) && (!drop_pub_valid || data[0] != drop_pub_half),
          $sformatf("%s: MEAS_PUB %h after the cycle of epoch %0d, the half published before was %0d", what, data,
                    epoch, drop_pub_half));
    drop_pub_valid = data[1];
    drop_pub_half = data[0];
    spi_read(REG_FILT_CYCLES, data);
    check(real'(data) * core_period > last_busy - first_busy - 2000.0 &&
          real'(data) * core_period < end_issued - idle_issued + 2000.0,
          $sformatf("%s: FILT_CYCLES %0d (%.1f us) outside the busy window seen in STATUS, %.1f to %.1f us", what, data,
                    real'(data) * core_period / 1000.0, (last_busy - first_busy) / 1000.0,
                    (end_issued - idle_issued) / 1000.0));
    drop_published.push_back(epoch);
    $display("DROP %s: cycle of epoch %0d published, FILT_CYCLES %0d (%.1f us)", what, epoch, data,
             real'(data) * core_period / 1000.0);
  endtask

  // Each cycle of a stretch published its own epoch, and no dropped or discarded epoch was
  // published. The expected lists show that the stretch reached its case.
  task automatic drop_check_stretch(input string what, input int published [$], input int dropped [$],
                                    input int discarded [$]);
    string text;
    text = "";
    foreach (drop_published[i]) text = {text, $sformatf(" %0d", drop_published[i])};
    text = {text, ", dropped"};
    foreach (drop_dropped[i]) text = {text, $sformatf(" %0d", drop_dropped[i])};
    text = {text, ", discarded"};
    foreach (drop_discarded[i]) text = {text, $sformatf(" %0d", drop_discarded[i])};
    $display("DROP %s: published%s", what, text);
    foreach (drop_published[i]) begin
      foreach (drop_dropped[j]) begin
        check(drop_published[i] != drop_dropped[j],
              $sformatf("%s: epoch %0d was published although its half ready was dropped", what, drop_dropped[j]));
      end
    end
    check(drop_published == published && drop_dropped == dropped && drop_discarded == discarded,
          $sformatf("%s: published%s, not as planned", what, text));
    drop_published.delete();
    drop_dropped.delete();
    drop_discarded.delete();
  endtask

  // Read STATUS with the flag set, as the state before a clear
  task automatic drop_expect_flag(input string what);
    drop_read(what);
    check(drop_at >= 0.0 && drop_status[ST_HALF_DROPPED],
          $sformatf("%s: STATUS[6] not set before the clear, STATUS %h", what, drop_status));
  endtask

  // Run BIST at the specification's core clock, then return to the slowed one
  task automatic drop_bist();
    real slow_core;
    real slow_sclk;
    int waited;
    slow_core = core_period;
    slow_sclk = sclk_period;
    core_period = DROP_BIST_PERIOD_NS;
    sclk_period = SCLK_PERIOD_NS;
    mbist_en = 1'b1;
    waited = 0;
    while (mbist_done !== 1'b1 && waited < 24000) begin
      @(posedge clk_core);
      waited++;
    end
    check(mbist_done === 1'b1 && mbist_fail === 1'b0,
          $sformatf("BIST: mbist_done %b mbist_fail %b after %0d core cycles", mbist_done, mbist_fail, waited));
    mbist_en = 1'b0;
    core_period = slow_core;
    sclk_period = slow_sclk;
    $display("DROP BIST run done after %0d core cycles at %.1f us", waited, $realtime / 1000.0);
    wait_status(ST_FILT_RST, 1'b0, 20, "filter reset release after BIST");
  endtask

  task automatic run_half_drop();
    int epoch;
    watchdog_ns = 20.0e6;
    half_drop_expected = 1'b1;

    // A register read must be answered within about 13 SCLK periods, which is 6 core cycles
    // at most, so SCLK runs no faster than the slowed core clock
    if (sclk_period < core_period) sclk_period = core_period;
    $display("DROP clk_core %.1f ns, SCLK %.1f ns", core_period, sclk_period);
    power_up();
    drop_ticks.delete();
    expect_read(REG_ID, CHIP_ID, "ID of revision B");
    drop_read("after power-up");

    // A cycle that outlasts an epoch drops the half ready of the next tick and sets the flag
    drop_ctrl(CTRL_IRQ_EN | CTRL_FILT_RUN);
    drop_watch_cycle("first cycle", 1'b0, 1'b0, epoch);
    drop_watch_cycle("cycle after the drop", 1'b0, 1'b0, epoch);
    drop_check_stretch("first stretch", '{0, 2}, '{1, 3}, '{});

    // A filter reset clears it
    drop_expect_flag("before the filter reset");
    host_reset(CTRL_FILT_RST, CTRL_IRQ_EN | CTRL_FILT_RUN);
    drop_at = -1.0;
    drop_pub_valid = 1'b0;
    drop_read("after the filter reset");
    expect_read(REG_MEAS_PUB, 32'd0, "MEAS_PUB after the filter reset");

    // A half ready that comes during a cycle with FILT_RUN clear does not set it
    drop_watch_cycle("cycle that clears FILT_RUN", 1'b1, 1'b0, epoch);
    drop_ctrl(CTRL_IRQ_EN | CTRL_FILT_RUN);
    drop_watch_cycle("cycle after FILT_RUN is set again", 1'b0, 1'b0, epoch);
    drop_check_stretch("after the filter reset", '{4, 6}, '{7}, '{5});

    // A BIST run clears it
    drop_expect_flag("before the BIST run");
    drop_ctrl(CTRL_IRQ_EN);
    drop_bist();
    drop_at = -1.0;
    drop_pub_valid = 1'b0;
    drop_read("after the BIST run");
    drop_ctrl(CTRL_IRQ_EN | CTRL_FILT_RUN);
    drop_watch_cycle("cycle after the BIST run", 1'b0, 1'b1, epoch);

    // The chip reset clears it
    drop_expect_flag("before the chip reset");
    chip_reset(RST_N_MIN_NS);
    drop_ticks.delete();
    drop_at = -1.0;
    sample_cycles(4);
    expect_read(REG_STATUS, 32'd0, "STATUS after the chip reset");
    expect_read(REG_ID, CHIP_ID, "ID after the chip reset");
  endtask
