`timescale 1ns/1ps
module register_port_tb;

  localparam logic [31:0] BLOCK_ID = 32'h4B4C_5401;

  logic        reg_clk = 1'b0;
  logic        core_clk = 1'b0;
  logic        reg_rst_raw_n = 1'b0;
  logic        core_rst_raw_n = 1'b0;
  logic        reg_port_open;
  logic        reg_rst_n;
  logic        core_port_open;
  logic        core_rst_n;

  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic        reg_ack;

  logic [23:0] thresh;
  logic [7:0]  iter_limit;
  logic        restart;
  logic        quarantine = 1'b0;
  logic [1:0]  slot_busy = 2'b00;
  logic        load_active = 1'b0;
  logic        bist_active = 1'b0;
  logic [15:0] solve_cycles = 16'd211;
  logic [31:0] iter_count = 32'h1234_5678;
  logic [15:0] stall_max = 16'd133;

  int          checks = 0;
  int          errors = 0;
  int          restarts = 0;
  int          late_wiped = 0;
  real         core_half = 0.5555;

  always #2 reg_clk = !reg_clk;

  initial begin
    #0.37;
    forever #(core_half) core_clk = !core_clk;
  end

  reset_sync u_reg_reset (
    .clk       (reg_clk),
    .rst_raw_n (reg_rst_raw_n),
    .test_mode (1'b0),
    .port_open (reg_port_open),
    .rst_n     (reg_rst_n)
  );

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_raw_n (core_rst_raw_n),
    .test_mode (1'b0),
    .port_open (core_port_open),
    .rst_n     (core_rst_n)
  );

  register_port dut (
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .reg_rst_raw_n  (reg_rst_raw_n),
    .reg_port_open  (reg_port_open),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr[11:2]),
    .reg_wdata      (reg_wdata[23:0]),
    .reg_rdata      (reg_rdata),
    .reg_ack        (reg_ack),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .core_port_open (core_port_open),
    .thresh         (thresh),
    .iter_limit     (iter_limit),
    .restart        (restart),
    .quarantine     (quarantine),
    .slot_busy      (slot_busy),
    .load_active    (load_active),
    .bist_active    (bist_active),
    .solve_cycles   (solve_cycles),
    .iter_count     (iter_count),
    .stall_max      (stall_max)
  );

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      $display("check failed: %s at %0t", what, $time);
    end
  endtask

  // when the core carries out a write, and whether core_rst_n was still high
  logic [23:0] watch_value;
  real         effect_time;
  bit          effect_in_reset;

  always @(negedge core_clk) begin
    if (restart) begin
      restarts++;
    end
    if ((restart || thresh === watch_value) && effect_time < 0) begin
      effect_time = $realtime;
      effect_in_reset = !core_rst_raw_n;
    end
  end

  // four phases: the core's acknowledge rises only while its request is up
  logic core_ack_before = 1'b0;

  always @(negedge core_clk) begin
    if (dut.core_ack_q && !core_ack_before && !dut.core_req_sync) begin
      errors++;
      $display("check failed: acknowledge rose without a request at %0t", $time);
    end
    core_ack_before = dut.core_ack_q;
  end

  // no acknowledge while the logic behind the port is in reset
  always @(negedge reg_clk) begin
    if (reg_ack && !reg_rst_n) begin
      errors++;
      $display("check failed: acknowledge in reset at %0t", $time);
    end
  end

  // one access; drives at the falling edge and samples there
  bit   master_abort = 1'b0;
  real  ack_time;

  task automatic access(input bit we, input logic [11:0] addr, input logic [31:0] wdata, input bit keep,
                        output logic [31:0] rdata, output int cycles, output bit acked);
    reg_req = 1'b1;
    reg_we = we;
    reg_addr = addr;
    reg_wdata = wdata;
    cycles = reg_ack ? 0 : 1;
    acked = 1'b0;
    rdata = 'x;
    while (!acked && !master_abort && cycles < 400) begin
      @(negedge reg_clk);
      cycles++;
      if (reg_ack) begin
        acked = 1'b1;
        rdata = reg_rdata;
        ack_time = $realtime;
      end
    end
    if (!keep || !acked) begin
      reg_req = 1'b0;
    end
  endtask

  function automatic bit core_address(logic [11:0] addr);
    return addr[11:6] == 0 && addr[5:2] >= 4 && addr[5:2] <= 9;
  endfunction

  logic [23:0] thresh_model = 24'h000800;
  logic [7:0]  limit_model = 8'd16;
  int          worst_local = 0;
  int          worst_core = 0;

  function automatic logic [31:0] expected(logic [11:0] addr);
    if (addr[11:6] != 0) begin
      return 32'd0;
    end
    case (addr[5:2])
      0: return BLOCK_ID;
      1: return {26'd0, bist_active, load_active, slot_busy, quarantine, 1'b0};
      5: return {8'd0, thresh_model};
      6: return {24'd0, limit_model};
      7: return {16'd0, solve_cycles};
      8: return iter_count;
      9: return {16'd0, stall_max};
      default: return 32'd0;
    endcase
  endfunction

  // access checked against the model, no reset involved
  task automatic checked_access(input bit we, input logic [11:0] addr, input logic [31:0] wdata, input bit keep);
    logic [31:0] rdata;
    int cycles;
    bit acked;
    int restarts_before;
    restarts_before = restarts;
    access(we, addr, wdata, keep, rdata, cycles, acked);
    check(acked, $sformatf("access to %h acknowledged", addr));
    if (core_address(addr)) begin
      check(cycles <= 12, $sformatf("core access to %h in %0d cycles", addr, cycles));
      if (cycles > worst_core) begin
        worst_core = cycles;
      end
    end else begin
      check(cycles <= 2, $sformatf("local access to %h in %0d cycles", addr, cycles));
      if (cycles > worst_local) begin
        worst_local = cycles;
      end
    end
    if (!we) begin
      check(rdata === expected(addr), $sformatf("read %h gave %h, expected %h", addr, rdata, expected(addr)));
    end else begin
      if (addr[11:2] == 10'd5) begin
        thresh_model = wdata[23:0];
      end
      if (addr[11:2] == 10'd6) begin
        limit_model = wdata[7:0];
      end
      if (addr[11:2] == 10'd4) begin
        check(restarts - restarts_before == (wdata[0] ? 1 : 0), "one restart pulse per CTRL write with bit 0");
      end else begin
        check(restarts == restarts_before, "no restart pulse on other writes");
      end
    end
  endtask

  task automatic reset_both(input int reg_cycles);
    reg_rst_raw_n = 1'b0;
    core_rst_raw_n = 1'b0;
    repeat (reg_cycles) @(posedge reg_clk);
    #1.3;
    reg_rst_raw_n = 1'b1;
    core_rst_raw_n = 1'b1;
    thresh_model = 24'h000800;
    limit_model = 8'd16;
  endtask

  logic [11:0] addresses [14] = '{12'h000, 12'h004, 12'h008, 12'h00C, 12'h010, 12'h014, 12'h018,
                                  12'h01C, 12'h020, 12'h024, 12'h028, 12'h100, 12'hFFC, 12'h016};

  initial begin
    logic [31:0] rdata;
    int cycles;
    bit acked;

    // power-up from random flops
    reset_both(10);
    repeat (6) @(negedge reg_clk);

    // every address once
    for (int i = 0; i < 14; i++) begin
      checked_access(1'b0, addresses[i], 32'd0, 1'b0);
    end
    check(thresh === 24'h000800 && iter_limit === 8'd16, "reset values");

    // status copies
    for (int i = 0; i < 16; i++) begin
      @(negedge core_clk);
      {bist_active, load_active, slot_busy, quarantine} = 5'($urandom);
      repeat (4) @(negedge reg_clk);
      checked_access(1'b0, 12'h004, 32'd0, 1'b0);
    end

    // writes, read-only registers and unmapped addresses
    checked_access(1'b1, 12'h014, 32'hFFAB_CDEF, 1'b0);
    checked_access(1'b0, 12'h014, 32'd0, 1'b0);
    checked_access(1'b1, 12'h018, 32'h0000_0107, 1'b0);
    checked_access(1'b0, 12'h018, 32'd0, 1'b0);
    checked_access(1'b1, 12'h010, 32'h0000_0001, 1'b0);
    checked_access(1'b1, 12'h010, 32'h0000_0002, 1'b0);
    checked_access(1'b0, 12'h010, 32'd0, 1'b0);
    checked_access(1'b1, 12'h01C, 32'hFFFF_FFFF, 1'b0);
    checked_access(1'b1, 12'h028, 32'hFFFF_FFFF, 1'b0);
    checked_access(1'b1, 12'h054, 32'h0000_0001, 1'b0);
    checked_access(1'b1, 12'h000, 32'hFFFF_FFFF, 1'b0);
    checked_access(1'b0, 12'h014, 32'd0, 1'b0);
    checked_access(1'b0, 12'h000, 32'd0, 1'b0);
    check(thresh === thresh_model && iter_limit === limit_model, "core registers hold the written values");

    // random traffic, back to back or with gaps
    for (int i = 0; i < 400; i++) begin
      logic [11:0] addr;
      bit we;
      int gap;
      addr = addresses[$urandom_range(0, 13)];
      we = $urandom_range(0, 2) == 0;
      gap = $urandom_range(0, 3);
      checked_access(we, addr, $urandom, gap == 0);
      if (gap != 0) begin
        if ($urandom_range(0, 3) == 0) begin
          @(negedge core_clk);
          solve_cycles = 16'($urandom);
          iter_count = $urandom;
          stall_max = 16'($urandom);
          repeat (2) @(negedge reg_clk);
        end
        repeat (gap - 1) @(negedge reg_clk);
      end
    end
    reg_req = 1'b0;
    @(negedge reg_clk);

    // a core reset in every cycle of a core access, at the minimum length and longer
    for (int length = 8; length <= 24; length += 4) begin
      for (int offset = 0; offset < 64; offset++) begin
        logic [31:0] value;
        bit restart_write;
        real assert_time;
        real release_time;
        int restarts_after;
        restart_write = offset % 2 == 1;
        value = {8'd0, 24'($urandom)};
        repeat ($urandom_range(0, 3)) @(negedge core_clk);
        watch_value = restart_write ? 24'hFFFFFF : value[23:0];
        effect_time = -1.0;
        solve_cycles = 16'($urandom);
        fork
          begin
            real crossing_ack;
            access(1'b1, restart_write ? 12'h010 : 12'h014, restart_write ? 32'd1 : value, 1'b1, rdata, cycles, acked);
            crossing_ack = ack_time;
            // a core read straight after: answered by its own access, not a stale one
            access(1'b0, 12'h01C, 32'd0, 1'b0, rdata, cycles, acked);
            check(acked && rdata === {16'd0, solve_cycles}, $sformatf("read after the crossing access gave %h", rdata));
            ack_time = crossing_ack;
          end
          begin
            repeat (offset) @(negedge core_clk);
            #(0.1 * $urandom_range(0, 5));
            core_rst_raw_n = 1'b0;
            assert_time = $realtime;
            repeat (length) @(posedge core_clk);
            #0.2;
            core_rst_raw_n = 1'b1;
            release_time = $realtime;
            restarts_after = restarts;
          end
        join
        // an acknowledge during the reset belongs to an access made before it
        if (ack_time > assert_time && ack_time < release_time && effect_time >= 0) begin
          check(effect_time < assert_time, "acknowledged access was made before the reset");
        end
        repeat (12) @(negedge reg_clk);
        check(acked, "access across a core reset acknowledged");
        // ack before the reset: cleared by it; ack after: carried out after it
        if (ack_time < assert_time) begin
          check(restarts == restarts_after, "no restart after the reset for an access finished before it");
          check(thresh === 24'h000800, "access finished before the reset is cleared");
        end else if (ack_time > release_time + (length >= 16 ? 0.0 : 6.0)) begin
          check(restarts == restarts_after + (restart_write ? 1 : 0), "restart carried out after the reset");
          check(restart_write ? thresh === 24'h000800 : thresh === value[23:0], "write carried out after the reset");
        end else begin
          check(restarts - restarts_after <= (restart_write ? 1 : 0), "at most one restart after the reset");
          check(thresh === 24'h000800 || thresh === value[23:0], "write either cleared or carried out");
        end
        if (ack_time > release_time && !restart_write && thresh !== value[23:0]) begin
          late_wiped++;
          $display("note: write cleared, acknowledge %0.2f ns after a %0d-cycle reset's release", ack_time - release_time, length);
        end
        thresh_model = thresh;
        limit_model = 8'd16;
        checked_access(1'b0, 12'h014, 32'd0, 1'b0);
        checked_access(1'b1, 12'h018, 32'd9, 1'b1);
        checked_access(1'b0, 12'h018, 32'd0, 1'b0);
      end
    end

    // a register reset in every cycle of an access, from before its start, since the
    // logic reset follows the port by four cycles; the master drops or holds its request
    for (int offset = -24; offset < 48; offset++) begin
      logic [31:0] value;
      logic [23:0] old;
      bit hold;
      real assert_time;
      old = thresh;
      value = {8'd0, 24'($urandom)};
      hold = (offset + 24) % 3 == 2;
      acked = 1'b0;
      fork
        begin
          if (offset < 0) begin
            repeat (-offset) @(negedge core_clk);
            @(negedge reg_clk);
          end
          access(1'b1, 12'h014, value, 1'b0, rdata, cycles, acked);
        end
        begin
          if (offset >= 0) begin
            repeat (offset / 4) @(negedge reg_clk);
            repeat (offset % 4) @(negedge core_clk);
          end
          reg_rst_raw_n = 1'b0;
          assert_time = $realtime;
          if (offset >= 0) begin
            master_abort = !hold;
          end else begin
            #20;
            master_abort = !hold;
          end
        end
      join_any
      wait (!reg_rst_raw_n);
      if (acked) begin
        check(ack_time < assert_time + 3 * 4.0, "acknowledge only before the port closes");
      end
      repeat (8) @(posedge reg_clk);
      #0.7;
      reg_rst_raw_n = 1'b1;
      master_abort = 1'b0;
      wait (reg_rst_n === 1'b1);
      wait (!reg_req);
      // an access in the first cycle after the reset ends
      @(negedge reg_clk);
      thresh_model = thresh;
      access(1'b0, 12'h014, 32'd0, 1'b0, rdata, cycles, acked);
      check(acked && cycles <= 12, "first access after a register reset");
      check(rdata[23:0] === old || rdata[23:0] === value[23:0], "aborted write either lost or whole");
      thresh_model = rdata[23:0];
      checked_access(1'b1, 12'h014, 32'h0000_0800, 1'b0);
      checked_access(1'b0, 12'h014, 32'd0, 1'b0);
    end

    // both resets together during an access, then an access at once
    for (int offset = 0; offset < 24; offset++) begin
      fork
        access(1'b1, 12'h014, 32'h0000_1111, 1'b0, rdata, cycles, acked);
        begin
          repeat (offset) @(negedge core_clk);
          master_abort = 1'b1;
          reset_both(8);
          master_abort = 1'b0;
        end
      join
      wait (reg_rst_n === 1'b1);
      @(negedge reg_clk);
      checked_access(1'b0, 12'h014, 32'd0, 1'b0);
      checked_access(1'b0, 12'h000, 32'd0, 1'b0);
    end

    $display("worst latency: local %0d, core %0d cycles; %0d acknowledges after a short reset's release found the write cleared",
             worst_local, worst_core, late_wiped);
    if (errors == 0) begin
      $display("TEST PASS %0d checks", checks);
    end else begin
      $display("TEST FAIL %0d of %0d checks", errors, checks);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("TEST FAIL watchdog");
    $finish;
  end

endmodule
