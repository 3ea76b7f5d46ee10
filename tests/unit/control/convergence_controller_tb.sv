`timescale 1ns/1ps
module convergence_controller_tb;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             port_open = 1'b0;
  logic             desc_valid = 1'b0;
  logic             desc_ready;
  logic [127:0]     desc_data = '0;
  logic             res_valid;
  logic             res_ready = 1'b0;
  logic [127:0]     res_data;
  logic             start;
  logic             start_slot;
  logic [31:0]      m11;
  logic [31:0]      m12;
  logic [31:0]      m21;
  logic [31:0]      m22;
  logic [31:0]      tx;
  logic [31:0]      ty;
  logic             warp_busy = 1'b0;
  logic             issue_done = 1'b0;
  logic             sample_issued = 1'b0;
  logic [15:0]      gain0;
  logic [15:0]      gain1;
  logic [13:0]      bias0;
  logic [13:0]      bias1;
  logic             snap_take = 1'b0;
  logic             done = 1'b0;
  logic             done_slot = 1'b0;
  logic             fail = 1'b0;
  logic [191:0]     inc = '0;
  logic [1:0]       req_open;
  logic [1:0][2:0]  req_seq;
  logic [1:0]       load_busy = 2'b00;
  logic [1:0]       load_done = 2'b00;
  logic [1:0]       load_error = 2'b00;
  logic             patch_write = 1'b0;
  logic [23:0]      thresh = 24'h000800;
  logic [7:0]       iter_limit = 8'd16;
  logic             restart = 1'b0;
  logic             bist_armed = 1'b0;
  logic             bist_running = 1'b0;
  logic             idle;
  logic [1:0]       slot_busy;
  logic             quarantine;
  logic [15:0]      solve_cycles;
  logic [31:0]      iter_count;
  logic [15:0]      stall_max;

  int checks = 0;
  int errors = 0;

  always #5 clk = !clk;

  convergence_controller dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .port_open     (port_open),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .desc_data     (desc_data[82:0]),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .start         (start),
    .start_slot    (start_slot),
    .m11           (m11),
    .m12           (m12),
    .m21           (m21),
    .m22           (m22),
    .tx            (tx),
    .ty            (ty),
    .warp_busy     (warp_busy),
    .issue_done    (issue_done),
    .sample_issued (sample_issued),
    .gain0         (gain0),
    .gain1         (gain1),
    .bias0         (bias0),
    .bias1         (bias1),
    .snap_take     (snap_take),
    .done          (done),
    .done_slot     (done_slot),
    .fail          (fail),
    .inc           (inc),
    .req_open      (req_open),
    .req_seq       (req_seq),
    .load_busy     (load_busy),
    .load_done     (load_done),
    .load_error    (load_error),
    .patch_write   (patch_write),
    .thresh        (thresh),
    .iter_limit    (iter_limit),
    .restart       (restart),
    .bist_armed    (bist_armed),
    .bist_running  (bist_running),
    .idle          (idle),
    .slot_busy     (slot_busy),
    .quarantine    (quarantine),
    .solve_cycles  (solve_cycles),
    .iter_count    (iter_count),
    .stall_max     (stall_max)
  );

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      if (errors < 40) begin
        $display("check failed: %s at %0t", what, $time);
      end
    end
  endtask

  // feature behaviour chosen by identifier
  typedef enum int {TRACK, LIMIT, PIVOT, WINDOW, LOAD, SATURATE, THRESHOLD, HIGH_OUT, HIGH_IN, LOW_OUT, LOW_IN} plan_t;

  typedef struct packed {
    int          id;
    plan_t       plan;
    logic [2:0]  level;
    logic [31:0] m11;
    logic [31:0] m12;
    logic [31:0] m21;
    logic [31:0] m22;
    logic [31:0] tx;
    logic [31:0] ty;
    logic [15:0] ox;
    logic [15:0] oy;
    logic [15:0] gain;
    logic [13:0] bias;
    logic [7:0]  iter;
  } feature_t;

  // reference of each slot, written from the specification's rules
  feature_t      slot_model [2];
  bit            slot_free [2] = '{1'b1, 1'b1};
  logic [2:0]    seq_model [2] = '{3'd7, 3'd7};
  logic [127:0]  expected [2][$];
  int            records = 0;
  int            tracked = 0;
  int            lost [4] = '{0, 0, 0, 0};

  function automatic logic [31:0] sat32(longint value);
    if (value > 64'sd2147483647) return 32'h7FFF_FFFF;
    if (value < -64'sd2147483648) return 32'h8000_0000;
    return value[31:0];
  endfunction

  function automatic bit window_ok(feature_t f);
    longint x;
    longint y;
    for (int u = -10; u <= 10; u += 20) begin
      for (int v = -10; v <= 10; v += 20) begin
        x = longint'($signed(f.tx)) + longint'($signed(f.m11)) * u + longint'($signed(f.m12)) * v;
        y = longint'($signed(f.ty)) + longint'($signed(f.m21)) * u + longint'($signed(f.m22)) * v;
        if (x < 0 || x >= 31 * 65536 || y < 0 || y >= 31 * 65536) begin
          return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

  function automatic void place(ref feature_t f, input logic [31:0] px, input logic [31:0] py);
    longint ox;
    longint oy;
    ox = longint'($signed(px)) >>> 16;
    oy = longint'($signed(py)) >>> 16;
    ox = ox - 15;
    oy = oy - 15;
    f.ox = ox[15:0];
    f.oy = oy[15:0];
    f.tx = 32'(longint'(px) - ox * 65536);
    f.ty = 32'(longint'(py) - oy * 65536);
  endfunction

  function automatic logic [31:0] position(logic [15:0] origin, logic [31:0] t);
    return {origin, 16'd0} + t;
  endfunction

  function automatic logic [127:0] request_record(int s, feature_t f);
    logic [127:0] r;
    r = '0;
    r[2] = s[0];
    r[5:3] = f.level;
    r[11:8] = {s[0], seq_model[s]};
    r[31:16] = f.id[15:0];
    r[47:32] = f.ox;
    r[63:48] = f.oy;
    return r;
  endfunction

  function automatic logic [127:0] final_record(int s, feature_t f, int kind, int reason);
    logic [127:0] r;
    r = '0;
    r[1:0] = kind[1:0];
    r[2] = s[0];
    r[5:3] = f.level;
    r[7:6] = kind == 2 ? reason[1:0] : 2'd0;
    r[31:16] = f.id[15:0];
    r[63:32] = position(f.ox, f.tx);
    r[95:64] = position(f.oy, f.ty);
    r[103:96] = f.iter;
    r[119:104] = f.gain;
    return r;
  endfunction

  task automatic finish_feature(int s, int kind, int reason);
    expected[s].push_back(final_record(s, slot_model[s], kind, reason));
  endtask

  task automatic new_request(int s);
    seq_model[s] = seq_model[s] + 3'd1;
    expected[s].push_back(request_record(s, slot_model[s]));
  endtask

  // parameters the sampler must get, and the state the solver stub follows
  bit            sampling_expected [2] = '{1'b0, 1'b0};

  task automatic model_done(int s, bit failed, logic [191:0] step);
    feature_t f;
    logic signed [23:0] d [8];
    longint gain;
    longint bias;
    bit converged;
    longint adx;
    longint ady;
    f = slot_model[s];
    for (int k = 0; k < 8; k++) begin
      d[k] = step[24 * k +: 24];
    end
    if (failed) begin
      finish_feature(s, 2, 0);
      return;
    end
    f.m11 = sat32(longint'($signed(f.m11)) + d[0]);
    f.m12 = sat32(longint'($signed(f.m12)) + d[1]);
    f.tx = sat32(longint'($signed(f.tx)) + d[2]);
    f.m21 = sat32(longint'($signed(f.m21)) + d[3]);
    f.m22 = sat32(longint'($signed(f.m22)) + d[4]);
    f.ty = sat32(longint'($signed(f.ty)) + d[5]);
    gain = longint'(f.gain) + d[6];
    gain = gain < 0 ? 0 : (gain > 65535 ? 65535 : gain);
    f.gain = gain[15:0];
    bias = longint'($signed(f.bias)) + d[7];
    bias = bias < -8192 ? -8192 : (bias > 8191 ? 8191 : bias);
    f.bias = bias[13:0];
    f.iter = f.iter + 8'd1;
    adx = d[2] < 0 ? -longint'(d[2]) : longint'(d[2]);
    ady = d[5] < 0 ? -longint'(d[5]) : longint'(d[5]);
    converged = adx < thresh && ady < thresh;
    slot_model[s] = f;
    if (converged && f.level == 0) begin
      finish_feature(s, 1, 0);
    end else if (converged) begin
      logic [31:0] px;
      logic [31:0] py;
      px = position(f.ox, f.tx) << 1;
      py = position(f.oy, f.ty) << 1;
      place(slot_model[s], px, py);
      slot_model[s].level = f.level - 3'd1;
      slot_model[s].iter = 8'd0;
      new_request(s);
    end else if (f.iter >= iter_limit) begin
      finish_feature(s, 2, 2);
    end else if (!window_ok(f)) begin
      finish_feature(s, 2, 1);
    end else begin
      sampling_expected[s] = 1'b1;
    end
  endtask

  // increments by plan; their size steps the feature through its levels
  function automatic logic signed [23:0] clip24(longint value);
    if (value > 8388607) return 24'sd8388607;
    if (value < -8388608) return -24'sd8388608;
    return value[23:0];
  endfunction

  function automatic void make_step(int s, output bit failed, output logic [191:0] step);
    feature_t f;
    longint d [8];
    longint size;
    f = slot_model[s];
    failed = 1'b0;
    for (int k = 0; k < 8; k++) begin
      d[k] = longint'($urandom_range(0, 3000)) - 1500;
    end
    d[6] = longint'($urandom_range(0, 8000)) - 4000;
    d[7] = longint'($urandom_range(0, 600)) - 300;
    size = 90000 >> (f.iter + 1);
    d[2] = $urandom_range(0, 1) ? size : -size;
    d[5] = $urandom_range(0, 1) ? size / 2 : -size / 2;
    case (f.plan)
      LIMIT: begin
        d[2] = f.iter[0] ? 5000 : -5000;
      end
      PIVOT: begin
        failed = f.iter == 8'd2;
      end
      WINDOW: begin
        if (f.iter == 8'd1) begin
          d[2] = 8388607;
        end
      end
      SATURATE: begin
        // exactly at, and one past, each limit of gain and bias
        case (f.iter)
          8'd0: begin
            d[6] = -longint'(f.gain) - 1;
            d[7] = -8193 - longint'($signed(f.bias));
          end
          8'd1: begin
            d[6] = 65536 - longint'(f.gain);
            d[7] = 8192 - longint'($signed(f.bias));
          end
          8'd2: begin
            d[6] = -longint'(f.gain);
            d[7] = -8192 - longint'($signed(f.bias));
          end
          8'd3: begin
            d[6] = 65535 - longint'(f.gain);
            d[7] = 8191 - longint'($signed(f.bias));
          end
          default: begin
            d[6] = f.iter[0] ? -8000000 : 8000000;
            d[7] = f.iter[1] ? -3000000 : 3000000;
          end
        endcase
      end
      THRESHOLD: begin
        // increments equal to the threshold do not converge, one less does
        d[2] = f.iter < 8'd2 ? longint'(thresh) : -longint'(thresh) + 1;
        d[5] = f.iter[0] ? -longint'(thresh) + 1 : longint'(thresh) - 1;
        if (f.iter == 8'd1) begin
          d[5] = -longint'(thresh);
        end
      end
      HIGH_OUT, HIGH_IN, LOW_OUT, LOW_IN: begin
        // a window corner exactly on each edge of the patch
        if (f.iter == 8'd1) begin
          longint m11;
          longint m12;
          longint high;
          longint low;
          longint target;
          d[0] = 0;
          d[1] = 0;
          m11 = longint'($signed(f.m11));
          m12 = longint'($signed(f.m12));
          high = m11 + m12 < 0 ? -(m11 + m12) : m11 + m12;
          low = m11 - m12 < 0 ? -(m11 - m12) : m11 - m12;
          high = 10 * (high > low ? high : low);
          low = -high;
          case (f.plan)
            HIGH_OUT: target = 31 * 65536 - high;
            HIGH_IN: target = 31 * 65536 - 1 - high;
            LOW_OUT: target = -low - 1;
            default: target = -low;
          endcase
          d[2] = target - longint'($signed(f.tx));
        end
      end
      default: begin
      end
    endcase
    step = '0;
    for (int k = 0; k < 8; k++) begin
      step[24 * k +: 24] = clip24(d[k]);
    end
  endfunction

  // stimulus
  typedef struct {
    logic [127:0] data;
    plan_t        plan;
  } descriptor_t;

  descriptor_t   descriptors [$];
  plan_t         plan_of [int];
  int            ready_percent = 100;
  int            load_min = 150;
  int            load_max = 400;
  int            solve_min = 180;
  int            solve_max = 224;
  bit            running = 1'b0;

  // stubs for the sampler, accumulator, solver and loads
  int            warp_left = 0;
  bit            warp_slot;
  int            snapshot_wait [$];
  bit            snapshot_slot [$];
  int            solve_left = 0;
  bit            solve_slot;
  int            solve_start_cycle;
  int            load_left [2] = '{0, 0};
  bit            load_fails [2];
  bit            open_next [2] = '{1'b0, 1'b0};
  int            cycle = 0;
  int            update_cycle [2];
  int            worst_w = 0;
  int            iterations = 0;
  int            stall_open = 0;
  int            stall_count = 0;
  int            stall_expected = 0;
  int            stall_seen_load = 0;
  int            solve_expected = 0;
  bit            desc_taken = 1'b0;
  bit            previous_open = 1'b0;
  bit            previous_bist = 1'b0;
  bit            issue_last = 1'b0;
  bit            warp_setup = 1'b0;
  int            last_busy = 0;
  bit            record_waiting = 1'b0;
  logic [127:0]  record_held;

  always @(negedge clk) begin
    cycle++;
    if (!rst_n) begin
      slot_model[0] = '0;
      slot_model[1] = '0;
      slot_free = '{1'b1, 1'b1};
      seq_model = '{3'd7, 3'd7};
      expected[0].delete();
      expected[1].delete();
      sampling_expected = '{1'b0, 1'b0};
      warp_left = 0;
      snapshot_wait.delete();
      snapshot_slot.delete();
      solve_left = 0;
      load_left = '{0, 0};
      open_next = '{1'b0, 1'b0};
      warp_busy = 1'b0;
      issue_last = 1'b0;
      warp_setup = 1'b0;
      sample_issued = 1'b0;
      snap_take = 1'b0;
      done = 1'b0;
      load_done = 2'b00;
      load_error = 2'b00;
      load_busy = 2'b00;
      patch_write = 1'b0;
      desc_valid = 1'b0;
      desc_taken = 1'b0;
      record_waiting = 1'b0;
      stall_open = 0;
      stall_count = 0;
      solve_expected = 0;
      stall_expected = 0;
      iterations = 0;
    end else begin

      // outputs against the reference, before this cycle's updates
      if (port_open) begin
        check(idle == (slot_free[0] && slot_free[1] && load_busy == 2'b00 && !desc_ready),
              "idle when both slots are empty");
        check(slot_busy == {!slot_free[1], !slot_free[0]}, $sformatf("slot busy %b follows the slots %b%b, state %0d %0d", slot_busy, slot_free[1], slot_free[0], dut.state_q[0], dut.state_q[1]));
        check(iter_count == iterations, "iteration count");
        check(desc_ready == (previous_open && (slot_free[0] || slot_free[1]) && !quarantine && !previous_bist),
              "desc_ready follows the free slots");
        if (solve_expected != 0) begin
          check(solve_cycles == solve_expected, "solve cycles from snap_take to the update");
        end
      end

      // a waiting record holds still
      if (record_waiting) begin
        check(res_valid && res_data === record_held, "record stable while it waits");
      end

      // this cycle's descriptor and result backpressure
      if (desc_taken) begin
        void'(descriptors.pop_front());
        desc_valid = 1'b0;
        desc_taken = 1'b0;
      end
      if (!desc_valid && descriptors.size() > 0 && running) begin
        desc_valid = 1'b1;
        desc_data = descriptors[0].data;
      end
      res_ready = $urandom_range(0, 99) < ready_percent;

      // ports: descriptor taken, record taken at the coming edge
      if (desc_valid && desc_ready) begin
        int s;
        check(!quarantine && !bist_armed && !bist_running, "descriptor only out of quarantine and BIST");
        s = slot_free[0] ? 0 : 1;
        check(slot_free[s], "descriptor taken with a free slot");
        slot_free[s] = 1'b0;
        slot_model[s] = '0;
        slot_model[s].id = int'(desc_data[79:64]);
        slot_model[s].plan = plan_of[slot_model[s].id];
        slot_model[s].level = desc_data[82:80];
        place(slot_model[s], desc_data[31:0], desc_data[63:32]);
        slot_model[s].m11 = 32'h0001_0000;
        slot_model[s].m22 = 32'h0001_0000;
        slot_model[s].gain = 16'd16384;
        new_request(s);
        desc_taken = 1'b1;
      end

      for (int s = 0; s < 2; s++) begin
        check(req_open[s] == open_next[s], $sformatf("req_open[%0d] the cycle after the request is taken", s));
        if (req_open[s]) begin
          check(req_seq[s] == seq_model[s], "req_seq is the request's sequence");
          load_left[s] = $urandom_range(load_min, load_max);
          load_fails[s] = slot_model[s].plan == LOAD && slot_model[s].level == 3'd1;
        end
        open_next[s] = 1'b0;
      end

      record_waiting = res_valid && !res_ready;
      record_held = res_data;
      if (res_valid && res_ready) begin
        int s;
        s = res_data[2];
        records++;
        if (expected[s].size() == 0) begin
          check(1'b0, $sformatf("unexpected record %h", res_data));
        end else begin
          logic [127:0] want;
          want = expected[s].pop_front();
          check(res_data === want, $sformatf("record %h, expected %h", res_data, want));
          if (res_data[1:0] == 2'd0) begin
            open_next[s] = 1'b1;
          end else begin
            slot_free[s] = 1'b1;
            if (res_data[1:0] == 2'd1) tracked++;
            if (res_data[1:0] == 2'd2) lost[res_data[7:6]]++;
          end
        end
      end

      // accumulator and solver stub
      snap_take = 1'b0;
      done = 1'b0;
      inc = {6{$urandom}};
      fail = $urandom_range(0, 1);
      done_slot = $urandom_range(0, 1);
      for (int i = 0; i < snapshot_wait.size(); i++) begin
        if (snapshot_wait[i] > 0) snapshot_wait[i]--;
      end
      if (solve_left > 0) begin
        solve_left--;
        if (solve_left == 0) begin
          bit failed;
          logic [191:0] step;
          make_step(solve_slot, failed, step);
          done = 1'b1;
          done_slot = solve_slot;
          fail = failed;
          inc = step;
          model_done(solve_slot, failed, step);
          if (!failed) iterations++;
          update_cycle[solve_slot] = sampling_expected[solve_slot] ? cycle + 1 : 0;
          solve_expected = cycle + 1 - solve_start_cycle;
          check(1'b1, "solve");
        end
      end
      if (solve_left == 0 && !done && snapshot_wait.size() > 0 && snapshot_wait[0] == 0) begin
        snap_take = 1'b1;
        solve_slot = snapshot_slot.pop_front();
        void'(snapshot_wait.pop_front());
        solve_left = $urandom_range(solve_min, solve_max);
        solve_start_cycle = cycle;
      end

      // loads: patch writes in the last 128 cycles, then done or error
      load_done = 2'b00;
      load_error = 2'b00;
      patch_write = 1'b0;
      for (int s = 0; s < 2; s++) begin
        load_busy[s] = load_left[s] > 0;
        if (load_left[s] > 0) begin
          if (load_left[s] <= 128 && !patch_write) begin
            patch_write = $urandom_range(0, 3) != 0;
          end
          load_left[s]--;
          if (load_left[s] == 0) begin
            if (load_fails[s]) begin
              load_error[s] = 1'b1;
              finish_feature(s, 2, 3);
            end else begin
              load_done[s] = 1'b1;
              if (window_ok(slot_model[s])) begin
                sampling_expected[s] = 1'b1;
              end else begin
                finish_feature(s, 2, 1);
              end
            end
          end
        end
      end

      // sampler stub: a setup cycle, then one issue a cycle unless a patch write holds it
      issue_last = 1'b0;
      sample_issued = 1'b0;
      warp_busy = warp_setup || warp_left > 0;
      if (warp_busy || issue_done) begin
        last_busy = cycle;
      end
      if (warp_setup) begin
        warp_setup = 1'b0;
      end else if (warp_left > 0) begin
        sample_issued = !patch_write;
        if (!patch_write) begin
          warp_left--;
        end
        if (warp_left == 0) begin
          issue_last = 1'b1;
          snapshot_wait.push_back(13);
          snapshot_slot.push_back(warp_slot);
        end
      end
      if (start) begin
        int s;
        s = start_slot;
        check(warp_left == 0 && !warp_setup && !issue_last, "start only with the sampler free");
        check(sampling_expected[s], "start only for a slot whose check passed");
        check(m11 == slot_model[s].m11 && m12 == slot_model[s].m12 && m21 == slot_model[s].m21 &&
              m22 == slot_model[s].m22 && tx == slot_model[s].tx && ty == slot_model[s].ty,
              "sampler parameters are the slot's");
        check((s == 0 ? gain0 : gain1) == slot_model[s].gain && (s == 0 ? bias0 : bias1) == slot_model[s].bias,
              "gain and bias are the slot's");
        // updated parameters to the registered coordinate, with the sampler idle
        if (update_cycle[s] > 0 && last_busy < update_cycle[s]) begin
          check(cycle + 2 - update_cycle[s] <= 4, $sformatf("parameters reach the sampler within 4 cycles, took %0d", cycle + 2 - update_cycle[s]));
          if (cycle + 2 - update_cycle[s] > worst_w) begin
            worst_w = cycle + 2 - update_cycle[s];
          end
        end
        update_cycle[s] = 0;
        sampling_expected[s] = 1'b0;
        warp_left = 221;
        warp_setup = 1'b1;
        warp_slot = s[0];
      end

      // stall window as the register defines it
      check(stall_max == stall_expected, $sformatf("stall_max %0d expected %0d", stall_max, stall_expected));
      if (stall_open && sample_issued && load_busy == 2'b00) begin
        if (stall_count > stall_expected) begin
          stall_expected = stall_count;
        end
        stall_open = 0;
      end
      if (patch_write) begin
        stall_open = 1;
      end
      if (!stall_open) begin
        stall_count = 0;
      end else if (warp_busy && patch_write) begin
        stall_count++;
      end
    end
    previous_open = port_open;
    previous_bist = bist_armed || bist_running;
  end

  task automatic send(input int id, input plan_t plan, input logic [2:0] level, input logic [31:0] px, input logic [31:0] py);
    descriptor_t d;
    d.data = '0;
    d.data[31:0] = px;
    d.data[63:32] = py;
    d.data[79:64] = id[15:0];
    d.data[82:80] = level;
    d.data[127:83] = {45{1'b1}};
    d.plan = plan;
    plan_of[id] = plan;
    descriptors.push_back(d);
  endtask

  task automatic wait_empty(input int limit);
    int waited;
    waited = 0;
    while ((descriptors.size() > 0 || !slot_free[0] || !slot_free[1] || desc_valid) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    check(waited < limit, $sformatf("all features finished: states %0d %0d, free %b%b, queue %0d, expected %0d %0d, warp %0d, solve %0d, snaps %0d", dut.state_q[0], dut.state_q[1], slot_free[1], slot_free[0], descriptors.size(), expected[0].size(), expected[1].size(), warp_left, solve_left, snapshot_wait.size()));
    repeat (5) @(negedge clk);
  endtask

  task automatic pulse_restart();
    @(negedge clk);
    restart = 1'b1;
    @(negedge clk);
    restart = 1'b0;
  endtask

  task automatic core_reset();
    @(negedge clk);
    port_open = 1'b0;
    @(negedge clk);
    rst_n = 1'b0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    port_open = 1'b1;
  endtask

  initial begin
    int id;
    id = 1;

    core_reset();
    repeat (3) @(negedge clk);

    // quarantine: no descriptor until restart
    send(id++, TRACK, 3'd2, 32'h0040_8000, 32'h0033_4000);
    running = 1'b1;
    repeat (50) @(negedge clk);
    check(quarantine && !desc_ready, "quarantine after reset");
    pulse_restart();
    repeat (2) @(negedge clk);
    check(!quarantine, "restart leaves quarantine");
    wait_empty(40000);

    // a mixed workload over three levels
    for (int i = 0; i < 24; i++) begin
      plan_t plan;
      case (i % 8)
        0, 2, 4, 6: plan = TRACK;
        1: plan = LIMIT;
        3: plan = PIVOT;
        5: plan = WINDOW;
        default: plan = i < 12 ? LOAD : SATURATE;
      endcase
      send(id++, plan, 3'($urandom_range(0, 2)), $urandom, $urandom);
    end
    wait_empty(400000);

    // result backpressure and slow loads
    ready_percent = 15;
    load_min = 20;
    load_max = 1000;
    for (int i = 0; i < 8; i++) begin
      send(id++, i % 3 == 0 ? LOAD : TRACK, 3'd1, $urandom, $urandom);
    end
    wait_empty(400000);
    ready_percent = 100;
    load_min = 150;
    load_max = 400;

    // exact threshold and window edges
    for (int i = 0; i < 10; i++) begin
      plan_t plan;
      case (i % 5)
        0: plan = THRESHOLD;
        1: plan = HIGH_OUT;
        2: plan = HIGH_IN;
        3: plan = LOW_OUT;
        default: plan = LOW_IN;
      endcase
      send(id++, plan, 3'd0, $urandom, $urandom);
    end
    wait_empty(100000);

    // threshold zero: every feature reaches the limit
    thresh = 24'd0;
    iter_limit = 8'd3;
    for (int i = 0; i < 4; i++) begin
      send(id++, TRACK, 3'd0, $urandom, $urandom);
    end
    wait_empty(100000);
    thresh = 24'h000800;
    iter_limit = 8'd16;

    // BIST request while features run: descriptors stop, the run waits for idle
    for (int i = 0; i < 6; i++) begin
      send(id++, TRACK, 3'd1, $urandom, $urandom);
    end
    repeat (3000) @(negedge clk);
    bist_armed = 1'b1;
    @(negedge clk);
    while (!idle) begin
      @(negedge clk);
      check(!desc_ready, "no descriptor while BIST is armed");
    end
    bist_armed = 1'b0;
    bist_running = 1'b1;
    repeat (100) @(negedge clk);
    check(!desc_ready && idle, "no descriptor during a BIST run");
    bist_running = 1'b0;
    wait_empty(200000);

    // core reset in mid-flight: slots emptied, quarantine again
    for (int i = 0; i < 4; i++) begin
      send(id++, TRACK, 3'd2, $urandom, $urandom);
    end
    repeat (2500) @(negedge clk);
    core_reset();
    check(quarantine && slot_busy == 2'b00 && !res_valid, "reset empties the slots");
    repeat (20) @(negedge clk);
    check(!desc_ready, "quarantine holds descriptors");
    pulse_restart();
    wait_empty(100000);

    $display("%0d records: %0d tracked, lost %0d pivot %0d window %0d limit %0d load; worst update to coordinate with the sampler idle %0d cycles",
             records, tracked, lost[0], lost[1], lost[2], lost[3], worst_w);
    $display("stall_max %0d", stall_max);
    if (errors == 0) begin
      $display("TEST PASS %0d checks", checks);
    end else begin
      $display("TEST FAIL %0d of %0d checks", errors, checks);
    end
    $finish;
  end

  // the end pulse comes from a register, as the start that it allows depends on it
  always @(posedge clk) begin
    issue_done <= issue_last && rst_n;
  end

  initial begin
    #60ms;
    $display("TEST FAIL watchdog");
    $finish;
  end

endmodule
