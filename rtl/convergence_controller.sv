module convergence_controller (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_open,

  input  logic             desc_valid,
  output logic             desc_ready,
  input  logic [82:0]      desc_data,

  output logic             res_valid,
  input  logic             res_ready,
  output logic [127:0]     res_data,

  output logic             start,
  output logic             start_slot,
  output logic [31:0]      m11,
  output logic [31:0]      m12,
  output logic [31:0]      m21,
  output logic [31:0]      m22,
  output logic [31:0]      tx,
  output logic [31:0]      ty,
  input  logic             warp_busy,
  input  logic             issue_done,
  input  logic             sample_issued,
  output logic [15:0]      gain0,
  output logic [15:0]      gain1,
  output logic [13:0]      bias0,
  output logic [13:0]      bias1,

  input  logic             snap_take,
  input  logic             done,
  input  logic             done_slot,
  input  logic             fail,
  input  logic [191:0]     inc,

  output logic [1:0]       req_open,
  output logic [1:0][2:0]  req_seq,
  input  logic [1:0]       load_busy,
  input  logic [1:0]       load_done,
  input  logic [1:0]       load_error,
  input  logic             patch_write,

  input  logic [23:0]      thresh,
  input  logic [7:0]       iter_limit,
  input  logic             restart,

  input  logic             bist_armed,
  input  logic             bist_running,
  output logic             idle,

  output logic [1:0]       slot_busy,
  output logic             quarantine,
  output logic [15:0]      solve_cycles,
  output logic [31:0]      iter_count,
  output logic [15:0]      stall_max
);

  typedef enum logic [3:0] {
    FREE,
    REQUEST,
    LOAD,
    CHECK_WAIT,
    CHECK_NOW,
    CHECKING,
    READY,
    SAMPLE,
    SOLVE,
    STEP,
    REPORT
  } slot_state_t;

  localparam logic [1:0] KIND_REQUEST = 2'd0;
  localparam logic [1:0] KIND_TRACKED = 2'd1;
  localparam logic [1:0] KIND_LOST = 2'd2;

  localparam logic [1:0] LOST_PIVOT = 2'd0;
  localparam logic [1:0] LOST_WINDOW = 2'd1;
  localparam logic [1:0] LOST_LIMIT = 2'd2;
  localparam logic [1:0] LOST_LOAD = 2'd3;

  localparam logic [31:0] ONE = 32'h0001_0000;
  localparam logic [15:0] GAIN_ONE = 16'd16384;
  localparam logic [15:0] ORIGIN_OFFSET = 16'd15;
  localparam logic [37:0] PATCH_LIMIT = 38'd31 << 16;

  slot_state_t [1:0]       state_q;
  slot_state_t [1:0]       state_next;
  logic [1:0][31:0]        m11_q;
  logic [1:0][31:0]        m12_q;
  logic [1:0][31:0]        m21_q;
  logic [1:0][31:0]        m22_q;
  logic [1:0][31:0]        tx_q;
  logic [1:0][31:0]        ty_q;
  logic [1:0][15:0]        ox_q;
  logic [1:0][15:0]        oy_q;
  logic [1:0][15:0]        gain_q;
  logic [1:0][13:0]        bias_q;
  logic [1:0][2:0]         level_q;
  logic [1:0][7:0]         iter_q;
  logic [1:0][15:0]        id_q;
  logic [1:0][2:0]         seq_q;
  logic [1:0][1:0]         kind_q;
  logic [1:0][1:0]         reason_q;

  logic                    desc_ready_q;
  logic                    quarantine_q;
  logic                    res_valid_q;
  logic                    res_slot_q;
  logic [127:0]            res_data_q;
  logic [1:0]              req_open_q;
  logic                    last_start_q;
  logic                    chk_valid_q;
  logic                    chk_slot_q;
  logic signed [32:0]      chk_sum_x_q;
  logic signed [32:0]      chk_dif_x_q;
  logic signed [32:0]      chk_sum_y_q;
  logic signed [32:0]      chk_dif_y_q;
  logic [15:0]             solve_count_q;
  logic [15:0]             solve_cycles_q;
  logic [31:0]             iter_count_q;
  logic                    stall_open_q;
  logic [15:0]             stall_count_q;
  logic [15:0]             stall_max_q;

  // descriptor fields
  logic                    desc_accept;
  logic                    desc_slot;
  logic [31:0]             desc_px;
  logic [31:0]             desc_py;

  assign desc_accept = desc_valid && desc_ready_q;
  assign desc_slot = state_q[0] != FREE;
  assign desc_px = desc_data[31:0];
  assign desc_py = desc_data[63:32];

  // result port
  logic                    res_accept;
  logic [1:0]              pending;
  logic                    res_load;
  logic                    res_pick;

  assign res_accept = res_valid_q && res_ready;

  for (genvar s = 0; s < 2; s++) begin : g_pending
    assign pending[s] = (state_q[s] == REQUEST || state_q[s] == REPORT) && !(res_valid_q && res_slot_q == 1'(s));
  end

  assign res_load = !res_valid_q && pending != 2'b00;
  assign res_pick = !pending[0];

  // record of the picked slot
  logic [15:0]             rec_pxh;
  logic [15:0]             rec_pyh;
  logic [127:0]            record;

  assign rec_pxh = ox_q[res_pick] + tx_q[res_pick][31:16];
  assign rec_pyh = oy_q[res_pick] + ty_q[res_pick][31:16];

  always_comb begin
    record = '0;
    record[1:0] = kind_q[res_pick];
    record[2] = res_pick;
    record[5:3] = level_q[res_pick];
    record[31:16] = id_q[res_pick];
    if (kind_q[res_pick] == KIND_REQUEST) begin
      record[11:8] = {res_pick, seq_q[res_pick]};
      record[47:32] = ox_q[res_pick];
      record[63:48] = oy_q[res_pick];
    end else begin
      record[7:6] = kind_q[res_pick] == KIND_LOST ? reason_q[res_pick] : 2'd0;
      record[47:32] = tx_q[res_pick][15:0];
      record[63:48] = rec_pxh;
      record[79:64] = ty_q[res_pick][15:0];
      record[95:80] = rec_pyh;
      record[103:96] = iter_q[res_pick];
      record[119:104] = gain_q[res_pick];
    end
  end

  always_ff @(posedge clk) begin
    if (!port_open) begin
      res_valid_q <= 1'b0;
    end else if (res_load) begin
      res_valid_q <= 1'b1;
    end else if (res_accept) begin
      res_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (res_load) begin
      res_slot_q <= res_pick;
      res_data_q <= record;
    end
  end

  assign res_valid = res_valid_q;
  assign res_data = res_data_q;

  // a request is outstanding from the cycle after its record is taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_open_q <= 2'b00;
    end else begin
      for (int s = 0; s < 2; s++) begin
        req_open_q[s] <= res_accept && res_slot_q == 1'(s) && state_q[s] == REQUEST;
      end
    end
  end

  assign req_open = req_open_q;
  assign req_seq = seq_q;

  // patch check, stage one: the matrix sums of the entering slot
  logic [1:0]              chk_enter;
  logic                    chk_go;
  logic                    chk_slot;
  logic signed [32:0]      chk_sum_x;
  logic signed [32:0]      chk_dif_x;
  logic signed [32:0]      chk_sum_y;
  logic signed [32:0]      chk_dif_y;

  always_comb begin
    chk_enter = 2'b00;
    if (state_q[0] == CHECK_NOW) begin
      chk_enter[0] = 1'b1;
    end else if (state_q[1] == CHECK_NOW) begin
      chk_enter[1] = 1'b1;
    end else if (state_q[0] == CHECK_WAIT) begin
      chk_enter[0] = 1'b1;
    end else if (state_q[1] == CHECK_WAIT) begin
      chk_enter[1] = 1'b1;
    end
  end

  assign chk_go = chk_enter != 2'b00;
  assign chk_slot = chk_enter[1];
  assign chk_sum_x = $signed({m11_q[chk_slot][31], m11_q[chk_slot]}) + $signed({m12_q[chk_slot][31], m12_q[chk_slot]});
  assign chk_dif_x = $signed({m11_q[chk_slot][31], m11_q[chk_slot]}) - $signed({m12_q[chk_slot][31], m12_q[chk_slot]});
  assign chk_sum_y = $signed({m21_q[chk_slot][31], m21_q[chk_slot]}) + $signed({m22_q[chk_slot][31], m22_q[chk_slot]});
  assign chk_dif_y = $signed({m21_q[chk_slot][31], m21_q[chk_slot]}) - $signed({m22_q[chk_slot][31], m22_q[chk_slot]});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chk_valid_q <= 1'b0;
    end else begin
      chk_valid_q <= chk_go;
    end
  end

  always_ff @(posedge clk) begin
    if (chk_go) begin
      chk_slot_q <= chk_slot;
      chk_sum_x_q <= chk_sum_x;
      chk_dif_x_q <= chk_dif_x;
      chk_sum_y_q <= chk_sum_y;
      chk_dif_y_q <= chk_dif_y;
    end
  end

  // stage two: every warped corner inside the patch
  logic signed [37:0]      corner_tx;
  logic signed [37:0]      corner_ty;
  logic signed [37:0]      offset [4];
  logic signed [37:0]      corner [8];
  logic                    window_ok;

  assign corner_tx = 38'($signed(tx_q[chk_slot_q]));
  assign corner_ty = 38'($signed(ty_q[chk_slot_q]));
  assign offset[0] = 38'(chk_sum_x_q) * 38'sd10;
  assign offset[1] = 38'(chk_dif_x_q) * 38'sd10;
  assign offset[2] = 38'(chk_sum_y_q) * 38'sd10;
  assign offset[3] = 38'(chk_dif_y_q) * 38'sd10;
  assign corner[0] = corner_tx + offset[0];
  assign corner[1] = corner_tx - offset[0];
  assign corner[2] = corner_tx + offset[1];
  assign corner[3] = corner_tx - offset[1];
  assign corner[4] = corner_ty + offset[2];
  assign corner[5] = corner_ty - offset[2];
  assign corner[6] = corner_ty + offset[3];
  assign corner[7] = corner_ty - offset[3];

  always_comb begin
    window_ok = 1'b1;
    for (int k = 0; k < 8; k++) begin
      if (corner[k] < 38'sd0 || corner[k] >= $signed(PATCH_LIMIT)) begin
        window_ok = 1'b0;
      end
    end
  end

  // sampler
  logic [1:0]              ready;
  logic                    sampler_free;

  for (genvar s = 0; s < 2; s++) begin : g_ready
    assign ready[s] = state_q[s] == READY;
  end

  // the next iteration may start in the cycle that ends the last one
  assign sampler_free = (state_q[0] != SAMPLE && state_q[1] != SAMPLE) || issue_done;
  assign start = sampler_free && ready != 2'b00;
  assign start_slot = (ready == 2'b11) ? !last_start_q : ready[1];
  assign m11 = m11_q[start_slot];
  assign m12 = m12_q[start_slot];
  assign m21 = m21_q[start_slot];
  assign m22 = m22_q[start_slot];
  assign tx = tx_q[start_slot];
  assign ty = ty_q[start_slot];
  assign gain0 = gain_q[0];
  assign gain1 = gain_q[1];
  assign bias0 = bias_q[0];
  assign bias1 = bias_q[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_start_q <= 1'b1;
    end else if (start) begin
      last_start_q <= start_slot;
    end
  end

  // update from the solver
  logic signed [23:0]      delta [8];
  logic [31:0]             upd_m11;
  logic [31:0]             upd_m12;
  logic [31:0]             upd_tx;
  logic [31:0]             upd_m21;
  logic [31:0]             upd_m22;
  logic [31:0]             upd_ty;
  logic [15:0]             upd_gain;
  logic [13:0]             upd_bias;
  logic [24:0]             abs_dtx;
  logic [24:0]             abs_dty;
  logic                    converged;
  logic [8:0]              iter_next;
  logic                    limit_reached;

  for (genvar k = 0; k < 8; k++) begin : g_delta
    assign delta[k] = inc[24 * k +: 24];
  end

  // The patch check keeps every matrix and translation term below 2^21 before
  // an update, and an increment is below 2^23, so these sums cannot reach the
  // 32-bit limits and need no saturation.
  assign upd_m11 = m11_q[done_slot] + 32'(delta[0]);
  assign upd_m12 = m12_q[done_slot] + 32'(delta[1]);
  assign upd_tx = tx_q[done_slot] + 32'(delta[2]);
  assign upd_m21 = m21_q[done_slot] + 32'(delta[3]);
  assign upd_m22 = m22_q[done_slot] + 32'(delta[4]);
  assign upd_ty = ty_q[done_slot] + 32'(delta[5]);

  logic signed [24:0]      gain_sum;
  logic signed [24:0]      bias_sum;

  assign gain_sum = $signed({9'd0, gain_q[done_slot]}) + 25'(delta[6]);
  assign bias_sum = 25'($signed(bias_q[done_slot])) + 25'(delta[7]);

  always_comb begin
    upd_gain = gain_sum[15:0];
    if (gain_sum < 25'sd0) begin
      upd_gain = 16'd0;
    end
    if (gain_sum > 25'sd65535) begin
      upd_gain = 16'hFFFF;
    end
    upd_bias = bias_sum[13:0];
    if (bias_sum < -25'sd8192) begin
      upd_bias = 14'h2000;
    end
    if (bias_sum > 25'sd8191) begin
      upd_bias = 14'h1FFF;
    end
  end

  assign abs_dtx = delta[2][23] ? 25'd0 - 25'(delta[2]) : 25'(delta[2]);
  assign abs_dty = delta[5][23] ? 25'd0 - 25'(delta[5]) : 25'(delta[5]);
  assign converged = abs_dtx < {1'b0, thresh} && abs_dty < {1'b0, thresh};
  assign iter_next = {1'b0, iter_q[done_slot]} + 9'd1;
  assign limit_reached = iter_next >= {1'b0, iter_limit};

  // slot events
  logic [1:0]              solved;

  for (genvar s = 0; s < 2; s++) begin : g_solved
    assign solved[s] = done && done_slot == 1'(s) && state_q[s] == SOLVE;
  end

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      state_next[s] = state_q[s];
      case (state_q[s])
        FREE: begin
          if (desc_accept && desc_slot == 1'(s)) begin
            state_next[s] = REQUEST;
          end
        end
        REQUEST: begin
          if (res_accept && res_slot_q == 1'(s)) begin
            state_next[s] = LOAD;
          end
        end
        LOAD: begin
          if (load_done[s]) begin
            state_next[s] = CHECK_WAIT;
          end
          if (load_error[s]) begin
            state_next[s] = REPORT;
          end
        end
        CHECK_WAIT,
        CHECK_NOW: begin
          if (chk_enter[s]) begin
            state_next[s] = CHECKING;
          end
        end
        CHECKING: begin
          if (chk_valid_q && chk_slot_q == 1'(s)) begin
            state_next[s] = window_ok ? READY : REPORT;
          end
        end
        READY: begin
          if (start && start_slot == 1'(s)) begin
            state_next[s] = SAMPLE;
          end
        end
        SAMPLE: begin
          if (issue_done) begin
            state_next[s] = SOLVE;
          end
        end
        SOLVE: begin
          if (solved[s]) begin
            if (fail) begin
              state_next[s] = REPORT;
            end else if (converged) begin
              state_next[s] = level_q[s] == 3'd0 ? REPORT : STEP;
            end else if (limit_reached) begin
              state_next[s] = REPORT;
            end else begin
              state_next[s] = CHECK_NOW;
            end
          end
        end
        STEP: begin
          state_next[s] = REQUEST;
        end
        REPORT: begin
          if (res_accept && res_slot_q == 1'(s)) begin
            state_next[s] = FREE;
          end
        end
        default: begin
          state_next[s] = FREE;
        end
      endcase
    end
  end

  // slot registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= {FREE, FREE};
      seq_q <= {3'd7, 3'd7};
    end else begin
      state_q <= state_next;
      for (int s = 0; s < 2; s++) begin
        if ((state_q[s] == FREE && state_next[s] == REQUEST) || state_q[s] == STEP) begin
          seq_q[s] <= seq_q[s] + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (desc_accept && desc_slot == 1'(s)) begin
        m11_q[s] <= ONE;
        m12_q[s] <= 32'd0;
        m21_q[s] <= 32'd0;
        m22_q[s] <= ONE;
        tx_q[s] <= {ORIGIN_OFFSET, desc_px[15:0]};
        ty_q[s] <= {ORIGIN_OFFSET, desc_py[15:0]};
        ox_q[s] <= desc_px[31:16] - ORIGIN_OFFSET;
        oy_q[s] <= desc_py[31:16] - ORIGIN_OFFSET;
        gain_q[s] <= GAIN_ONE;
        bias_q[s] <= 14'd0;
        level_q[s] <= desc_data[82:80];
        iter_q[s] <= 8'd0;
        id_q[s] <= desc_data[79:64];
        kind_q[s] <= KIND_REQUEST;
      end

      if (solved[s] && !fail) begin
        m11_q[s] <= upd_m11;
        m12_q[s] <= upd_m12;
        m21_q[s] <= upd_m21;
        m22_q[s] <= upd_m22;
        tx_q[s] <= upd_tx;
        ty_q[s] <= upd_ty;
        gain_q[s] <= upd_gain;
        bias_q[s] <= upd_bias;
        iter_q[s] <= iter_next[7:0];
      end

      if (solved[s]) begin
        kind_q[s] <= (!fail && converged) ? KIND_TRACKED : KIND_LOST;
        reason_q[s] <= fail ? LOST_PIVOT : LOST_LIMIT;
      end

      // one level down: the position doubles and the patch is centred again
      if (state_q[s] == STEP) begin
        ox_q[s] <= {ox_q[s][14:0] + tx_q[s][30:16], tx_q[s][15]} - ORIGIN_OFFSET;
        oy_q[s] <= {oy_q[s][14:0] + ty_q[s][30:16], ty_q[s][15]} - ORIGIN_OFFSET;
        tx_q[s] <= {ORIGIN_OFFSET, tx_q[s][14:0], 1'b0};
        ty_q[s] <= {ORIGIN_OFFSET, ty_q[s][14:0], 1'b0};
        level_q[s] <= level_q[s] - 3'd1;
        iter_q[s] <= 8'd0;
        kind_q[s] <= KIND_REQUEST;
      end

      if (state_q[s] == LOAD && load_error[s]) begin
        kind_q[s] <= KIND_LOST;
        reason_q[s] <= LOST_LOAD;
      end

      if (state_q[s] == CHECKING && chk_valid_q && chk_slot_q == 1'(s)) begin
        kind_q[s] <= KIND_LOST;
        reason_q[s] <= LOST_WINDOW;
      end
    end
  end

  // descriptor port and quarantine
  logic                    quarantine_next;

  assign quarantine_next = quarantine_q && !restart;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quarantine_q <= 1'b1;
    end else begin
      quarantine_q <= quarantine_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!port_open) begin
      desc_ready_q <= 1'b0;
    end else begin
      desc_ready_q <= (state_next[0] == FREE || state_next[1] == FREE) && !quarantine_next && !bist_armed && !bist_running;
    end
  end

  assign desc_ready = desc_ready_q;
  assign quarantine = quarantine_q;

  // both slots empty, no load, and no descriptor can arrive this cycle
  assign idle = state_q[0] == FREE && state_q[1] == FREE && load_busy == 2'b00 && !desc_ready_q;

  for (genvar s = 0; s < 2; s++) begin : g_busy
    assign slot_busy[s] = state_q[s] != FREE;
  end

  // solve time, iterations and the longest load stall
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      solve_count_q <= 16'd0;
      solve_cycles_q <= 16'd0;
      iter_count_q <= 32'd0;
    end else begin
      solve_count_q <= snap_take ? 16'd1 : solve_count_q + 16'd1;
      if (done) begin
        solve_cycles_q <= solve_count_q + 16'd1;
      end
      if (solved != 2'b00 && !fail) begin
        iter_count_q <= iter_count_q + 32'd1;
      end
    end
  end

  // A stall window opens at the first patch write of a load and closes at the
  // first sample issued once no load is running. Overlapping loads share one.
  logic                    stall_cycle;
  logic                    stall_close;

  assign stall_cycle = warp_busy && patch_write;
  assign stall_close = stall_open_q && sample_issued && load_busy == 2'b00;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall_open_q <= 1'b0;
      stall_count_q <= 16'd0;
      stall_max_q <= 16'd0;
    end else begin
      if (patch_write) begin
        stall_open_q <= 1'b1;
      end else if (stall_close) begin
        stall_open_q <= 1'b0;
      end
      if (!stall_open_q && !patch_write) begin
        stall_count_q <= 16'd0;
      end else if (stall_cycle) begin
        stall_count_q <= stall_count_q + 16'd1;
      end
      if (stall_close && stall_count_q > stall_max_q) begin
        stall_max_q <= stall_count_q;
      end
    end
  end

  assign solve_cycles = solve_cycles_q;
  assign iter_count = iter_count_q;
  assign stall_max = stall_max_q;

endmodule
