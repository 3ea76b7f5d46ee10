module register_master (
  input  logic        clk,
  input  logic        rst_n,
  output logic        req,
  output logic        we,
  output logic [11:0] addr,
  output logic [31:0] wdata,
  input  logic [31:0] rdata,
  input  logic        ack
);

  import bench_pkg::*;

  bit     busy = 1'b0;
  bit     aborted = 1'b0;
  bit     started = 1'b0;
  bit     held = 1'b0;
  int     reset_edges = 0;
  int     release_edges = 0;

  initial begin
    req = 1'b0;
    we = 1'b0;
    addr = '0;
    wdata = '0;
  end

  // the fabric's master shares reg_rst_n, so a reset ends its request at once
  always @(negedge rst_n) begin
    if (req) begin
      aborted = 1'b1;
    end
    req = 1'b0;
    held = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_edges++;
      release_edges = 0;
    end else begin
      reset_edges = 0;
      release_edges++;
      if (release_edges > 4) begin
        started = 1'b1;
      end
    end
  end

  // port checks, sampled half a cycle before the edge that acts on them
  always @(negedge clk) begin
    if (started) begin
      if ($isunknown(ack)) begin
        fail("reg_ack is unknown");
      end
      if (ack && $isunknown(rdata)) begin
        fail($sformatf("reg_rdata is unknown while reg_ack is high (address %h)", addr));
      end
      if (!rst_n && reset_edges >= 4 && ack) begin
        fail("reg_ack is high while the register logic is in reset");
      end
      if (rst_n && ack && !req) begin
        fail($sformatf("reg_ack is high with no request (last address %h)", addr));
      end
    end
  end

  function automatic int ack_limit(logic [11:0] address);
    if (address < 12'h010) begin
      return 2;
    end
    return 12;
  endfunction

  // every access runs in the one process below, so that callers stay small
  bit          call = 1'b0;
  bit          called_done = 1'b0;
  bit          call_write = 1'b0;
  logic [11:0] call_address = '0;
  logic [31:0] call_data = '0;
  int          call_limit = 0;
  bit          call_hold = 1'b0;
  logic [31:0] call_value = '0;
  bit          call_acked = 1'b0;

  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] value, output bit acked, input int limit, input bit hold);
    while (busy) begin
      wait (!busy);
    end
    busy = 1'b1;
    call_write = write;
    call_address = address;
    call_data = data;
    call_limit = limit;
    call_hold = hold;
    call = 1'b1;
    wait (called_done);
    value = call_value;
    acked = call_acked;
    call = 1'b0;
    wait (!called_done);
    busy = 1'b0;
  endtask

  // limit counts reg_clk edges from the first edge that sees the request
  initial begin
    int edges;
    forever begin
      wait (call);
      if (!held) begin
        @(negedge clk);
        while (!rst_n) begin
          @(negedge clk);
        end
        if (ack) begin
          fail($sformatf("reg_ack is high in the cycle in which the request to %h rises", call_address));
        end
      end
      aborted = 1'b0;
      call_acked = 1'b0;
      call_value = '0;
      req = 1'b1;
      we = call_write;
      addr = call_address;
      wdata = call_data;
      edges = 0;
      forever begin
        @(negedge clk);
        if (aborted || !rst_n) begin
          break;
        end
        edges++;
        if (ack) begin
          call_value = rdata;
          call_acked = 1'b1;
          break;
        end
        if (edges > call_limit) begin
          fail($sformatf("no reg_ack within %0d reg_clk cycles for a %s of %h",
                         call_limit, call_write ? "write" : "read", call_address));
        end
      end
      held = 1'b0;
      if (call_acked) begin
        // the access completes at the next edge, so the request stays until then
        @(negedge clk);
        if (rst_n) begin
          req = call_hold;
          held = call_hold;
        end
      end
      called_done = 1'b1;
      wait (!call);
      called_done = 1'b0;
    end
  end

  function automatic int limit_now(logic [11:0] address);
    // a request made while the port opens after a reset waits for the synchronizer
    return ack_limit(address) + (release_edges < 8 ? 8 : 0);
  endfunction

  task automatic read(input logic [11:0] address, output logic [31:0] value);
    bit acked;
    access(1'b0, address, '0, value, acked, limit_now(address), 1'b0);
    if (!acked) begin
      fail($sformatf("read of %h ended by a register reset", address));
    end
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] value;
    bit acked;
    access(1'b1, address, data, value, acked, limit_now(address), 1'b0);
    if (!acked) begin
      fail($sformatf("write of %h ended by a register reset", address));
    end
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    read(address, value);
    if (value !== expected) begin
      fail($sformatf("%s: read %h from %h, expected %h", what, value, address, expected));
    end
  endtask

endmodule
