`timescale 1ns / 1ps

module tap_bist_tb;

  localparam real CORE_PERIOD = 1.111;
  localparam real REG_PERIOD = 4.0;
  localparam real TCK_PERIOD = 20.0;
  localparam int MAX_BITS = 512;
  localparam int MAX_MACROS = 16;
  localparam int BIST_POLLS = 20;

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

  klt_tracker dut (.*);

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(REG_PERIOD / 2) reg_clk = ~reg_clk;
  always #(TCK_PERIOD / 2) tck = ~tck;

  // table entries, from plusargs
  int ir_length;
  logic [7:0] ir_capture;
  logic [31:0] idcode;
  int register_length [256];
  logic [7:0] idcode_code;
  logic [7:0] ctrl_code;
  logic [7:0] status_code;
  logic [7:0] bypass_code;
  int start_bit;
  int background_bit;
  int done_bit;
  int status_length;
  int macros;
  int address_bits;
  int pass_bit [MAX_MACROS];
  int address_low [MAX_MACROS];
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

  // tms and tdi change on the falling edge of tck, tdo is sampled on the rising one
  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic seen);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    seen = tdo;
  endtask

  // from Run-Test/Idle through Shift-xR, LSB first, and back to Run-Test/Idle
  task automatic tap_scan(input bit instruction, input int length, input logic [MAX_BITS-1:0] value,
                          output logic [MAX_BITS-1:0] captured);
    logic seen;
    tap_step(1'b1, 1'b0, seen);
    if (instruction) begin
      tap_step(1'b1, 1'b0, seen);
    end
    tap_step(1'b0, 1'b0, seen);
    tap_step(1'b0, 1'b0, seen);
    captured = '0;
    for (int index = 0; index < length; index++) begin
      tap_step(index == length - 1, value[index], seen);
      captured[index] = seen;
    end
    tap_step(1'b1, 1'b0, seen);
    tap_step(1'b0, 1'b0, seen);
  endtask

  task automatic load_instruction(input logic [7:0] code);
    logic [MAX_BITS-1:0] captured;
    tap_scan(1'b1, ir_length, MAX_BITS'(code), captured);
    if (captured[7:0] !== (ir_capture & ((8'd1 << ir_length) - 1))) begin
      check(1'b0, $sformatf("instruction register captured %b loading %b", captured[7:0], code));
    end
  endtask

  // A marker bit shifted in after a flush of zeros comes out as many bits
  // later as the register is long.
  task automatic measure_length(input logic [7:0] code);
    logic [MAX_BITS-1:0] value;
    logic [MAX_BITS-1:0] captured;
    int flush;
    int expected;
    int measured;
    int ones;
    expected = register_length[code];
    flush = expected + 8;
    load_instruction(code);
    value = '0;
    value[flush] = 1'b1;
    tap_scan(1'b0, 2 * flush, value, captured);
    measured = -1;
    ones = 0;
    for (int index = flush; index < 2 * flush; index++) begin
      if (captured[index] !== 1'b0) begin
        ones++;
        measured = index - flush;
      end
    end
    check(ones == 1 && measured == expected,
          $sformatf("code %b: data register of %0d bits, %0d expected", code[3:0], measured, expected));
    if (code == idcode_code) begin
      check(captured[31:0] === idcode, $sformatf("code %b: IDCODE captures 0x%h", code[3:0], captured[31:0]));
    end else if (code != ctrl_code && code != status_code) begin
      check(captured[0] === 1'b0, $sformatf("code %b: BYPASS captures %b", code[3:0], captured[0]));
    end
  endtask

  task automatic write_ctrl(input bit start, input bit background);
    logic [MAX_BITS-1:0] value;
    logic [MAX_BITS-1:0] captured;
    value = '0;
    value[start_bit] = start;
    value[background_bit] = background;
    load_instruction(ctrl_code);
    tap_scan(1'b0, register_length[ctrl_code], value, captured);
  endtask

  // start 0 then 1, so that the update gives a rising edge; then poll done
  task automatic run_bist(input bit background, output logic [MAX_BITS-1:0] status);
    write_ctrl(1'b0, background);
    write_ctrl(1'b1, background);
    load_instruction(status_code);
    for (int poll = 0; poll < BIST_POLLS; poll++) begin
      tap_scan(1'b0, status_length, '0, status);
      if (status[done_bit] === 1'b1) begin
        break;
      end
    end
    write_ctrl(1'b0, background);
  endtask

  task automatic check_status(input logic [MAX_BITS-1:0] status, input int bad_macro, input int bad_address,
                              input string what);
    string text;
    bit good;
    good = status[done_bit] === 1'b1;
    text = $sformatf("done %b, pass", status[done_bit]);
    for (int macro = macros - 1; macro >= 0; macro--) begin
      text = {text, $sformatf("%b", status[pass_bit[macro]])};
    end
    for (int macro = 0; macro < macros; macro++) begin
      logic [7:0] address;
      address = 8'(status[address_low[macro] +: 8] & ((1 << address_bits) - 1));
      good &= status[pass_bit[macro]] === (macro != bad_macro);
      good &= address === (macro == bad_macro ? 8'(bad_address) : 8'd0);
      if (status[pass_bit[macro]] !== 1'b1) begin
        text = {text, $sformatf(", macro %0d first fails at 0x%h", macro, address)};
      end
    end
    check(good, $sformatf("%s: %s", what, text));
  endtask

  initial begin
    logic [MAX_BITS-1:0] captured;
    logic [MAX_BITS-1:0] pattern;
    logic [MAX_BITS-1:0] status;
    logic seen;
    string name;

    // table entries
    void'($value$plusargs("ir_length=%d", ir_length));
    void'($value$plusargs("ir_capture=%b", ir_capture));
    void'($value$plusargs("idcode=%h", idcode));
    void'($value$plusargs("idcode_code=%b", idcode_code));
    void'($value$plusargs("ctrl_code=%b", ctrl_code));
    void'($value$plusargs("status_code=%b", status_code));
    void'($value$plusargs("bypass_code=%b", bypass_code));
    void'($value$plusargs("start_bit=%d", start_bit));
    void'($value$plusargs("background_bit=%d", background_bit));
    void'($value$plusargs("done_bit=%d", done_bit));
    void'($value$plusargs("macros=%d", macros));
    void'($value$plusargs("address_bits=%d", address_bits));
    for (int code = 0; code < (1 << ir_length); code++) begin
      name = $sformatf("length%0d=%%d", code);
      if (!$value$plusargs(name, register_length[code])) begin
        check(1'b0, $sformatf("no length for code %0d", code));
      end
    end
    for (int macro = 0; macro < macros; macro++) begin
      void'($value$plusargs($sformatf("pass%0d=%%d", macro), pass_bit[macro]));
      void'($value$plusargs($sformatf("address%0d=%%d", macro), address_low[macro]));
    end
    void'($value$plusargs("fault_target=%s", fault_target));
    void'($value$plusargs("fault_macro=%d", fault_macro));
    void'($value$plusargs("fault_address=%d", fault_address));
    void'($value$plusargs("fault_bit=%d", fault_bit));
    void'($value$plusargs("fault_value=%d", fault_value));
    status_length = register_length[status_code];

    // every reset at more than its minimum length, with the clocks running
    #(40 * REG_PERIOD);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    trst_n = 1'b1;
    repeat (5) tap_step(1'b1, 1'b0, seen);
    tap_step(1'b0, 1'b0, seen);

    // IDCODE selected by TRST
    tap_scan(1'b0, 32, '0, captured);
    check(captured[31:0] === idcode, $sformatf("IDCODE after reset reads 0x%h, 0x%h expected", captured[31:0], idcode));

    // every code and its register length
    for (int code = 0; code < (1 << ir_length); code++) begin
      measure_length(8'(code));
    end

    // BYPASS delays tdi by one tck cycle
    load_instruction(bypass_code);
    pattern = '0;
    pattern[31:0] = 32'hC3A5_96E1;
    tap_scan(1'b0, 33, pattern, captured);
    check(captured[0] === 1'b0 && captured[32:1] === pattern[31:0],
          $sformatf("BYPASS shifts out %h for %h, one cycle later", captured[32:1], pattern[31:0]));

    // passing run on every macro
    run_bist(1'b0, status);
    check_status(status, -1, 0, "BIST background 0, no fault");

    // stuck-at fault in one macro
    ram_fault_pkg::target = fault_target;
    ram_fault_pkg::address = fault_address;
    ram_fault_pkg::bit_index = fault_bit;
    ram_fault_pkg::stuck_value = fault_value;
    ram_fault_pkg::enable = 1'b1;
    run_bist(1'b1, status);
    check_status(status, fault_macro, fault_address,
                 $sformatf("BIST background 1, %s stuck at %0d in bit %0d of word 0x%h", fault_target, fault_value,
                           fault_bit, 8'(fault_address)));
    ram_fault_pkg::enable = 1'b0;

    if (failures == 0) begin
      $display("TAP BIST PASS");
    end else begin
      $display("TAP BIST FAIL: %0d failures", failures);
    end
    $finish;
  end

endmodule
