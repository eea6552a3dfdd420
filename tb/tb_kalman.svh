// Filter cycle model, exact to the bit

  localparam logic [31:0] FP_ONE = 32'h3F80_0000;

  // Filter state of the model
  logic [31:0] k_p [253];
  logic [31:0] k_m [22][22];
  logic [31:0] k_pht [22];
  logic [31:0] k_g [22];
  logic [31:0] k_x [22];
  logic [31:0] k_xs [22];
  logic [31:0] k_lane [MAX_LANES][21];
  logic [31:0] k_rc [MAX_LANES];
  logic [31:0] k_rf [MAX_LANES];
  logic [31:0] k_pp [MAX_LANES];
  logic [31:0] k_code [MAX_LANES];
  logic [31:0] k_carr [MAX_LANES];
  logic [1:0]  k_flags [MAX_LANES];
  bit          k_used [MAX_LANES];
  logic [31:0] k_x_updated [22];
  logic [31:0] k_applied;
  logic [31:0] k_skip;
  int          k_seq;
  int          k_pub;
  bit          k_init;

  // Records that the lane model gave for each collected cycle
  int          record_iq [MAX_EPOCHS][MAX_LANES][6];
  bit          record_known [MAX_EPOCHS][MAX_LANES] = '{default: '{default: 1'b0}};

  function automatic int tri_index(input int i, input int j);
    int row;
    int column;
    row = i < j ? i : j;
    column = i < j ? j : i;
    return row * (45 - row) / 2 + column - row;
  endfunction

  function automatic int modified_column(input int k);
    case (k)
      0: return 3;
      1: return 4;
      2: return 5;
      6: return 7;
      default: return -1;
    endcase
  endfunction

  // The state after the discovery cycle, which only propagates it, and the request to initialize
  function automatic void kalman_start();
    for (int i = 0; i < 22; i++) k_x[i] = filt_word[i];
    for (int k = 0; k < 22; k++) begin
      if (modified_column(k) >= 0) k_x[k] = fp32::fma(filt_word[192], k_x[modified_column(k)], k_x[k]);
    end
    for (int n = 0; n < MAX_LANES; n++) begin
      for (int k = 0; k < 11; k++) k_lane[n][k] = chan_word[n][k];
    end
    k_init = 1'b1;
  endfunction

  // One scalar update with the row of a lane: kind 0 code, 1 frequency
  function automatic bit kalman_update(input int lane, input int kind, input logic [31:0] residual);
    logic [31:0] e [3];
    logic [31:0] z;
    logic [31:0] d;
    logic [31:0] s;
    logic [31:0] y;
    logic [31:0] limit;
    logic [31:0] updated [253];
    int q;
    int base;
    int columns [2];
    int count;
    bit flag;
    for (int k = 0; k < 3; k++) e[k] = k_lane[lane][1 + k];
    q = 8 + int'(k_lane[lane][0]);
    base = kind == 0 ? 0 : 3;

    // Innovation, corrected by the updates so far and clamped
    z = residual;
    for (int k = 0; k < 3; k++) begin
      d = fp32::fms(FP_ONE, k_xs[base + k], k_x[base + k]);
      z = fp32::fma(e[k], d, z);
    end
    d = fp32::fms(FP_ONE, k_xs[kind == 0 ? 6 : 7], k_x[kind == 0 ? 6 : 7]);
    z = fp32::fms(FP_ONE, d, z);
    if (kind == 0) begin
      d = fp32::fms(FP_ONE, k_xs[q], k_x[q]);
      z = fp32::fms(FP_ONE, d, z);
    end
    limit = filt_word[kind == 0 ? 193 : 194];
    if (fp32::key(limit) < fp32::key(z)) z = limit;
    if (fp32::key(z) < fp32::key({~limit[31], limit[30:0]})) z = {~limit[31], limit[30:0]};

    // PHt along the row
    for (int i = 0; i < 22; i++) k_pht[i] = fp32::fms(e[0], k_p[tri_index(i, base)], 32'd0);
    for (int k = 1; k < 3; k++) begin
      for (int i = 0; i < 22; i++) k_pht[i] = fp32::fms(e[k], k_p[tri_index(i, base + k)], k_pht[i]);
    end
    columns[0] = kind == 0 ? 6 : 7;
    columns[1] = q;
    count = kind == 0 ? 2 : 1;
    for (int c = 0; c < count; c++) begin
      for (int i = 0; i < 22; i++) k_pht[i] = fp32::fma(FP_ONE, k_p[tri_index(i, columns[c])], k_pht[i]);
    end

    // Innovation variance and its reciprocal
    s = fp32::fma(filt_word[kind == 0 ? 197 : 198], k_lane[lane][10], 32'd0);
    for (int k = 0; k < 3; k++) s = fp32::fms(e[k], k_pht[base + k], s);
    for (int c = 0; c < count; c++) s = fp32::fma(FP_ONE, k_pht[columns[c]], s);
    y = fp32::recip(s, flag);
    if (flag) return 1'b0;

    // Gain, state and covariance
    for (int i = 0; i < 22; i++) k_g[i] = fp32::fma(y, k_pht[i], 32'd0);
    for (int i = 0; i < 22; i++) k_x[i] = fp32::fma(k_g[i], z, k_x[i]);
    for (int i = 0; i < 22; i++) begin
      for (int j = i; j < 22; j++) updated[tri_index(i, j)] = fp32::fms(k_g[i], k_pht[j], k_p[tri_index(i, j)]);
    end
    k_p = updated;
    return 1'b1;
  endfunction

  // One filter cycle on the records of an epoch
  function automatic void kalman_cycle(input int slot, input logic [31:0] lane_enable);
    logic [31:0] enabled;
    logic [31:0] tag;
    logic [31:0] values [6];
    logic [31:0] power_early;
    logic [31:0] power_late;
    logic [31:0] sum;
    logic [31:0] dc;
    logic [31:0] df;
    logic [31:0] cross_value;
    logic [31:0] dot_value;
    logic [31:0] y;
    logic [31:0] rate;
    logic [31:0] range_now;
    logic [31:0] range_ref;
    logic [31:0] steer;
    logic [31:0] range_end;
    bit flag;
    bit have_dc;
    bit have_df;
    int p;
    int previous;
    int q;

    // Initialize
    if (k_init) begin
      for (int i = 0; i < 22; i++) begin
        for (int j = i; j < 22; j++) k_p[tri_index(i, j)] = (i == j) ? fp32::pass(filt_word[96 + i]) : 32'd0;
      end
      for (int n = 0; n < MAX_LANES; n++) begin
        k_lane[n][13] = 32'd0;
        k_lane[n][14] = 32'd0;
        k_lane[n][15] = 32'd256;
        k_lane[n][18] = 32'd256;
      end
      k_seq = 0;
      // The discovery cycle published half 0, which a restart request keeps, so the
      // initializing cycle writes and publishes half 1
      k_pub = 0;
      k_init = 1'b0;
    end
    k_xs = k_x;
    enabled = lane_enable & 32'((1 << n_lanes) - 1);

    // Discriminators and residuals. A lane's record is used only where the lane model wrote one
    // in the epoch, which is what the dump writer's mask of the half records.
    for (int n = 0; n < MAX_LANES; n++) begin
      k_flags[n] = 2'b00;
      k_rc[n] = 32'd0;
      k_rf[n] = 32'd0;
      k_pp[n] = 32'd0;
      k_code[n] = 32'd0;
      k_carr[n] = 32'd0;
      tag = meas_lane[slot][n][7];
      k_used[n] = enabled[n] && record_known[slot][n] && int'(tag[31:16]) == meas_epoch[slot];
      if (!k_used[n]) continue;
      for (int k = 0; k < 6; k++) values[k] = fp32::from_int(record_iq[slot][n][k]);
      k_pp[n] = fp32::fma(values[3], values[3], fp32::fma(values[2], values[2], 32'd0));
      power_early = fp32::fma(values[1], values[1], fp32::fma(values[0], values[0], 32'd0));
      power_late = fp32::fma(values[5], values[5], fp32::fma(values[4], values[4], 32'd0));
      sum = fp32::fma(FP_ONE, power_late, power_early);
      y = fp32::recip(sum, flag);
      have_dc = !flag;
      if (have_dc) dc = fp32::fma(fp32::fms(FP_ONE, power_late, power_early), y, 32'd0);
      have_df = 1'b0;
      if (k_lane[n][13][8] && ((int'(k_lane[n][13]) + 1) % 256) == int'(tag[15:8])) begin
        cross_value = fp32::fms(k_lane[n][12], values[2], fp32::fma(k_lane[n][11], values[3], 32'd0));
        dot_value = fp32::fma(k_lane[n][12], values[3], fp32::fma(k_lane[n][11], values[2], 32'd0));
        cross_value = {cross_value[31] ^ dot_value[31], cross_value[30:0]};
        y = fp32::recip(k_pp[n], flag);
        have_df = !flag;
        if (have_df) df = fp32::fma(cross_value, y, 32'd0);
      end
      p = int'(tag[0]);
      q = 8 + int'(k_lane[n][0]);
      if (k_lane[n][15 + 3 * p] == {24'd0, tag[7:0]} && have_dc) begin
        k_rc[n] = fp32::fma(filt_word[195], dc, k_lane[n][16 + 3 * p]);
        for (int k = 0; k < 3; k++) k_rc[n] = fp32::fma(k_lane[n][1 + k], k_x[k], k_rc[n]);
        k_rc[n] = fp32::fms(FP_ONE, k_x[6], k_rc[n]);
        k_rc[n] = fp32::fms(FP_ONE, k_x[q], k_rc[n]);
        k_flags[n][0] = 1'b1;
        if (have_df) begin
          k_rf[n] = fp32::fma(k_lane[n][9], df, k_lane[n][17 + 3 * p]);
          k_rf[n] = fp32::fms(FP_ONE, k_lane[n][4], k_rf[n]);
          for (int k = 0; k < 3; k++) k_rf[n] = fp32::fma(k_lane[n][1 + k], k_x[3 + k], k_rf[n]);
          k_rf[n] = fp32::fms(FP_ONE, k_x[7], k_rf[n]);
          k_flags[n][1] = 1'b1;
        end
      end
      k_lane[n][11] = values[2];
      k_lane[n][12] = values[3];
      k_lane[n][13] = {23'd0, 1'b1, tag[15:8]};
    end

    // Scalar updates, code then frequency for every lane
    k_applied = 32'd0;
    for (int n = 0; n < MAX_LANES; n++) begin
      if (k_flags[n][0] && kalman_update(n, 0, k_rc[n])) k_applied[n] = 1'b1;
      if (k_flags[n][1] && kalman_update(n, 1, k_rf[n])) k_applied[16 + n] = 1'b1;
    end
    k_x_updated = k_x;
    k_skip = 32'((1 << n_lanes) - 1) & ~{20'd0, k_applied[11:0]};

    // Propagation of the state and the covariance, then the process noise
    for (int k = 0; k < 22; k++) begin
      if (modified_column(k) >= 0) k_x[k] = fp32::fma(filt_word[192], k_x[modified_column(k)], k_x[k]);
    end
    for (int k = 0; k < 22; k++) begin
      for (int j = 0; j < 22; j++) begin
        k_m[k][j] = modified_column(j) >= 0 ?
                    fp32::fma(filt_word[192], k_p[tri_index(k, modified_column(j))], k_p[tri_index(k, j)]) :
                    fp32::pass(k_p[tri_index(k, j)]);
      end
    end
    for (int i = 0; i < 22; i++) begin
      for (int j = i; j < 22; j++) begin
        k_p[tri_index(i, j)] = modified_column(i) >= 0 ? fp32::fma(filt_word[192], k_m[modified_column(i)][j], k_m[i][j]) :
                                                          fp32::pass(k_m[i][j]);
      end
    end
    for (int i = 0; i < 22; i++) k_p[tri_index(i, i)] = fp32::fma(FP_ONE, filt_word[64 + i], k_p[tri_index(i, i)]);
    k_seq = (k_seq + 1) % 256;

    // Rates for every enabled lane
    for (int n = 0; n < MAX_LANES; n++) begin
      if (!enabled[n]) continue;
      q = 8 + int'(k_lane[n][0]);
      rate = k_lane[n][4];
      for (int k = 0; k < 3; k++) rate = fp32::fms(k_lane[n][1 + k], k_x[3 + k], rate);
      rate = fp32::fma(FP_ONE, k_x[7], rate);
      range_now = k_x[6];
      for (int k = 0; k < 3; k++) range_now = fp32::fms(k_lane[n][1 + k], k_x[k], range_now);
      range_now = fp32::fma(FP_ONE, k_x[q], range_now);
      previous = (k_seq + 255) % 256;
      p = previous % 2;
      range_ref = (k_lane[n][15 + 3 * p] == 32'(previous)) ? k_lane[n][16 + 3 * p] : range_now;
      steer = fp32::fma(filt_word[196], fp32::fms(FP_ONE, range_ref, range_now), rate);
      range_end = fp32::fma(filt_word[192], steer, range_ref);
      k_code[n] = 32'(fp32::to_int(fp32::fma(k_lane[n][6], steer, k_lane[n][5])));
      k_carr[n] = 32'(fp32::to_int(fp32::fma(k_lane[n][8], rate, k_lane[n][7])));
      p = k_seq % 2;
      k_lane[n][15 + 3 * p] = 32'(k_seq);
      k_lane[n][16 + 3 * p] = range_end;
      k_lane[n][17 + 3 * p] = rate;
    end
    k_pub = 1 - k_pub;
  endfunction

  // Serve the model in a process of its own, compiled with optimization like the lane model
  int          kalman_calls = 0;
  int          kalman_served = 0;
  int          kalman_slot;
  logic [31:0] kalman_enable;

  always @(kalman_calls) begin
    if (kalman_slot < 0) kalman_start();
    else kalman_cycle(kalman_slot, kalman_enable);
    kalman_served = kalman_calls;
  end

  task automatic kalman_run(input int slot, input logic [31:0] lane_enable);
    kalman_slot = slot;
    kalman_enable = lane_enable;
    #0.001;
    kalman_calls++;
    wait (kalman_served == kalman_calls);
  endtask

  // Run the model through the collected cycles from the initializing one, and compare every
  // word that the cycles published with it, bit for bit
  task automatic check_filter(input int first_slot, input logic [31:0] lane_enable, output int compared);
    compared = 0;
    kalman_run(-1, lane_enable);
    for (int s = first_slot; s < meas_count; s++) begin
      kalman_run(s, lane_enable);
      check(meas_seq[s] == k_seq, $sformatf("epoch %0d: rate sequence %0d, filter model %0d", meas_epoch[s], meas_seq[s], k_seq));
      check(meas_applied[s] == k_applied, $sformatf("epoch %0d: updates applied %h, filter model %h", meas_epoch[s],
                                                    meas_applied[s], k_applied));
      check(meas_skip[s] == k_skip, $sformatf("epoch %0d: LANE_SKIP %h, filter model %h", meas_epoch[s], meas_skip[s], k_skip));
      check(meas_half[s] == k_pub, $sformatf("epoch %0d: published half %0d, filter model %0d", meas_epoch[s], meas_half[s], k_pub));
      for (int n = 0; n < n_lanes; n++) begin
        check(meas_lane[s][n][5] == k_code[n] && meas_lane[s][n][6] == k_carr[n],
              $sformatf("lane %0d epoch %0d: rate words %h %h, filter model %h %h", n, meas_epoch[s],
                        meas_lane[s][n][5], meas_lane[s][n][6], k_code[n], k_carr[n]));
        compared++;
        check(meas_lane[s][n][0] == k_rc[n] && meas_lane[s][n][1] == k_rf[n] && meas_lane[s][n][2] == k_pp[n],
              $sformatf("lane %0d epoch %0d: residuals %h %h and power %h, filter model %h %h %h", n, meas_epoch[s],
                        meas_lane[s][n][0], meas_lane[s][n][1], meas_lane[s][n][2], k_rc[n], k_rf[n], k_pp[n]));
        compared++;

        // A lane without a record used has zero dump words
        if (k_used[n]) continue;
        check((meas_lane[s][n][3] | meas_lane[s][n][4] | meas_lane[s][n][7]) == 32'd0,
              $sformatf("lane %0d epoch %0d: no record used, yet dump words %h %h and tag %h", n, meas_epoch[s],
                        meas_lane[s][n][3], meas_lane[s][n][4], meas_lane[s][n][7]));
        compared++;
      end
      if (meas_state_read[s]) begin
        for (int i = 0; i < 22; i++) begin
          check(meas_state[s][i] == k_x_updated[i],
                $sformatf("epoch %0d: updated state %0d is %h, filter model %h", meas_epoch[s], i, meas_state[s][i],
                          k_x_updated[i]));
        end
        compared++;
      end
    end
    $display("FILTER %0d cycles from epoch %0d matched the filter model in %0d comparisons", meas_count - first_slot,
             meas_epoch[first_slot], compared);
  endtask
