module tb_test_logic;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_CTRL = 4'b0100;
  localparam logic [3:0] IR_BIST_STATUS = 4'b0101;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam int RUN_OPERATIONS = 2560;
  localparam int QUIET_CYCLES = 4000;

  logic        core_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        tck = 1'b0;
  logic        trst_n = 1'b0;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        tdo;
  logic        tdo_en;
  logic        idle = 1'b1;

  logic        bist_start;
  logic        bist_background;
  logic        bist_armed;
  logic        bist_running;
  logic        bist_done;
  logic [9:0]  pass;
  logic [79:0] fail_addr;
  logic [7:0]  bt_addr;
  logic        bt_we;
  logic        bt_read;
  logic        bt_data_bit;
  logic        bt_expect_bit;
  logic        bt_background;
  logic [9:0]  bt_fail;
  logic [9:0]  late_fault = '0;
  logic [7:0]  late_fault_address = 8'h00;

  int          error_count = 0;
  int          check_count = 0;

  // clocks
  always begin
    #555 core_clk = 1'b1;
    #556 core_clk = 1'b0;
  end

  always begin
    #10000 tck = 1'b1;
    #10000 tck = 1'b0;
  end

  jtag_tap u_tap (
    .tck             (tck),
    .trst_n          (trst_n),
    .tms             (tms),
    .tdi             (tdi),
    .tdo             (tdo),
    .tdo_en          (tdo_en),
    .bist_start      (bist_start),
    .bist_background (bist_background),
    .bist_done_core  (bist_done),
    .pass            (pass),
    .fail_addr       (fail_addr)
  );

  memory_bist u_bist (
    .clk                 (core_clk),
    .rst_n               (rst_n),
    .bist_start_raw      (bist_start),
    .bist_background_raw (bist_background),
    .idle                (idle),
    .bist_armed          (bist_armed),
    .bist_running        (bist_running),
    .bist_done           (bist_done),
    .pass                (pass),
    .fail_addr           (fail_addr),
    .bt_addr             (bt_addr),
    .bt_we               (bt_we),
    .bt_read             (bt_read),
    .bt_data_bit         (bt_data_bit),
    .bt_expect_bit       (bt_expect_bit),
    .bt_background       (bt_background),
    .bt_fail             (bt_fail)
  );

  // macros 0 to 7
  patch_ram_stub u_patch_l0_b0 (
    .clk (core_clk), .bist_running (bist_running), .bt_addr (bt_addr), .bt_we (bt_we),
    .bt_read (bt_read), .bt_data_bit (bt_data_bit), .bt_expect_bit (bt_expect_bit),
    .bt_background (bt_background), .late_fault (late_fault[0]),
    .late_fault_address (late_fault_address), .bt_fail (bt_fail[0])
  );

  patch_ram_stub u_patch_l0_b1 (
    .clk (core_clk), .bist_running (bist_running), .bt_addr (bt_addr), .bt_we (bt_we),
    .bt_read (bt_read), .bt_data_bit (bt_data_bit), .bt_expect_bit (bt_expect_bit),
    .bt_background (bt_background), .late_fault (late_fault[1]),
    .late_fault_address (late_fault_address), .bt_fail (bt_fail[1])
  );

  patch_ram_stub u_patch_l0_b2 (
    .clk (core_clk), .bist_running (bist_running), .bt_addr (bt_addr), .bt_we (bt_we),
    .bt_read (bt_read), .bt_data_bit (bt_data_bit), .bt_expect_bit (bt_expect_bit),
    .bt_background (bt_background), .late_fault (late_fault[2]),
    .late_fault_address (late_fault_address), .bt_fail (bt_fail[2])
  );

  patch_ram_stub u_patch_l0_b3 (
    .clk (core_clk), .bist_running (bist_running), .bt_addr (bt_addr), .bt_we (bt_we),
    .bt_read (bt_read), .bt_data_bit (bt_data_bit), .bt_expect_bit (bt_expect_bit),
    .bt_background (bt_background), .late_fault (late_fault[3]),
    .late_fault_address (late_fault_address), .bt_fail (bt_fail[3])
  );

  patch_ram_stub u_patch_l1_b0 (
    .clk (core_clk), .bist_running (bist_running), .bt_addr (bt_addr), .bt_we (bt_we),
    .bt_read (bt_read), .bt_data_bit (bt_data_bit), .bt_expect_bit (bt_expect_bit),
    .bt_background (bt_background), .late_fault (late_fault[4]),
    .late_fault_address (late_fault_address), .bt_fail (bt_fail[4])
  );

  patch_ram_stub u_patch_l1_b1 (
    .clk (core_clk), .bist_running (bist_running), .bt_addr (bt_addr), .bt_we (bt_we),
    .bt_read (bt_read), .bt_data_bit (bt_data_bit), .bt_expect_bit (bt_expect_bit),
    .bt_background (bt_background), .late_fault (late_fault[5]),
    .late_fault_address (late_fault_address), .bt_fail (bt_fail[5])
  );

  patch_ram_stub u_patch_l1_b2 (
    .clk (core_clk), .bist_running (bist_running), .bt_addr (bt_addr), .bt_we (bt_we),
    .bt_read (bt_read), .bt_data_bit (bt_data_bit), .bt_expect_bit (bt_expect_bit),
    .bt_background (bt_background), .late_fault (late_fault[6]),
    .late_fault_address (late_fault_address), .bt_fail (bt_fail[6])
  );

  patch_ram_stub u_patch_l1_b3 (
    .clk (core_clk), .bist_running (bist_running), .bt_addr (bt_addr), .bt_we (bt_we),
    .bt_read (bt_read), .bt_data_bit (bt_data_bit), .bt_expect_bit (bt_expect_bit),
    .bt_background (bt_background), .late_fault (late_fault[7]),
    .late_fault_address (late_fault_address), .bt_fail (bt_fail[7])
  );

  // macros 8 and 9
  template_ram_stub u_template_s0 (
    .clk (core_clk), .bist_running (bist_running), .bt_addr (bt_addr), .bt_we (bt_we),
    .bt_read (bt_read), .bt_data_bit (bt_data_bit), .bt_expect_bit (bt_expect_bit),
    .bt_background (bt_background), .late_fault (late_fault[8]),
    .late_fault_address (late_fault_address), .bt_fail (bt_fail[8])
  );

  template_ram_stub u_template_s1 (
    .clk (core_clk), .bist_running (bist_running), .bt_addr (bt_addr), .bt_we (bt_we),
    .bt_read (bt_read), .bt_data_bit (bt_data_bit), .bt_expect_bit (bt_expect_bit),
    .bt_background (bt_background), .late_fault (late_fault[9]),
    .late_fault_address (late_fault_address), .bt_fail (bt_fail[9])
  );

  function automatic void check(bit condition, string what);
    check_count++;
    if (!condition) begin
      error_count++;
      $display("ERROR %0t ps: %s", $time, what);
    end
  endfunction

  // march sequence monitor
  int   run_count = 0;
  int   arm_count = 0;
  int   done_count = 0;
  int   operation_count = 0;
  int   running_cycles = 0;
  int   arm_to_run_cycles = 0;
  int   arm_cycles = 0;
  int   start_cycles = 0;
  int   start_to_done_cycles = 0;
  logic running_before = 1'b0;
  logic armed_before = 1'b0;
  logic done_before = 1'b0;
  logic start_before = 1'b0;
  logic run_background = 1'b0;

  function automatic void expected_operation(
    input  int         number,
    output logic       write,
    output logic [7:0] address,
    output logic       value
  );
    int element;
    int step;
    if (number < 256) begin
      write = 1'b1;
      address = 8'(number);
      value = 1'b0;
    end else if (number < 2304) begin
      element = 1 + (number - 256) / 512;
      step = (number - 256) % 512;
      write = step[0];
      address = (element >= 3) ? 8'(255 - step / 2) : 8'(step / 2);
      value = (element == 1 || element == 3) ? write : !write;
    end else begin
      write = 1'b0;
      address = 8'(number - 2304);
      value = 1'b0;
    end
  endfunction

  always @(posedge core_clk) begin
    logic       write;
    logic [7:0] address;
    logic       value;
    running_before <= bist_running;
    armed_before <= bist_armed;
    done_before <= bist_done;
    start_before <= bist_start;
    start_cycles++;
    if (bist_start && !start_before) begin
      start_cycles = 0;
    end
    if (bist_armed && !armed_before) begin
      arm_count++;
      arm_cycles = 0;
    end
    if (bist_armed) begin
      arm_cycles++;
    end
    if (bist_running && !running_before) begin
      run_count++;
      operation_count = 0;
      running_cycles = 0;
      arm_to_run_cycles = arm_cycles;
      run_background = bt_background;
    end
    if (bist_running) begin
      running_cycles++;
      check(bt_background == run_background, "background changed during a run");
    end
    if (bist_running && (bt_we || bt_read)) begin
      expected_operation(operation_count, write, address, value);
      check(operation_count < RUN_OPERATIONS, "more operations than March C- has");
      check(bt_we == write && bt_read == !write, $sformatf("operation %0d kind", operation_count));
      check(bt_addr == address, $sformatf("operation %0d address %02x, expected %02x", operation_count, bt_addr, address));
      if (write) begin
        check(bt_data_bit == value, $sformatf("operation %0d write data", operation_count));
      end else begin
        check(bt_expect_bit == value, $sformatf("operation %0d expected read data", operation_count));
      end
      operation_count++;
    end
    if (bist_done && !done_before) begin
      done_count++;
      start_to_done_cycles = start_cycles;
      check(operation_count == RUN_OPERATIONS, $sformatf("run ended after %0d operations", operation_count));
    end
  end

  // tap access
  task automatic tap_step(input logic tms_value, input logic tdi_value, input logic shifting, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
    check(tdo_en == shifting, "tdo_en outside Shift-IR and Shift-DR, or low in them");
  endtask

  task automatic tap_move(input logic tms_value);
    logic ignored;
    tap_step(tms_value, 1'b0, 1'b0, ignored);
  endtask

  task automatic tap_reset_by_tms();
    repeat (5) begin
      tap_move(1'b1);
    end
    tap_move(1'b0);
  endtask

  // from and back to Run-Test/Idle
  task automatic shift_ir(input logic [3:0] code, output logic [3:0] captured);
    logic bit_out;
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], 1'b1, bit_out);
      captured[i] = bit_out;
    end
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  task automatic shift_dr(input logic [127:0] data, input int length, output logic [127:0] captured);
    logic bit_out;
    captured = '0;
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data[i], 1'b1, bit_out);
      captured[i] = bit_out;
    end
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  task automatic load_instruction(input logic [3:0] code);
    logic [3:0] captured;
    shift_ir(code, captured);
    check(captured == 4'b0001, $sformatf("IR captured %04b", captured));
  endtask

  task automatic bist_ctrl_write(input logic start, input logic background);
    logic [127:0] captured;
    load_instruction(IR_BIST_CTRL);
    shift_dr({126'd0, background, start}, 2, captured);
  endtask

  task automatic bist_status_read(output logic done, output logic [9:0] pass_bits, output logic [79:0] addresses);
    logic [127:0] captured;
    load_instruction(IR_BIST_STATUS);
    shift_dr('0, 91, captured);
    done = captured[0];
    pass_bits = captured[10:1];
    addresses = captured[90:11];
  endtask

  task automatic check_status(input logic done, input logic [9:0] pass_bits, input logic [79:0] addresses, input string label);
    logic        read_done;
    logic [9:0]  read_pass;
    logic [79:0] read_addresses;
    bist_status_read(read_done, read_pass, read_addresses);
    check(read_done == done, $sformatf("%s: done %0b, expected %0b", label, read_done, done));
    check(read_pass == pass_bits, $sformatf("%s: pass %010b, expected %010b", label, read_pass, pass_bits));
    check(read_addresses == addresses, $sformatf("%s: failing addresses %020x, expected %020x", label, read_addresses, addresses));
  endtask

  // core side
  task automatic wait_core(input int cycles);
    repeat (cycles) begin
      @(posedge core_clk);
    end
  endtask

  task automatic wait_done(input string label);
    int waited;
    waited = 0;
    while (!bist_done && waited < 3 * RUN_OPERATIONS) begin
      @(posedge core_clk);
      waited++;
    end
    check(bist_done, $sformatf("%s: run did not end", label));
  endtask

  task automatic core_reset(input int cycles);
    @(negedge core_clk);
    rst_n = 1'b0;
    wait_core(cycles);
    @(negedge core_clk);
    rst_n = 1'b1;
  endtask

  // Two tck cycles, asserted just before a rising edge, so that the done
  // synchronizer still shows the old done for a cycle after the release.
  task automatic tap_reset_by_trst();
    @(posedge tck);
    #19000;
    trst_n = 1'b0;
    @(posedge tck);
    @(posedge tck);
    #1000;
    trst_n = 1'b1;
    tap_move(1'b0);
  endtask

  // no arm and no run for a while
  task automatic check_quiet(input string label);
    int runs;
    int arms;
    runs = run_count;
    arms = arm_count;
    wait_core(QUIET_CYCLES);
    check(run_count == runs, $sformatf("%s: a run started", label));
    check(arm_count == arms, $sformatf("%s: a request was armed", label));
    check(!bist_running && !bist_armed && !bist_done, $sformatf("%s: core side not quiet", label));
  endtask

  task automatic set_fault(input string target, input logic [7:0] address, input int bit_index, input bit value);
    ram_fault_pkg::target = target;
    ram_fault_pkg::address = 32'(address);
    ram_fault_pkg::bit_index = bit_index;
    ram_fault_pkg::stuck_value = value;
    ram_fault_pkg::enable = 1'b1;
  endtask

  task automatic check_contents(input logic background, input string label);
    logic [63:0] wide;
    logic [31:0] narrow;
    wide = background ? 64'h5555_5555_5555_5555 : 64'd0;
    narrow = background ? 32'h5555_5555 : 32'd0;
    for (int a = 0; a < 256; a++) begin
      check(u_patch_l0_b0.u_macro.mem[a] == wide, $sformatf("%s: macro 0 word %0d", label, a));
      check(u_patch_l1_b3.u_macro.mem[a] == wide, $sformatf("%s: macro 7 word %0d", label, a));
      check(u_template_s1.u_macro.mem[a] == narrow, $sformatf("%s: macro 9 word %0d", label, a));
    end
  endtask

  function automatic logic [79:0] address_at(input int macro, input logic [7:0] address);
    logic [79:0] addresses;
    addresses = '0;
    addresses[8*macro +: 8] = address;
    return addresses;
  endfunction

  initial begin
    logic [127:0] captured;
    logic [3:0]   ir_captured;
    logic [79:0]  expected_addresses;
    logic [15:0]  pattern;
    int           runs;

    // both resets from power-up
    wait_core(12);
    @(negedge core_clk);
    rst_n = 1'b1;
    #2000;
    trst_n = 1'b1;

    // idcode after reset, then instruction capture
    tap_move(1'b0);
    shift_dr('0, 32, captured);
    check(captured[31:0] == 32'h1B7AC001, $sformatf("IDCODE after reset %08x", captured[31:0]));
    shift_ir(IR_IDCODE, ir_captured);
    check(ir_captured == 4'b0001, "IR capture");
    shift_dr('0, 32, captured);
    check(captured[31:0] == 32'h1B7AC001, "IDCODE by instruction");
    $display("idcode and instruction capture done");

    // bypass, by its code and by an unused code
    pattern = 16'hB38D;
    load_instruction(IR_BYPASS);
    shift_dr({112'd0, pattern}, 16, captured);
    check(captured[15:0] == {pattern[14:0], 1'b0}, $sformatf("BYPASS shifted %04x", captured[15:0]));
    load_instruction(4'b0110);
    shift_dr({112'd0, pattern}, 16, captured);
    check(captured[15:0] == {pattern[14:0], 1'b0}, "unused code selects BYPASS");
    $display("bypass done");

    // passing run, background 0
    bist_ctrl_write(1'b1, 1'b0);
    wait_done("passing run");
    @(posedge core_clk);
    $display("run length: %0d operations, bist_running %0d cycles, armed to running %0d cycles, start to done %0d cycles",
             operation_count, running_cycles, arm_to_run_cycles, start_to_done_cycles);
    check(running_cycles == 2563, $sformatf("bist_running for %0d cycles", running_cycles));
    check(arm_to_run_cycles >= 2, "run started in the first cycle of bist_armed");
    check_status(1'b1, 10'h3FF, '0, "passing run");
    check_contents(1'b0, "background 0");
    load_instruction(IR_BIST_CTRL);
    shift_dr({126'd0, 2'b01}, 2, captured);
    check(captured[1:0] == 2'b01, "BIST_CTRL reads back its update register");
    $display("passing run done");

    // stuck-at in one patch macro
    bist_ctrl_write(1'b0, 1'b0);
    set_fault("u_patch_l1_b2.u_macro", 8'h5A, 17, 1'b1);
    bist_ctrl_write(1'b1, 1'b0);
    wait_done("patch fault");
    check_status(1'b1, 10'h3BF, address_at(6, 8'h5A), "patch fault");

    // stuck-at in one template macro, background 1
    bist_ctrl_write(1'b0, 1'b0);
    set_fault("u_template_s1.u_macro", 8'h77, 31, 1'b0);
    bist_ctrl_write(1'b1, 1'b1);
    wait_done("template fault");
    check_status(1'b1, 10'h1FF, address_at(9, 8'h77), "template fault");
    $display("single faults done");

    // first failing read in time, not lowest address, also in the last element
    bist_ctrl_write(1'b0, 1'b0);
    set_fault("u_patch_l0_b1.u_macro", 8'hC3, 0, 1'b0);
    late_fault_address = 8'h21;
    bist_ctrl_write(1'b1, 1'b0);
    wait (bist_running && operation_count >= 1280);
    late_fault[2:1] = 2'b11;
    wait (bist_running && operation_count >= 2304);
    late_fault[3] = 1'b1;
    wait_done("first fail in time");
    late_fault = '0;
    ram_fault_pkg::enable = 1'b0;
    expected_addresses = address_at(1, 8'hC3) | address_at(2, 8'h21) | address_at(3, 8'h21);
    check_status(1'b1, 10'h3F1, expected_addresses, "first fail in time");
    $display("first failing address done");

    // second run with the other background; its status is hidden until it ends
    bist_ctrl_write(1'b0, 1'b0);
    bist_ctrl_write(1'b1, 1'b1);
    check(bist_running || bist_armed, "second run not under way during the status read");
    check_status(1'b0, '0, '0, "second run in progress");
    check(bist_running, "second run ended before the status read");
    wait_done("second run");
    check(run_background == 1'b1, "second run used background 0");
    check_status(1'b1, 10'h3FF, '0, "second run");
    check_contents(1'b1, "background 1");
    $display("two runs done");

    // TRST alone after a run
    tap_reset_by_trst();
    check(!bist_start && !bist_background, "TRST left BIST_CTRL set");
    check_quiet("TRST after a run");
    check_status(1'b0, '0, '0, "TRST after a run");

    // Test-Logic-Reset alone after a run
    bist_ctrl_write(1'b1, 1'b0);
    wait_done("run before Test-Logic-Reset");
    check_status(1'b1, 10'h3FF, '0, "run before Test-Logic-Reset");
    tap_reset_by_tms();
    check(!bist_start, "Test-Logic-Reset left start set");
    check_quiet("Test-Logic-Reset after a run");
    check_status(1'b0, '0, '0, "Test-Logic-Reset after a run");
    $display("TAP resets after a run done");

    // core reset alone after a run keeps the copy in the TAP
    bist_ctrl_write(1'b1, 1'b0);
    wait_done("run before core reset");
    wait_core(200);
    core_reset(8);
    check_quiet("core reset after a run");
    check_status(1'b1, 10'h3FF, '0, "core reset after a run");

    // a core reset during a run abandons it
    bist_ctrl_write(1'b0, 1'b0);
    bist_ctrl_write(1'b1, 1'b0);
    wait (bist_running && operation_count >= 1000);
    core_reset(8);
    check_quiet("core reset during a run");
    check_status(1'b0, '0, '0, "core reset during a run");

    // TRST during a run abandons it
    bist_ctrl_write(1'b0, 1'b0);
    bist_ctrl_write(1'b1, 1'b0);
    wait (bist_running && operation_count >= 1500);
    tap_reset_by_trst();
    check_quiet("TRST during a run");
    check_status(1'b0, '0, '0, "TRST during a run");

    // start written 0 during a run abandons it
    bist_ctrl_write(1'b1, 1'b0);
    wait (bist_running && operation_count >= 500);
    bist_ctrl_write(1'b0, 1'b0);
    check_quiet("start cleared during a run");
    check_status(1'b0, '0, '0, "start cleared during a run");

    // a start that rises during a core reset is ignored
    @(negedge core_clk);
    rst_n = 1'b0;
    bist_ctrl_write(1'b1, 1'b0);
    wait_core(20);
    @(negedge core_clk);
    rst_n = 1'b1;
    check_quiet("start during core reset");
    bist_ctrl_write(1'b0, 1'b0);
    $display("core reset and abandoned runs done");

    // start while the tracker is busy waits for idle
    idle = 1'b0;
    runs = run_count;
    bist_ctrl_write(1'b1, 1'b0);
    wait_core(20);
    check(bist_armed, "start while busy: not armed");
    wait_core(3000);
    check(run_count == runs && bist_armed && !bist_running, "start while busy: did not wait");
    @(negedge core_clk);
    idle = 1'b1;
    wait_core(3);
    check(bist_running, "start while busy: no run within 3 cycles of idle");
    wait_done("start while busy");
    check_status(1'b1, 10'h3FF, '0, "start while busy");

    // withdraw
    bist_ctrl_write(1'b0, 1'b0);
    idle = 1'b0;
    bist_ctrl_write(1'b1, 1'b0);
    wait_core(20);
    check(bist_armed, "withdraw: not armed");
    bist_ctrl_write(1'b0, 1'b0);
    wait_core(20);
    check(!bist_armed, "withdraw: still armed");
    @(negedge core_clk);
    idle = 1'b1;
    check_quiet("withdraw");
    check_status(1'b0, '0, '0, "withdraw");
    $display("busy start and withdraw done");
    check(run_count == done_count + 3, $sformatf("%0d runs, %0d ended, 3 abandoned", run_count, done_count));

    // start written 0 as a run ends, swept across the TAP update
    for (int remaining = 320; remaining >= 250; remaining -= 5) begin
      bist_ctrl_write(1'b1, 1'b0);
      wait (bist_running && operation_count >= RUN_OPERATIONS - remaining);
      bist_ctrl_write(1'b0, 1'b0);
      wait_core(100);
      check_status(1'b0, '0, '0, $sformatf("start cleared %0d operations before the end", remaining));
    end
    $display("start cleared as a run ends done");

    if (error_count == 0) begin
      $display("PASS test_logic: %0d checks, %0d runs", check_count, run_count);
    end else begin
      $fatal(1, "FAIL test_logic: %0d of %0d checks failed", error_count, check_count);
    end
    $finish;
  end

  initial begin
    #10ms;
    $fatal(1, "FAIL test_logic: timeout");
  end

endmodule
