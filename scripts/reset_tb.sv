`timescale 1ns / 1ps

module reset_tb;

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
  logic res_ready = 1'b0;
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

  always #0.5555 core_clk = ~core_clk;
  always #2.0 reg_clk = ~reg_clk;
  always #10.0 tck = ~tck;

  int errors = 0;

  task automatic check(input string when);
    logic [4:0] controls;
    controls = {desc_ready, dma_ready, res_valid, reg_ack, tdo_en};
    if ($isunknown(controls)) begin
      $error("%s: desc_ready %b dma_ready %b res_valid %b reg_ack %b tdo_en %b",
             when, desc_ready, dma_ready, res_valid, reg_ack, tdo_en);
      errors++;
    end
  endtask

  // Every register starts unknown. Each reset is held for its minimum length
  // with its clock running (8 core_clk, 8 reg_clk, 2 tck cycles), then the
  // control outputs must be known, in reset and for a while after it.
  initial begin
    #(2 * 20.0);
    repeat (2) @(posedge tck);
    repeat (8) @(posedge reg_clk);
    repeat (8) @(posedge core_clk);
    #1;
    check("in reset");
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    trst_n = 1'b1;
    for (int cycle = 0; cycle < 64; cycle++) begin
      @(negedge core_clk);
      check($sformatf("core_clk cycle %0d after reset", cycle));
    end
    repeat (4) @(negedge tck);
    check("four tck cycles after reset");
    if (errors == 0) begin
      $display("RESET PASS: desc_ready dma_ready res_valid reg_ack tdo_en known in and after reset");
    end
    $finish;
  end

endmodule
