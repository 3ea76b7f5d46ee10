module tck_phase_tb;

  import bench_pkg::*;

  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic tck = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic trst_n = 1'b0;

  logic         desc_ready;
  logic         dma_ready;
  logic         res_valid;
  logic [127:0] res_data;
  logic         reg_req;
  logic         reg_we;
  logic [11:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic [31:0]  reg_rdata;
  logic         reg_ack;
  logic         tms;
  logic         tdi;
  logic         tdo;
  logic         tdo_en;
  logic [15:0]  scan_out;

  klt_tracker dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .tck        (tck),
    .trst_n     (trst_n),
    .desc_valid (1'b0),
    .desc_ready (desc_ready),
    .desc_data  (128'd0),
    .dma_valid  (1'b0),
    .dma_ready  (dma_ready),
    .dma_data   (256'd0),
    .dma_tag    (4'd0),
    .dma_last   (1'b0),
    .res_valid  (res_valid),
    .res_ready  (1'b1),
    .res_data   (res_data),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .reg_ack    (reg_ack),
    .tms        (tms),
    .tdi        (tdi),
    .tdo        (tdo),
    .tdo_en     (tdo_en),
    .scan_en    (1'b0),
    .scan_in    (16'd0),
    .scan_out   (scan_out),
    .test_mode  (1'b0)
  );

  register_master regs (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .req   (reg_req),
    .we    (reg_we),
    .addr  (reg_addr),
    .wdata (reg_wdata),
    .rdata (reg_rdata),
    .ack   (reg_ack)
  );

  tap_master tap (
    .tck    (tck),
    .trst_n (trst_n),
    .tms    (tms),
    .tdi    (tdi),
    .tdo    (tdo),
    .tdo_en (tdo_en)
  );

  // run settings

  real core_period = 1.111;
  real core_high = 0.556;
  real tck_period = 20.0;
  real phase_step = 1.0;
  int  offset_first = -12;
  int  offset_last = 12;
  bit  from_register = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("phase_step_ns=%f", phase_step));
    void'($value$plusargs("offset_first=%d", offset_first));
    void'($value$plusargs("offset_last=%d", offset_last));
    from_register = $test$plusargs("register_start");
    core_high = $floor(core_period * 500.0 + 0.5) / 1000.0;
  end

  // clocks

  initial begin
    #(0.3);
    forever begin
      core_clk = 1'b1;
      #(core_high);
      core_clk = 1'b0;
      #(core_period - core_high);
    end
  end

  initial begin
    #(1.3);
    forever begin
      reg_clk = 1'b1;
      #(2.0);
      reg_clk = 1'b0;
      #(2.0);
    end
  end

  // A request stretches one low phase of tck, so that its rising edges from
  // then on fall at the requested time modulo the period. The TAP sits in
  // Run-Test/Idle meanwhile, where a stopped tck is allowed.
  bit      align_pending = 1'b0;
  realtime align_target = 0.0;

  initial begin
    realtime next_rise;
    #(3.7);
    forever begin
      tck = 1'b1;
      #(tck_period / 2.0);
      tck = 1'b0;
      next_rise = $realtime + tck_period / 2.0;
      if (align_pending) begin
        next_rise = align_target - tck_period * $floor((align_target - next_rise) / tck_period);
        align_pending = 1'b0;
      end
      #(next_rise - $realtime);
    end
  end

  // core cycles and the run seen at dma_ready

  longint  core_cycle = 0;
  realtime core_edge_time = 0.0;
  int      dma_low_cycles = 0;
  longint  dma_low_begin = 0;
  int      episodes = 0;
  bit      episode_active = 1'b0;
  longint  episode_start = 0;
  int      episode_length = 0;

  always @(posedge core_clk) begin
    core_cycle++;
    core_edge_time = $realtime;
  end

  // The run's end is the first rising edge at which dma_ready is high again,
  // counted as the locked bench counts it.
  always @(negedge core_clk) begin
    if (core_rst_n && dma_ready === 1'b0) begin
      if (dma_low_cycles == 0) begin
        dma_low_begin = core_cycle + 1;
      end
      dma_low_cycles++;
      if (dma_low_cycles == 9) begin
        episode_active = 1'b1;
        episode_start = dma_low_begin;
        episodes++;
      end
    end else begin
      if (episode_active) begin
        episode_active = 1'b0;
        episode_length = dma_low_cycles;
      end
      dma_low_cycles = 0;
    end
  end

  task automatic wait_cycles(input int cycles);
    repeat (cycles) begin
      @(negedge core_clk);
    end
  endtask

  task automatic wait_run_start(input int runs_seen, input string what);
    longint start;
    start = core_cycle;
    while (episodes == runs_seen) begin
      @(negedge core_clk);
      if (core_cycle - start > 400) begin
        fail($sformatf("%s: no run at dma_ready within 400 cycles", what));
      end
    end
  endtask

  task automatic wait_run_end(input string what);
    longint start;
    start = core_cycle;
    while (episode_active || dma_ready !== 1'b1) begin
      @(negedge core_clk);
      if (core_cycle - start > 4 * BIST_CYCLES) begin
        fail($sformatf("%s: dma_ready still low after %0d cycles", what, 4 * BIST_CYCLES));
      end
    end
  endtask

  // as the locked bench asserts it, at a falling edge of core_clk
  task automatic core_reset(input int cycles);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (cycles) begin
      @(negedge core_clk);
    end
    core_rst_n = 1'b1;
  endtask

  // TAP access

  task automatic bist_control(input bit start);
    logic [127:0] out;
    tap.load_instruction(IR_BIST_CTRL);
    tap.shift_dr(2, {126'b0, 1'b0, start}, out);
  endtask

  task automatic bist_status(output logic [90:0] status);
    logic [127:0] out;
    tap.load_instruction(IR_BIST_STATUS);
    tap.shift_dr(BIST_STATUS_BITS, '0, out);
    status = out[BIST_STATUS_BITS - 1:0];
  endtask

  // release 1.1's BIST_CTRL, cleared by the core reset of every trial
  localparam logic [11:0] ADDR_BIST_CTRL = 12'h028;

  task automatic arm_run();
    if (from_register) begin
      bist_control(1'b0);
      regs.write(ADDR_BIST_CTRL, 32'h1);
    end else begin
      bist_control(1'b1);
    end
  endtask

  // a stuck bit in lane 0's bank 2 gives the run a result of its own
  localparam int FAULT_MACRO = 2;
  localparam logic [7:0] FAULT_ADDRESS = 8'h47;

  function automatic logic [90:0] expected_status();
    logic [90:0] status;
    status = '0;
    status[0] = 1'b1;
    status[10:1] = ~(10'd1 << FAULT_MACRO);
    status[11 + 8 * FAULT_MACRO +: 8] = FAULT_ADDRESS;
    return status;
  endfunction

  function automatic string describe(logic [90:0] status);
    return $sformatf("done %b pass %b macro %0d address %h", status[0], status[10:1], FAULT_MACRO,
                     status[11 + 8 * FAULT_MACRO +: 8]);
  endfunction

  // one run, with tck aligned to its end and a core reset at an offset from it

  int run_length = 0;

  task automatic trial(input int offset, input real phase);
    logic [90:0] status;
    longint end_cycle;
    realtime end_time;
    int runs_seen;
    string outcome;
    runs_seen = episodes;
    arm_run();
    wait_run_start(runs_seen, $sformatf("offset %0d phase %0.3f", offset, phase));
    end_cycle = episode_start + run_length;

    while (core_cycle < end_cycle - 100) begin
      @(negedge core_clk);
    end
    end_time = core_edge_time + (end_cycle - core_cycle) * core_period;
    align_target = end_time + phase;
    align_pending = 1'b1;

    while (core_cycle < end_cycle + offset) begin
      @(negedge core_clk);
    end
    if (!episode_active && episode_length != run_length) begin
      fail($sformatf("offset %0d phase %0.3f: dma_ready low for %0d cycles, the first run %0d", offset, phase,
                     episode_length, run_length));
    end
    core_reset(16);
    wait_cycles(40);
    if (align_pending) begin
      fail($sformatf("offset %0d phase %0.3f: tck was not aligned before the reset", offset, phase));
    end

    bist_status(status);
    if (status === expected_status()) begin
      outcome = "copied";
    end else if (status === '0) begin
      outcome = "abandoned";
    end else begin
      fail($sformatf("offset %0d phase %0.3f: BIST_STATUS %s, expected %s or 0", offset, phase, describe(status),
                     describe(expected_status())));
    end
    $display("TRIAL offset %0d phase %0.3f %s", offset, phase, outcome);
    if (!from_register) begin
      bist_control(1'b0);
    end
    wait_run_end($sformatf("offset %0d phase %0.3f", offset, phase));
  endtask

  initial begin
    int runs_seen;
    logic [90:0] status;
    string source_name;
    ram_fault_pkg::target = $sformatf("u_patch_l0_b%0d", FAULT_MACRO);
    ram_fault_pkg::address = FAULT_ADDRESS;
    ram_fault_pkg::bit_index = 35;
    ram_fault_pkg::stuck_value = 1'b1;
    ram_fault_pkg::enable = 1'b1;

    // power-up
    fork
      begin
        wait_cycles(16);
        core_rst_n = 1'b1;
      end
      begin
        repeat (10) begin
          @(negedge reg_clk);
        end
        reg_rst_n = 1'b1;
      end
      begin
        repeat (3) begin
          @(negedge tck);
        end
        trst_n = 1'b1;
      end
    join
    tap.after_reset();
    tap.read_idcode("after power-up");
    wait_cycles(20);

    // a whole run for its length
    runs_seen = episodes;
    bist_control(1'b1);
    wait_run_start(runs_seen, "first run");
    wait_run_end("first run");
    run_length = episode_length;
    wait_cycles(40);
    bist_status(status);
    if (status !== expected_status()) begin
      fail($sformatf("first run: BIST_STATUS %s, expected %s", describe(status), describe(expected_status())));
    end
    bist_control(1'b0);
    source_name = from_register ? "register port" : "TAP";
    $display("RUN core_clk %0.3f ns, dma_ready low for %0d cycles, %s, trials armed from the %s", core_period,
             run_length, describe(status), source_name);

    for (int offset = offset_first; offset <= offset_last; offset++) begin
      for (int step = 0; step * phase_step < tck_period - 0.0001; step++) begin
        trial(offset, step * phase_step);
      end
    end
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #(50_000_000.0);
    fail("watchdog: the sweep is still going after 50 ms");
  end

endmodule
