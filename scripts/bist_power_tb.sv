`timescale 1ns / 1ps

module bist_power_tb;

  localparam real REG_PERIOD = 4.0;
  localparam real TCK_PERIOD = 20.0;
  localparam int MACROS = 10;
  localparam int STATUS_BITS = 91;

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

  // core_clk's period comes from the release's design file
  initial begin
    real core_period;
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 1.111;
    end
    $display("PERIOD core_clk %.3f ns", core_period);
    forever #(core_period / 2) core_clk = ~core_clk;
  end
  always #(REG_PERIOD / 2) reg_clk = ~reg_clk;
  always #(TCK_PERIOD / 2) tck = ~tck;

  // tms and tdi change on the falling edge of tck, tdo is sampled on the rising one
  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic seen);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    seen = tdo;
  endtask

  // from Run-Test/Idle through Shift-xR, the bits LSB first, and back to Run-Test/Idle
  task automatic tap_scan(input bit instruction, input int length, input logic [127:0] value,
                          output logic [127:0] captured);
    logic seen;
    tap_step(1'b1, 1'b0, seen);
    if (instruction) begin
      tap_step(1'b1, 1'b0, seen);
    end
    tap_step(1'b0, 1'b0, seen);
    tap_step(1'b0, 1'b0, seen);
    captured = '0;
    for (int bit_index = 0; bit_index < length; bit_index++) begin
      tap_step(bit_index == length - 1, value[bit_index], seen);
      captured[bit_index] = seen;
    end
    tap_step(1'b1, 1'b0, seen);
    tap_step(1'b0, 1'b0, seen);
  endtask

  int failures = 0;
  realtime window_begin;
  realtime window_end;

  initial begin
    logic [127:0] captured;
    logic [31:0] idcode;
    logic seen;
    int window_cycles;
    string dump;

    if (!$value$plusargs("window=%d", window_cycles)) begin
      window_cycles = 2000;
    end
    if (!$value$plusargs("dump=%s", dump)) begin
      dump = "bist_power.vcd";
    end

    // a stuck-at 1 in one macro, to see the check fail
    if ($value$plusargs("fault=%s", ram_fault_pkg::target)) begin
      ram_fault_pkg::enable = 1'b1;
      ram_fault_pkg::address = 37;
      ram_fault_pkg::bit_index = 5;
      ram_fault_pkg::stuck_value = 1'b1;
    end

    // every reset at more than its minimum length, with the clocks running
    #(40 * REG_PERIOD);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    trst_n = 1'b1;
    repeat (5) tap_step(1'b1, 1'b0, seen);
    tap_step(1'b0, 1'b0, seen);
    repeat (4) @(posedge tck);

    // IDCODE first, so that a broken TAP shows as such; a release that sets
    // another version gives its value
    if (!$value$plusargs("idcode=%h", idcode)) begin
      idcode = 32'h1B7AC001;
    end
    tap_scan(1'b0, 32, '0, captured);
    if (captured[31:0] !== idcode) begin
      $display("FAIL IDCODE reads %h, %h expected", captured[31:0], idcode);
      failures++;
    end

    // BIST_CTRL with start and background 0
    tap_scan(1'b1, 4, 128'h4, captured);
    tap_scan(1'b0, 2, 128'h1, captured);

    // The dump covers whole core_clk cycles well inside the run, which
    // starts within a few cycles of the update and lasts 2,563 cycles.
    repeat (100) @(posedge core_clk);
    window_begin = $realtime;
    $dumpfile(dump);
    $dumpvars(1, dut);
    repeat (window_cycles) @(posedge core_clk);
    window_end = $realtime;
    $display("WINDOW %0d %0d ps, %0d core_clk cycles", longint'(window_begin * 1000), longint'(window_end * 1000),
             window_cycles);

    // status once the run has ended
    repeat (3000) @(posedge core_clk);
    tap_scan(1'b1, 4, 128'h5, captured);
    tap_scan(1'b0, STATUS_BITS, '0, captured);
    if (captured[0] !== 1'b1) begin
      $display("FAIL BIST_STATUS done is %b", captured[0]);
      failures++;
    end
    for (int macro = 0; macro < MACROS; macro++) begin
      if (captured[1 + macro] !== 1'b1) begin
        $display("FAIL macro %0d: pass %b, first failing address %h", macro, captured[1 + macro],
                 captured[11 + 8 * macro +: 8]);
        failures++;
      end
    end

    if (failures == 0) begin
      $display("BIST PASS: all %0d macros passed background 0", MACROS);
    end else begin
      $display("BIST FAIL: %0d failures", failures);
    end
    $finish;
  end

endmodule
