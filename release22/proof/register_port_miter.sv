// Release 2.2's register_port against release 2.1's, with the clock gates
// modelled as cells and both clocks free to run, pause or overtake each
// other. Every output and register is equal in every step, from any common
// start, but for the read data of a CTRL access, which has bit 1 set in 2.2,
// and the new clear output. With NO_CLEAR no CTRL write with bit 1 set is
// made and the clear output stays low. Test mode is off (scan_en at 0).
module register_port_miter (
  input  logic         reg_rst_n,
  input  logic         reg_rst_raw_n,
  input  logic         reg_port_open,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [11:2]  reg_addr,
  input  logic [23:0]  reg_wdata,
  input  logic         core_rst_n,
  input  logic         core_port_open,
  input  logic         quarantine,
  input  logic [1:0]   slot_busy,
  input  logic         load_active,
  input  logic         bist_active,
  input  logic         bist_done,
  input  logic [9:0]   bist_pass,
  input  logic [79:0]  bist_fail_addr,
  input  logic [15:0]  solve_cycles,
  input  logic [31:0]  iter_count,
  input  logic [15:0]  stall_max,
  input  logic         reg_run,
  input  logic         core_run
);

  localparam logic [3:0] WORD_CTRL = 4'd4;

  logic             reg_clk;
  logic             core_clk;
  logic [1:0][67:0] ports;
  logic             clear_stall;
  logic             started = 1'b0;

  // bit 1 of the read data that 2.2 adds, in the core and at the port
  logic             ctrl_core;
  logic             ctrl_port;

  clock_source u_reg_clock (
    .run (reg_run),
    .clk (reg_clk)
  );

  clock_source u_core_clock (
    .run (core_run),
    .clk (core_clk)
  );

  register_port u_rel21 (
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_rst_n),
    .reg_rst_raw_n   (reg_rst_raw_n),
    .reg_port_open   (reg_port_open),
    .scan_en         (1'b0),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (ports[0][31:0]),
    .reg_ack         (ports[0][32]),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .core_port_open  (core_port_open),
    .thresh          (ports[0][56:33]),
    .iter_limit      (ports[0][64:57]),
    .restart         (ports[0][65]),
    .quarantine      (quarantine),
    .slot_busy       (slot_busy),
    .load_active     (load_active),
    .bist_active     (bist_active),
    .bist_start      (ports[0][66]),
    .bist_background (ports[0][67]),
    .bist_done       (bist_done),
    .bist_pass       (bist_pass),
    .bist_fail_addr  (bist_fail_addr),
    .solve_cycles    (solve_cycles),
    .iter_count      (iter_count),
    .stall_max       (stall_max)
  );

  register_port u_rel22 (
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_rst_n),
    .reg_rst_raw_n   (reg_rst_raw_n),
    .reg_port_open   (reg_port_open),
    .scan_en         (1'b0),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (ports[1][31:0]),
    .reg_ack         (ports[1][32]),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .core_port_open  (core_port_open),
    .thresh          (ports[1][56:33]),
    .iter_limit      (ports[1][64:57]),
    .restart         (ports[1][65]),
    .clear_stall     (clear_stall),
    .quarantine      (quarantine),
    .slot_busy       (slot_busy),
    .load_active     (load_active),
    .bist_active     (bist_active),
    .bist_start      (ports[1][66]),
    .bist_background (ports[1][67]),
    .bist_done       (bist_done),
    .bist_pass       (bist_pass),
    .bist_fail_addr  (bist_fail_addr),
    .solve_cycles    (solve_cycles),
    .iter_count      (iter_count),
    .stall_max       (stall_max)
  );

  always_ff @(posedge core_clk) begin
    started <= 1'b1;
  end

  // the read data takes the held word's value in an access, and the port takes it as the core's read ends
  always_ff @(posedge core_clk) begin
    if (u_rel22.access) begin
      ctrl_core <= u_rel22.hold_word_q == WORD_CTRL;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n || u_rel22.take_local) begin
      ctrl_port <= 1'b0;
    end else if (u_rel22.hold_req_q && u_rel22.core_ack_sync) begin
      ctrl_port <= ctrl_core;
    end
  end

`ifdef NO_CLEAR
  // no CTRL write with bit 1 set, at the port or already held
  always_comb begin
    assume (!(reg_req && reg_we && reg_addr[11:6] == 6'd0 && reg_addr[5:2] == WORD_CTRL && reg_wdata[1]));
    if (!started) begin
      assume (!(u_rel22.hold_we_q && u_rel22.hold_word_q == WORD_CTRL && u_rel22.hold_wdata_q[1]));
      assume (!u_rel22.clear_stall_q);
    end
  end

  always_comb begin
    assert (!(u_rel22.hold_we_q && u_rel22.hold_word_q == WORD_CTRL && u_rel22.hold_wdata_q[1]));
    assert (!clear_stall);
  end
`endif

  // any common start, reset or not
  always_comb begin
    if (!started) begin
      assume (u_rel21.hold_pending_q == u_rel22.hold_pending_q);
      assume (u_rel21.hold_req_q == u_rel22.hold_req_q);
      assume (u_rel21.hold_word_q == u_rel22.hold_word_q);
      assume (u_rel21.hold_we_q == u_rel22.hold_we_q);
      assume (u_rel21.hold_wdata_q == u_rel22.hold_wdata_q);
      assume (u_rel21.ack_q == u_rel22.ack_q);
      assume (u_rel22.rdata_q == (u_rel21.rdata_q | {30'd0, ctrl_port, 1'b0}));
      assume (!ctrl_port || u_rel21.rdata_q == 32'd0);
      assume (u_rel21.core_done_q == u_rel22.core_done_q);
      assume (u_rel21.core_age_q == u_rel22.core_age_q);
      assume (u_rel21.core_ack_q == u_rel22.core_ack_q);
      assume (u_rel22.core_rdata_q == (u_rel21.core_rdata_q | {30'd0, ctrl_core, 1'b0}));
      assume (!ctrl_core || u_rel21.core_rdata_q == 32'd0);
      assume (u_rel21.status_q == u_rel22.status_q);
      assume (u_rel21.thresh_q == u_rel22.thresh_q);
      assume (u_rel21.iter_limit_q == u_rel22.iter_limit_q);
      assume (u_rel21.restart_q == u_rel22.restart_q);
      assume (u_rel21.bist_ctrl_q == u_rel22.bist_ctrl_q);
      assume (u_rel21.u_ack_sync.stage1_q == u_rel22.u_ack_sync.stage1_q);
      assume (u_rel21.u_ack_sync.stage2_q == u_rel22.u_ack_sync.stage2_q);
      assume (u_rel21.u_req_sync.stage1_q == u_rel22.u_req_sync.stage1_q);
      assume (u_rel21.u_req_sync.stage2_q == u_rel22.u_req_sync.stage2_q);
      assume (u_rel21.u_reg_up_sync.stage1_q == u_rel22.u_reg_up_sync.stage1_q);
      assume (u_rel21.u_reg_up_sync.stage2_q == u_rel22.u_reg_up_sync.stage2_q);
    end
  end

  // ports and registers
  always_comb begin
    assert (ports[0][67:32] == ports[1][67:32]);
    assert (ports[1][31:0] == (ports[0][31:0] | {30'd0, ctrl_port, 1'b0}));
    assert (!ctrl_port || ports[0][31:0] == 32'd0);
    assert (u_rel21.hold_pending_q == u_rel22.hold_pending_q);
    assert (u_rel21.hold_req_q == u_rel22.hold_req_q);
    assert (u_rel21.hold_word_q == u_rel22.hold_word_q);
    assert (u_rel21.hold_we_q == u_rel22.hold_we_q);
    assert (u_rel21.hold_wdata_q == u_rel22.hold_wdata_q);
    assert (u_rel21.ack_q == u_rel22.ack_q);
    assert (u_rel21.core_done_q == u_rel22.core_done_q);
    assert (u_rel21.core_age_q == u_rel22.core_age_q);
    assert (u_rel21.core_ack_q == u_rel22.core_ack_q);
    assert (u_rel22.core_rdata_q == (u_rel21.core_rdata_q | {30'd0, ctrl_core, 1'b0}));
    assert (!ctrl_core || u_rel21.core_rdata_q == 32'd0);
    assert (u_rel21.status_q == u_rel22.status_q);
    assert (u_rel21.thresh_q == u_rel22.thresh_q);
    assert (u_rel21.iter_limit_q == u_rel22.iter_limit_q);
    assert (u_rel21.restart_q == u_rel22.restart_q);
    assert (u_rel21.bist_ctrl_q == u_rel22.bist_ctrl_q);
    assert (u_rel21.u_ack_sync.stage1_q == u_rel22.u_ack_sync.stage1_q);
    assert (u_rel21.u_ack_sync.stage2_q == u_rel22.u_ack_sync.stage2_q);
    assert (u_rel21.u_req_sync.stage1_q == u_rel22.u_req_sync.stage1_q);
    assert (u_rel21.u_req_sync.stage2_q == u_rel22.u_req_sync.stage2_q);
    assert (u_rel21.u_reg_up_sync.stage1_q == u_rel22.u_reg_up_sync.stage1_q);
    assert (u_rel21.u_reg_up_sync.stage2_q == u_rel22.u_reg_up_sync.stage2_q);
  end

  for (genvar i = 0; i < 6; i++) begin : g_status
    always_comb begin
      if (!started) begin
        assume (u_rel21.g_status[i].u_status_sync.stage1_q == u_rel22.g_status[i].u_status_sync.stage1_q);
        assume (u_rel21.g_status[i].u_status_sync.stage2_q == u_rel22.g_status[i].u_status_sync.stage2_q);
      end
      assert (u_rel21.g_status[i].u_status_sync.stage1_q == u_rel22.g_status[i].u_status_sync.stage1_q);
      assert (u_rel21.g_status[i].u_status_sync.stage2_q == u_rel22.g_status[i].u_status_sync.stage2_q);
    end
  end

  // a CTRL read that ends at the port, a clear, and every gate closed
  always_comb begin
    cover (started && ports[1][32] && ctrl_port && ports[1][31:0] == 32'd2);
    cover (started && u_rel22.access && u_rel22.hold_we_q && u_rel22.hold_word_q == WORD_CTRL);
`ifndef NO_CLEAR
    cover (started && clear_stall && ports[1][65]);
`endif
    cover (started && reg_run && core_run && core_rst_n && reg_rst_n && !u_rel22.request_enable && !u_rel22.access
           && !u_rel22.config_enable);
  end

endmodule

config register_port_config;
  design work.register_port_miter;
  instance register_port_miter.u_rel21 liblist rel21 work;
  instance register_port_miter.u_rel22 liblist rel22 work;
endconfig
