`timescale 1ns/1ps
module reset_sync_tb;

  logic clk = 1'b0;
  logic rst_raw_n = 1'b0;
  logic test_mode = 1'b0;
  logic port_open;
  logic rst_n;
  logic tap_open;
  logic tap_rst_n;
  int   checks = 0;
  int   errors = 0;

  always #5 clk = !clk;

  reset_sync u_sync (
    .clk       (clk),
    .rst_raw_n (rst_raw_n),
    .test_mode (test_mode),
    .port_open (port_open),
    .rst_n     (rst_n)
  );

  reset_sync #(.ASYNC_ASSERT(1'b1)) u_async (
    .clk       (clk),
    .rst_raw_n (rst_raw_n),
    .test_mode (test_mode),
    .port_open (tap_open),
    .rst_n     (tap_rst_n)
  );

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      $display("check failed: %s at %0t", what, $time);
    end
  endtask

  // port never open while the logic is in reset
  always @(negedge clk) begin
    if (!test_mode && port_open && !rst_n) begin
      errors++;
      $display("check failed: port open in reset at %0t", $time);
    end
  end

  // edges from now until the signal reaches the value
  task automatic edges_until(ref logic signal, input logic value, output int edges);
    edges = 0;
    while (signal !== value && edges < 20) begin
      @(posedge clk);
      #0.1;
      edges++;
    end
  endtask

  initial begin
    int open_edges;
    int reset_edges;
    int phase;

    // power-up with random flops, reset held for the minimum of 8 cycles
    repeat (8) @(posedge clk);
    #3 rst_raw_n = 1'b1;
    repeat (6) @(posedge clk);
    #0.1;
    check(port_open === 1'b1 && rst_n === 1'b1, "released after power-up");
    check(tap_open === 1'b1 && tap_rst_n === 1'b1, "tck flavour released");

    for (int trial = 0; trial < 20; trial++) begin
      phase = 1 + (trial % 8);

      // assertion: port closes on the third edge, the logic reset on the fourth
      @(posedge clk);
      #(phase * 1.0);
      rst_raw_n = 1'b0;
      #0.01;
      check(tap_rst_n === 1'b0, "tck flavour asserts at once");
      fork
        edges_until(port_open, 1'b0, open_edges);
        edges_until(rst_n, 1'b0, reset_edges);
      join
      check(open_edges == 3, $sformatf("port closes on edge 3, saw %0d", open_edges));
      check(reset_edges == 4, $sformatf("logic reset on edge 4, saw %0d", reset_edges));
      repeat (4 + trial % 5) @(posedge clk);

      // release: port and logic together on the fourth edge
      #(phase * 1.0);
      rst_raw_n = 1'b1;
      fork
        edges_until(port_open, 1'b1, open_edges);
        edges_until(rst_n, 1'b1, reset_edges);
        begin
          int tap_edges;
          edges_until(tap_rst_n, 1'b1, tap_edges);
          check(tap_edges == 2, $sformatf("tck flavour releases on edge 2, saw %0d", tap_edges));
        end
      join
      check(open_edges == 4, $sformatf("port opens on edge 4, saw %0d", open_edges));
      check(reset_edges == 4, $sformatf("logic released on edge 4, saw %0d", reset_edges));
      repeat (3) @(posedge clk);
    end

    // test mode hands the resets to the port
    test_mode = 1'b1;
    #1 rst_raw_n = 1'b0;
    #0.1;
    check(port_open === 1'b0 && rst_n === 1'b0 && tap_rst_n === 1'b0, "test mode asserts from the port");
    #2 rst_raw_n = 1'b1;
    #0.1;
    check(port_open === 1'b1 && rst_n === 1'b1 && tap_rst_n === 1'b1, "test mode releases from the port");
    test_mode = 1'b0;
    repeat (2) @(posedge clk);

    if (errors == 0) begin
      $display("TEST PASS %0d checks", checks);
    end else begin
      $display("TEST FAIL %0d of %0d checks", errors, checks);
    end
    $finish;
  end

endmodule
