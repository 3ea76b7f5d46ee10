`timescale 1ns / 1ps

module reg_bist_tb;

  localparam real CORE_PERIOD = 1.111;
  localparam real REG_PERIOD = 4.0;
  localparam real TCK_PERIOD = 20.0;
  localparam int MACROS = 10;
  localparam int RUN_LIMIT = 3000;
  localparam int RUN_MINIMUM = 2560;
  localparam real WATCHDOG_NS = 100000.0;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_BIST_CTRL = 12'h028;
  localparam logic [11:0] ADDR_BIST_RESULT = 12'h02C;
  localparam logic [11:0] ADDR_BIST_FAIL0 = 12'h030;
  localparam logic [31:0] ID_VALUE = 32'h4B4C_5401;

  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic tck = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic trst_n = 1'b0;
  logic desc_valid = 1'b0;
  logic desc_ready;
  logic [127:0] desc_data = '0;
  logic dma_valid = 1'b0;
  logic dma_ready;
  logic [255:0] dma_data = '0;
  logic [3:0] dma_tag = '0;
  logic dma_last = 1'b0;
  logic res_valid;
  logic res_ready = 1'b1;
  logic [127:0] res_data;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic reg_ack;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic tdo_en;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic test_mode = 1'b0;

  // a netlist without scan chains may lack the scan ports, so they are
  // connected by name and left unused where they do not exist
  klt_tracker dut (.*);

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(REG_PERIOD / 2) reg_clk = ~reg_clk;
  always #(TCK_PERIOD / 2) tck = ~tck;

  string fault_target;
  int fault_macro;
  int fault_address;
  int fault_bit;
  int fault_value;

  int failures = 0;

  task automatic check(input bit good, input string text);
    if (good) begin
      $display("PASS %s", text);
    end else begin
      $display("FAIL %s", text);
      failures++;
    end
  endtask

  task automatic finish_run();
    if (failures == 0) begin
      $display("REG BIST PASS");
    end else begin
      $display("REG BIST FAIL: %0d failures", failures);
    end
    $finish;
  endtask

  initial begin
    #(WATCHDOG_NS);
    check(1'b0, $sformatf("simulation still running at %0t", $realtime));
    finish_run();
  end

  // register access
  // Inputs change on the falling edge of reg_clk and reg_ack is sampled
  // there. The request stays up for the edge that ends the acknowledge cycle.
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] value);
    int limit;
    int edges;
    limit = address < 12'h010 ? 2 : 12;
    @(negedge reg_clk);
    if (reg_ack !== 1'b0) begin
      check(1'b0, $sformatf("reg_ack is %b before the request to %h", reg_ack, address));
    end
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    edges = 0;
    forever begin
      @(negedge reg_clk);
      edges++;
      if (reg_ack === 1'b1) begin
        break;
      end
      if (edges > limit) begin
        check(1'b0, $sformatf("no reg_ack within %0d reg_clk cycles for a %s of %h", limit,
                              write ? "write" : "read", address));
        finish_run();
      end
    end
    value = reg_rdata;
    @(negedge reg_clk);
    reg_req = 1'b0;
    reg_we = 1'b0;
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] value);
    access(1'b0, address, '0, value);
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] value;
    access(1'b1, address, data, value);
  endtask

  task automatic read_fails(output logic [95:0] fails);
    logic [31:0] value;
    for (int word = 0; word < 3; word++) begin
      read(ADDR_BIST_FAIL0 + 12'(4 * word), value);
      fails[32*word +: 32] = value;
    end
  endtask

  function automatic string describe(input logic [31:0] result, input logic [95:0] fails);
    string text;
    text = $sformatf("done %b busy %b pass ", result[0], result[11]);
    for (int macro = MACROS - 1; macro >= 0; macro--) begin
      text = {text, $sformatf("%b", result[1 + macro])};
    end
    return {text, $sformatf(", BIST_FAIL0-2 %h %h %h", fails[31:0], fails[63:32], fails[95:64])};
  endfunction

  // A result of a run, bad_macro -1 for none. Every bit outside the fields
  // must read 0 as well.
  function automatic bit expected_result(input logic [31:0] result, input logic [95:0] fails,
                                         input int bad_macro, input int bad_address);
    logic [31:0] result_expected;
    logic [95:0] fails_expected;
    result_expected = 32'h1;
    fails_expected = '0;
    for (int macro = 0; macro < MACROS; macro++) begin
      result_expected[1 + macro] = macro != bad_macro;
    end
    if (bad_macro >= 0) begin
      fails_expected[8*bad_macro +: 8] = 8'(bad_address);
    end
    return result === result_expected && fails === fails_expected;
  endfunction

  // one run started from the register port
  task automatic run_bist(input string what, input logic [31:0] control, input int bad_macro, input int bad_address);
    logic [31:0] result;
    logic [31:0] status;
    logic [31:0] control_read;
    logic [95:0] fails;
    logic [95:0] fails_before;
    realtime armed_at;
    int polls;
    int cycles;
    int unmasked;
    bit busy_seen;
    bit bist_status_seen;
    bit ended;

    read_fails(fails_before);
    write(ADDR_BIST_CTRL, 32'h0);
    write(ADDR_BIST_CTRL, control);
    armed_at = $realtime;

    // view while armed
    read(ADDR_BIST_RESULT, result);
    read_fails(fails);
    check(result === 32'h800 && fails === '0,
          $sformatf("%s: armed, view reads %s (before arming %h %h %h)", what, describe(result, fails),
                    fails_before[31:0], fails_before[63:32], fails_before[95:64]));
    read(ADDR_BIST_CTRL, control_read);
    check(control_read === control, $sformatf("%s: BIST_CTRL reads %h, %h written", what, control_read, control));

    // poll until done
    polls = 0;
    unmasked = 0;
    busy_seen = result[11] === 1'b1;
    bist_status_seen = 1'b0;
    ended = 1'b0;
    while ($realtime - armed_at < RUN_LIMIT * CORE_PERIOD) begin
      read(ADDR_BIST_RESULT, result);
      if (result[0] === 1'b1) begin
        ended = 1'b1;
        break;
      end
      polls++;
      busy_seen |= result[11] === 1'b1;
      if (result !== 32'h800) begin
        unmasked++;
      end
      read(ADDR_STATUS, status);
      bist_status_seen |= status[5] === 1'b1;
    end
    cycles = int'(($realtime - armed_at) / CORE_PERIOD);
    read_fails(fails);
    check(busy_seen && bist_status_seen && unmasked == 0,
          $sformatf("%s: busy seen %b, STATUS bit 5 seen %b, %0d of %0d polls before done read other than busy alone", what,
                    busy_seen, bist_status_seen, unmasked, polls));
    if (ended) begin
      check(cycles >= RUN_MINIMUM && expected_result(result, fails, bad_macro, bad_address),
            $sformatf("%s: done seen %0d core_clk cycles after the write, %s", what, cycles,
                      describe(result, fails)));
    end else begin
      check(1'b0, $sformatf("%s: no done within %0d core_clk cycles, %s", what, RUN_LIMIT,
                            describe(result, fails)));
    end

    // start 0 keeps the results
    write(ADDR_BIST_CTRL, 32'h0);
    read(ADDR_BIST_RESULT, status);
    read_fails(fails_before);
    check(status === result && fails_before === fails,
          $sformatf("%s: start written 0, view reads %s", what, describe(status, fails_before)));
  endtask

  initial begin
    logic [31:0] value;

    void'($value$plusargs("fault_target=%s", fault_target));
    void'($value$plusargs("fault_macro=%d", fault_macro));
    void'($value$plusargs("fault_address=%d", fault_address));
    void'($value$plusargs("fault_bit=%d", fault_bit));
    void'($value$plusargs("fault_value=%d", fault_value));

    // every reset at more than its minimum length, with the clocks running
    #(40 * REG_PERIOD);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    trst_n = 1'b1;
    repeat (16) @(negedge reg_clk);

    read(ADDR_ID, value);
    check(value === ID_VALUE, $sformatf("ID reads %h, %h expected", value, ID_VALUE));
    read(ADDR_STATUS, value);
    check(value[1:0] === 2'b10 && value[5] === 1'b0,
          $sformatf("STATUS reads %h after power-up: out of reset, in quarantine, no BIST", value));
    read(ADDR_BIST_RESULT, value);
    check(value === 32'h0, $sformatf("BIST_RESULT reads %h after power-up", value));

    run_bist("run 1, no fault", 32'h1, -1, 0);

    // stuck-at fault in one macro
    ram_fault_pkg::target = fault_target;
    ram_fault_pkg::address = fault_address;
    ram_fault_pkg::bit_index = fault_bit;
    ram_fault_pkg::stuck_value = fault_value;
    ram_fault_pkg::enable = 1'b1;
    run_bist($sformatf("run 2, background 1, fault in macro %0d", fault_macro), 32'h3, fault_macro, fault_address);

    // the fault's address must also be masked while the next run is armed
    ram_fault_pkg::enable = 1'b0;
    run_bist("run 3, fault removed", 32'h1, -1, 0);

    read(ADDR_STATUS, value);
    check(value[1] === 1'b1, $sformatf("STATUS reads %h after the runs: still in quarantine", value));
    finish_run();
  end

endmodule
