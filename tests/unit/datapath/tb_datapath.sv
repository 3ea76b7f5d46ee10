`timescale 1ns / 1ps

module tb_datapath;

  localparam int MAX_CASES = 32;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  // stimulus, driven on the falling edge
  logic               start = 1'b0;
  logic               start_slot = 1'b0;
  logic signed [31:0] m11 = '0;
  logic signed [31:0] m12 = '0;
  logic signed [31:0] m21 = '0;
  logic signed [31:0] m22 = '0;
  logic signed [31:0] tx = '0;
  logic signed [31:0] ty = '0;
  logic [15:0]        gain [2];
  logic signed [13:0] bias [2];
  logic               pw_en = 1'b0;
  logic [7:0]         pw_addr = '0;
  logic [3:0][63:0]   pw_data = '0;
  logic [1:0]         tw_en = '0;
  logic [7:0]         tw_addr = '0;
  logic [31:0]        tw_data = '0;
  logic               snap_take = 1'b0;
  logic               bist_running = 1'b0;
  logic [7:0]         bt_addr = '0;
  logic               bt_we = 1'b0;
  logic               bt_read = 1'b0;
  logic               bt_data_bit = 1'b0;
  logic               bt_expect_bit = 1'b0;
  logic               bt_background = 1'b0;

  // design under test
  logic                 stall;
  logic                 busy;
  logic                 issue_done;
  logic [1:0]           s1_valid;
  logic [1:0][31:0]     s1_x;
  logic [1:0][31:0]     s1_y;
  logic [1:0][4:0]      s1_u;
  logic [1:0][4:0]      s1_v;
  logic                 s1_slot;
  logic                 s1_last;
  logic                 s1_first;
  logic [6:0]           s1_tword;
  logic [1:0]           s1_tbyte;
  logic [1:0][3:0][7:0] bank_addr;
  logic [1:0][3:0]      bank_ce;
  logic [1:0][3:0][63:0] bank_rdata;
  logic [1:0][31:0]     template_rdata;
  logic [31:0]          tmpl_rdata;
  logic                 tmpl_slot;
  logic [43*30-1:0]     prod [2];
  logic [1:0]           prod_valid;
  logic [1:0]           prod_slot;
  logic [1:0]           prod_last;
  logic [43*40-1:0]     snap;
  logic                 snap_valid;
  logic                 snap_slot;
  logic [9:0]           bt_fail;

  assign stall = pw_en;

  warp_generator u_warp (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (start),
    .start_slot (start_slot),
    .m11        (m11),
    .m12        (m12),
    .m21        (m21),
    .m22        (m22),
    .tx         (tx),
    .ty         (ty),
    .stall      (stall),
    .busy       (busy),
    .issue_done (issue_done),
    .s1_valid   (s1_valid),
    .s1_x       (s1_x),
    .s1_y       (s1_y),
    .s1_u       (s1_u),
    .s1_v       (s1_v),
    .s1_slot    (s1_slot),
    .s1_last    (s1_last),
    .s1_first   (s1_first),
    .s1_tword   (s1_tword),
    .s1_tbyte   (s1_tbyte)
  );

  for (genvar lane = 0; lane < 2; lane++) begin : lanes
    sample_lane #(
      .LANE (lane)
    ) u_lane (
      .clk        (clk),
      .rst_n      (rst_n),
      .s1_valid   (s1_valid[lane]),
      .s1_x       (s1_x[lane]),
      .s1_y       (s1_y[lane]),
      .s1_u       (s1_u[lane]),
      .s1_v       (s1_v[lane]),
      .s1_slot    (s1_slot),
      .s1_last    (s1_last),
      .s1_tbyte   (s1_tbyte),
      .gain0      (gain[0]),
      .gain1      (gain[1]),
      .bias0      (bias[0]),
      .bias1      (bias[1]),
      .bank_rdata (bank_rdata[lane]),
      .tmpl_rdata (tmpl_rdata),
      .bank_addr  (bank_addr[lane]),
      .bank_ce    (bank_ce[lane]),
      .prod       (prod[lane]),
      .prod_valid (prod_valid[lane]),
      .prod_slot  (prod_slot[lane]),
      .prod_last  (prod_last[lane])
    );

    // residual and gradients of each sample, at stage 7
    always @(posedge clk) begin
      if (u_lane.valid[7]) begin
        int          sample;
        logic [63:0] expected;
        sample = pending[lane].pop_front();
        expected = samples_words[sample];
        checks++;
        if (u_lane.s7_e != expected[15:0] || u_lane.s7_gx != expected[43:32] || u_lane.s7_gy != expected[59:48]) begin
          fail($sformatf("lane %0d, vector %0d sample %0d: e %0d gx %0d gy %0d, expected %0d %0d %0d", lane,
                         sample / 441, sample % 441, u_lane.s7_e, u_lane.s7_gx, u_lane.s7_gy,
                         $signed(expected[15:0]), $signed(expected[43:32]), $signed(expected[59:48])));
        end
      end
    end

    for (genvar bank = 0; bank < 4; bank++) begin : banks
      patch_ram u_patch (
        .clk           (clk),
        .rst_n         (rst_n),
        .rd_en         (bank_ce[lane][bank]),
        .rd_addr       (bank_addr[lane][bank]),
        .rd_data       (bank_rdata[lane][bank]),
        .wr_en         (pw_en),
        .wr_addr       (pw_addr),
        .wr_data       (pw_data[bank]),
        .bist_running  (bist_running),
        .bt_addr       (bt_addr),
        .bt_we         (bt_we),
        .bt_read       (bt_read),
        .bt_data_bit   (bt_data_bit),
        .bt_expect_bit (bt_expect_bit),
        .bt_background (bt_background),
        .bt_fail       (bt_fail[4*lane+bank])
      );

      // the macro is enabled exactly when one side accesses it
      always @(posedge clk) begin
        if (u_patch.ce != (bist_running ? (bt_read || bt_we) : (pw_en || bank_ce[lane][bank]))) begin
          fail($sformatf("lane %0d bank %0d: macro enable %b", lane, bank, u_patch.ce));
        end
      end
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : templates
    template_ram u_template (
      .clk           (clk),
      .rst_n         (rst_n),
      .rd_en         (s1_valid[0] && s1_slot == slot),
      .rd_addr       ({1'b0, s1_tword}),
      .rd_data       (template_rdata[slot]),
      .wr_en         (tw_en[slot]),
      .wr_addr       (tw_addr),
      .wr_data       (tw_data),
      .bist_running  (bist_running),
      .bt_addr       (bt_addr),
      .bt_we         (bt_we),
      .bt_read       (bt_read),
      .bt_data_bit   (bt_data_bit),
      .bt_expect_bit (bt_expect_bit),
      .bt_background (bt_background),
      .bt_fail       (bt_fail[8+slot])
    );

    always @(posedge clk) begin
      if (u_template.ce != (bist_running ? (bt_read || bt_we) : (tw_en[slot] || (s1_valid[0] && s1_slot == slot)))) begin
        fail($sformatf("template %0d: macro enable %b", slot, u_template.ce));
      end
    end
  end

  always_ff @(posedge clk) begin
    tmpl_slot <= s1_slot;
  end

  assign tmpl_rdata = template_rdata[tmpl_slot];

  normal_accumulator u_accum (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .prod0       (prod[0]),
    .prod1       (prod[1]),
    .prod_valid0 (prod_valid[0]),
    .prod_valid1 (prod_valid[1]),
    .prod_slot   (prod_slot[0]),
    .prod_last   (prod_last[0]),
    .snap        (snap),
    .snap_valid  (snap_valid),
    .snap_slot   (snap_slot),
    .snap_take   (snap_take)
  );

  // lane vectors; vector n samples in slot n & 1
  logic [31:0] count_words [1];
  logic [31:0] params_words [MAX_CASES*8];
  logic [31:0] patch_words [MAX_CASES*1024];
  logic [31:0] template_words [MAX_CASES*112];
  logic [39:0] sums_words [MAX_CASES*43];
  logic [63:0] samples_words [MAX_CASES*441];
  int          cases;
  int          errors = 0;
  int          checks = 0;

  task automatic fail(string message);
    errors++;
    $display("FAIL %0t: %s", $time, message);
  endtask

  // loads one case into its slot: 128 patch beats (stalling the sampler) and 111 template words
  int   load_probability = 50;
  int   forced_first = 0;
  int   forced_last = 0;
  logic loaded [MAX_CASES];

  function automatic logic [63:0] patch_word(int index, int row, int pair);
    return {patch_words[1024*index + 32*row + 2*pair + 1], patch_words[1024*index + 32*row + 2*pair]};
  endfunction

  function automatic int case_slot(int index);
    return index & 1;
  endfunction

  task automatic load_case(int index);
    int slot;
    int beat;
    int word;
    int next_cycle;
    logic next_issuing;
    logic want;
    slot = case_slot(index);
    beat = 0;
    word = 0;
    while (beat < 128 || word < 111) begin
      @(negedge clk);
      pw_en = 1'b0;
      tw_en = '0;
      next_cycle = u_warp.setup ? 0 : int'(u_warp.cycle) + int'(u_warp.advance);
      next_issuing = u_warp.setup || (u_warp.issuing && !(u_warp.advance && u_warp.last));
      want = $urandom_range(99) < load_probability;
      if (next_issuing && next_cycle == 0 && forced_first > 0) begin
        want = 1'b1;
        forced_first--;
      end
      if (next_issuing && next_cycle == 220 && forced_last > 0) begin
        want = 1'b1;
        forced_last--;
      end
      if (beat < 128 && want) begin
        pw_en = 1'b1;
        pw_addr = {slot[0], 4'(beat >> 3), 3'(beat & 7)};
        for (int bank = 0; bank < 4; bank++) begin
          pw_data[bank] = patch_word(index, 2*(beat >> 3) + bank[1], 2*(beat & 7) + bank[0]);
        end
        beat++;
      end
      if (word < 111) begin
        tw_en[slot] = 1'b1;
        tw_addr = 8'(word);
        tw_data = template_words[112*index + word];
        word++;
      end
    end
    @(negedge clk);
    pw_en = 1'b0;
    tw_en = '0;
    loaded[index] = 1'b1;
  endtask

  // iteration in flight, for the sample monitor
  int                 issued_cycles;
  logic signed [31:0] p_m11;
  logic signed [31:0] p_m12;
  logic signed [31:0] p_m21;
  logic signed [31:0] p_m22;
  logic signed [31:0] p_tx;
  logic signed [31:0] p_ty;
  int                 expected_snapshots [$];
  int                 current_case;
  int                 pending [2][$];
  int                 snapshots_checked = 0;

  // drives start for one cycle from the next falling edge; returns with start high
  task automatic start_iteration(int index);
    @(negedge clk);
    start = 1'b1;
    start_slot = 1'(case_slot(index));
    m11 = params_words[8*index];
    m12 = params_words[8*index + 1];
    m21 = params_words[8*index + 2];
    m22 = params_words[8*index + 3];
    tx = params_words[8*index + 4];
    ty = params_words[8*index + 5];
    gain[start_slot] = 16'(params_words[8*index + 6]);
    bias[start_slot] = 14'(params_words[8*index + 7]);
    expected_snapshots.push_back(index);
  endtask

  int now = 0;

  // sample monitor: every issued coordinate equals the warp formula, in window order
  logic               held = 1'b0;
  logic [1:0][31:0]   held_x;
  logic [1:0][31:0]   held_y;

  int stalled_cycles;
  int last_issue_cycles [$];
  logic snap_valid_before = 1'b0;

  always @(posedge clk) begin
    if (rst_n) begin
      // stage k of a sample works t + k - 2 cycles after the cycle t in which it is issued from stage 1
      if (snap_valid && !snap_valid_before) begin
        int issued;
        issued = last_issue_cycles.pop_front();
        checks++;
        if (now - issued != 10) begin
          fail($sformatf("snapshot %0d cycles after the last issue", now - issued));
        end
      end
      snap_valid_before = snap_valid;
      if (issue_done) begin
        $display("iteration issued in %0d cycles, %0d of them stalled", issued_cycles + stalled_cycles, stalled_cycles);
        if (issued_cycles != 221) begin
          fail($sformatf("issue_done after %0d cycles", issued_cycles));
        end
      end
      if (stall && u_warp.issuing) begin
        stalled_cycles++;
      end
      if (start) begin
        current_case = expected_snapshots[$];
        issued_cycles = 0;
        stalled_cycles = 0;
        p_m11 = m11;
        p_m12 = m12;
        p_m21 = m21;
        p_m22 = m22;
        p_tx = tx;
        p_ty = ty;
      end
      if (held && (s1_x != held_x || s1_y != held_y)) begin
        fail("coordinates moved during a stall");
      end
      held = stall && u_warp.issuing;
      held_x = s1_x;
      held_y = s1_y;
      if (stall && (s1_valid != 2'b00 || bank_ce != '0)) begin
        fail("sample issued during a stall");
      end
      if (s1_valid[0]) begin
        for (int lane = 0; lane < 2; lane++) begin
          int n;
          int u;
          int v;
          logic [31:0] x;
          logic [31:0] y;
          n = 2*issued_cycles + lane;
          u = n % 21 - 10;
          v = n / 21 - 10;
          x = 32'(p_tx + p_m11*u + p_m12*v);
          y = 32'(p_ty + p_m21*u + p_m22*v);
          if (n < 441) begin
            pending[lane].push_back(441*current_case + n);
            checks++;
            if (!s1_valid[lane] || s1_x[lane] != x || s1_y[lane] != y
                || int'($signed(s1_u[lane])) != u || int'($signed(s1_v[lane])) != v) begin
              fail($sformatf("sample %0d lane %0d: x %h y %h u %0d v %0d, expected x %h y %h u %0d v %0d",
                             n, lane, s1_x[lane], s1_y[lane], $signed(s1_u[lane]), $signed(s1_v[lane]), x, y, u, v));
            end
          end else if (s1_valid[lane]) begin
            fail("lane 1 valid in the last cycle");
          end
        end
        if (s1_last) begin
          last_issue_cycles.push_back(now);
        end
        if (s1_first != (issued_cycles == 0) || s1_last != (issued_cycles == 220)
            || s1_tword != 7'(issued_cycles >> 1) || s1_tbyte != {1'(issued_cycles & 1), 1'b0}) begin
          fail($sformatf("flags of cycle %0d", issued_cycles));
        end
        issued_cycles++;
      end
    end
  end

  // snapshot checker
  int flip_entry = -1;

  initial begin
    forever begin
      @(posedge clk);
      if (snap_valid && !snap_take) begin
        int index;
        int mismatches;
        index = expected_snapshots.pop_front();
        mismatches = 0;
        for (int k = 0; k < 43; k++) begin
          logic [39:0] expected;
          expected = sums_words[43*index + k];
          if (k == flip_entry && snapshots_checked == 0) begin
            expected[0] = ~expected[0];
          end
          checks++;
          if (snap[40*k +: 40] != expected) begin
            mismatches++;
            fail($sformatf("case %0d entry %0d: %0d, expected %0d", index, k,
                           $signed(snap[40*k +: 40]), $signed(expected)));
          end
        end
        if (int'(snap_slot) != case_slot(index)) begin
          fail($sformatf("case %0d: snapshot slot %0d", index, snap_slot));
        end
        $display("snapshot of case %0d, slot %0d: %0d of 43 entries differ", index, snap_slot, mismatches);
        snapshots_checked++;
        repeat ($urandom_range(12)) @(negedge clk);
        @(negedge clk);
        snap_take = 1'b1;
        @(negedge clk);
        snap_take = 1'b0;
      end
    end
  end

  // BIST port, driven on all ten wrappers at once
  typedef struct {
    int         cycle;
    logic [9:0] mask;
  } bist_read_t;

  logic [9:0] fail_log [int];
  bist_read_t reads [$];

  always @(posedge clk) begin
    now <= now + 1;
  end

  always @(negedge clk) begin
    if (bist_running) begin
      fail_log[now] = bt_fail;
    end
  end

  task automatic bist_op(logic [7:0] addr, logic we, logic read, logic data, logic expect_bit, logic [9:0] mask);
    @(negedge clk);
    bt_addr = addr;
    bt_we = we;
    bt_read = read;
    bt_data_bit = data;
    bt_expect_bit = expect_bit;
    if (read) begin
      reads.push_back('{now, mask});
    end
  endtask

  task automatic bist_idle(int cycles);
    @(negedge clk);
    bt_we = 1'b0;
    bt_read = 1'b0;
    repeat (cycles - 1) @(negedge clk);
  endtask

  task automatic check_bist();
    logic [63:0] untouched;
    logic [9:0]  expected;
    bt_background = 1'b1;
    @(negedge clk);
    bist_running = 1'b1;
    untouched = lanes[0].banks[0].u_patch.u_macro.mem[8'h10];

    // background (pattern bit 0) to 0..3, inverse to 4
    for (int a = 0; a < 4; a++) begin
      bist_op(8'(a), 1'b1, 1'b0, 1'b0, 1'b0, '0);
    end
    bist_op(8'd4, 1'b1, 1'b0, 1'b1, 1'b0, '0);

    // a DMA write during the run, alone and beside a read, does not reach the macros
    bist_idle(1);
    pw_en = 1'b1;
    pw_addr = 8'h10;
    pw_data = '1;
    bist_op(8'd0, 1'b0, 1'b1, 1'b1, 1'b0, '0);
    @(negedge clk);
    pw_en = 1'b0;

    // back-to-back reads, every second one against the wrong pattern
    bist_op(8'd0, 1'b0, 1'b1, 1'b0, 1'b0, '0);
    bist_op(8'd1, 1'b0, 1'b1, 1'b0, 1'b1, '1);
    bist_op(8'd2, 1'b0, 1'b1, 1'b0, 1'b0, '0);
    bist_op(8'd4, 1'b0, 1'b1, 1'b0, 1'b1, '0);
    bist_op(8'd3, 1'b0, 1'b1, 1'b0, 1'b0, '0);
    bist_op(8'd4, 1'b0, 1'b1, 1'b0, 1'b0, '1);
    bist_idle(4);

    // stuck-at 0 on bit 16 at address 2 of lane 0 bank 2, then stuck-at 1 on bit 5 at address 3 of template 1
    ram_fault_pkg::enable = 1'b1;
    ram_fault_pkg::target = "lanes[0].banks[2].u_patch.u_macro";
    ram_fault_pkg::address = 2;
    ram_fault_pkg::bit_index = 16;
    ram_fault_pkg::stuck_value = 1'b0;
    for (int a = 0; a < 4; a++) begin
      bist_op(8'(a), 1'b0, 1'b1, 1'b0, 1'b0, (a == 2) ? 10'b00_0000_0100 : 10'b0);
    end
    bist_idle(4);
    ram_fault_pkg::target = "templates[1].u_template.u_macro";
    ram_fault_pkg::address = 3;
    ram_fault_pkg::bit_index = 5;
    ram_fault_pkg::stuck_value = 1'b1;
    for (int a = 0; a < 4; a++) begin
      bist_op(8'(a), 1'b0, 1'b1, 1'b0, 1'b0, (a == 3) ? 10'b10_0000_0000 : 10'b0);
    end
    bist_idle(4);
    ram_fault_pkg::enable = 1'b0;
    bist_running = 1'b0;

    if (lanes[0].banks[0].u_patch.u_macro.mem[8'h00] != 64'h5555_5555_5555_5555
        || templates[0].u_template.u_macro.mem[8'h00] != 32'h5555_5555
        || lanes[1].banks[3].u_patch.u_macro.mem[8'h04] != 64'hAAAA_AAAA_AAAA_AAAA) begin
      fail("background 1 pattern");
    end
    if (lanes[0].banks[0].u_patch.u_macro.mem[8'h10] != untouched) begin
      fail("DMA write reached the macro during BIST");
    end

    // bt_fail in cycle c + 2 for a read in cycle c, and nowhere else
    foreach (fail_log[cycle]) begin
      expected = '0;
      foreach (reads[r]) begin
        if (reads[r].cycle + 2 == cycle) begin
          expected = reads[r].mask;
        end
      end
      checks++;
      if (fail_log[cycle] != expected) begin
        fail($sformatf("bt_fail %b in cycle %0d, expected %b", fail_log[cycle], cycle, expected));
      end
    end
  endtask

  // sequence
  initial begin
    string folder;
    int    seed;
    if (!$value$plusargs("cases=%s", folder)) begin
      $fatal(1, "no +cases=FOLDER");
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    void'($value$plusargs("flip=%d", flip_entry));
    $readmemh({folder, "/count.hex"}, count_words);
    cases = int'(count_words[0]);
    if (cases < 3 || cases > MAX_CASES) begin
      $fatal(1, "case count %0d", cases);
    end
    $readmemh({folder, "/params.hex"}, params_words, 0, 8*cases - 1);
    $readmemh({folder, "/patch.hex"}, patch_words, 0, 1024*cases - 1);
    $readmemh({folder, "/template.hex"}, template_words, 0, 112*cases - 1);
    $readmemh({folder, "/sums.hex"}, sums_words, 0, 43*cases - 1);
    $readmemh({folder, "/samples.hex"}, samples_words, 0, 441*cases - 1);
    for (int i = 0; i < cases; i++) begin
      loaded[i] = 1'b0;
    end
    gain[0] = '0;
    gain[1] = '0;
    bias[0] = '0;
    bias[1] = '0;

    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // the first two cases load while the sampler is idle
    load_probability = 100;
    load_case(0);
    load_case(1);

    // each later case loads into the slot that has just finished issuing
    for (int i = 0; i < cases; i++) begin
      while (!loaded[i]) @(negedge clk);
      while (!(u_warp.advance && u_warp.last) && busy) @(negedge clk);
      start_iteration(i);
      if (i > 0 && i + 1 < cases) begin
        if (i == 1) begin
          load_probability = 50;
          forced_first = 2;
          forced_last = 3;
        end else begin
          load_probability = (i % 3 == 0) ? 90 : 30;
        end
        fork
          automatic int next = i + 1;
          load_case(next);
        join_none
      end
      @(negedge clk);
      start = 1'b0;
    end
    while (snapshots_checked < cases) @(negedge clk);
    repeat (20) @(negedge clk);
    if (forced_first != 0 || forced_last != 0) begin
      fail("no stall in the first or last issue cycle");
    end

    check_bist();

    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
      $finish;
    end else begin
      $display("0 passed, 1 failed");
      $fatal(1, "datapath unit test failed");
    end
  end

  initial begin
    #2000000;
    $fatal(1, "timeout");
  end

endmodule
