`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam real PERIOD = 10.0;

  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic tck = 1'b0;
  logic core_rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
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
  logic tms = 1'b0;
  logic tdi = 1'b0;
  logic tdo;
  logic tdo_en;
  logic scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic test_mode = 1'b1;

  klt_tracker dut (.*);

  // the tester shifts core_clk and reg_clk from one source, in phase
  always #(PERIOD / 2) begin
    core_clk = ~core_clk;
    reg_clk = ~reg_clk;
  end

  int length [CHAINS];
  bit inverted [CHAINS];
  int longest;
  int failures = 0;

  // one shift cycle: scan_out is read and scan_in set while the clocks are
  // low, and the rising edge shifts
  task automatic shift(input logic [15:0] value, output logic [15:0] seen);
    @(negedge core_clk);
    seen = scan_out;
    scan_in = value;
  endtask

  task automatic flush(input bit value);
    logic [15:0] seen;
    for (int cycle = 0; cycle < longest + 4; cycle++) begin
      shift({CHAINS{value}}, seen);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle > length[chain] && seen[chain] !== (value ^ inverted[chain])) begin
          $display("FAIL chain %0d: flush of %0d shows %b after %0d cycles", chain, value, seen[chain], cycle);
          failures++;
        end
      end
    end
  endtask

  initial begin
    logic [15:0] pattern [];
    logic [15:0] seen;
    int cycles;
    int seed;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $display("FAIL no +length%0d", chain);
        $finish;
      end
      if (!$value$plusargs($sformatf("inverted%0d=%%d", chain), inverted[chain])) begin
        $display("FAIL no +inverted%0d", chain);
        $finish;
      end
      longest = length[chain] > longest ? length[chain] : longest;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end

    flush(1'b0);
    flush(1'b1);

    // A random pattern comes out of each chain after exactly its length, so
    // the chain's length and every bit that passed it are checked.
    cycles = 2 * longest + 8;
    pattern = new[cycles];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      pattern[cycle] = 16'($urandom(seed + cycle));
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      shift(pattern[cycle], seen);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] && seen[chain] !== (pattern[cycle - length[chain]][chain] ^ inverted[chain])) begin
          if (failures < 40) begin
            $display("FAIL chain %0d: cycle %0d shows %b for bit %0d", chain, cycle, seen[chain], cycle - length[chain]);
          end
          failures++;
        end
      end
    end

    if (failures == 0) begin
      $display("SCAN PASS: %0d chains, %0d to %0d flops, flushed with 0 and 1 and a pattern of %0d bits",
               CHAINS, length.min()[0], longest, cycles);
    end else begin
      $display("SCAN FAIL: %0d mismatches", failures);
    end
    $finish;
  end

endmodule
