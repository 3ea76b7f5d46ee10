// Release 2.1's register_port against release 2.0's, with its three clock
// gates modelled as cells and both clocks free to run, pause or overtake
// each other: every output and register equal in every step, from any
// common start. Test mode is off (scan_en at 0).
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

  logic             reg_clk;
  logic             core_clk;
  logic [1:0][67:0] ports;
  logic             started = 1'b0;

  clock_source u_reg_clock (
    .run (reg_run),
    .clk (reg_clk)
  );

  clock_source u_core_clock (
    .run (core_run),
    .clk (core_clk)
  );

  register_port u_original (
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_rst_n),
    .reg_rst_raw_n   (reg_rst_raw_n),
    .reg_port_open   (reg_port_open),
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

  register_port u_gated (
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

  // any common start, reset or not
  always_comb begin
    if (!started) begin
      assume (u_original.hold_pending_q == u_gated.hold_pending_q);
      assume (u_original.hold_req_q == u_gated.hold_req_q);
      assume (u_original.hold_word_q == u_gated.hold_word_q);
      assume (u_original.hold_we_q == u_gated.hold_we_q);
      assume (u_original.hold_wdata_q == u_gated.hold_wdata_q);
      assume (u_original.ack_q == u_gated.ack_q);
      assume (u_original.rdata_q == u_gated.rdata_q);
      assume (u_original.core_done_q == u_gated.core_done_q);
      assume (u_original.core_age_q == u_gated.core_age_q);
      assume (u_original.core_ack_q == u_gated.core_ack_q);
      assume (u_original.core_rdata_q == u_gated.core_rdata_q);
      assume (u_original.status_q == u_gated.status_q);
      assume (u_original.thresh_q == u_gated.thresh_q);
      assume (u_original.iter_limit_q == u_gated.iter_limit_q);
      assume (u_original.restart_q == u_gated.restart_q);
      assume (u_original.bist_ctrl_q == u_gated.bist_ctrl_q);
      assume (u_original.u_ack_sync.stage1_q == u_gated.u_ack_sync.stage1_q);
      assume (u_original.u_ack_sync.stage2_q == u_gated.u_ack_sync.stage2_q);
      assume (u_original.u_req_sync.stage1_q == u_gated.u_req_sync.stage1_q);
      assume (u_original.u_req_sync.stage2_q == u_gated.u_req_sync.stage2_q);
      assume (u_original.u_reg_up_sync.stage1_q == u_gated.u_reg_up_sync.stage1_q);
      assume (u_original.u_reg_up_sync.stage2_q == u_gated.u_reg_up_sync.stage2_q);
      assume (u_original.g_status[0].u_status_sync.stage1_q == u_gated.g_status[0].u_status_sync.stage1_q);
      assume (u_original.g_status[0].u_status_sync.stage2_q == u_gated.g_status[0].u_status_sync.stage2_q);
      assume (u_original.g_status[1].u_status_sync.stage1_q == u_gated.g_status[1].u_status_sync.stage1_q);
      assume (u_original.g_status[1].u_status_sync.stage2_q == u_gated.g_status[1].u_status_sync.stage2_q);
      assume (u_original.g_status[2].u_status_sync.stage1_q == u_gated.g_status[2].u_status_sync.stage1_q);
      assume (u_original.g_status[2].u_status_sync.stage2_q == u_gated.g_status[2].u_status_sync.stage2_q);
      assume (u_original.g_status[3].u_status_sync.stage1_q == u_gated.g_status[3].u_status_sync.stage1_q);
      assume (u_original.g_status[3].u_status_sync.stage2_q == u_gated.g_status[3].u_status_sync.stage2_q);
      assume (u_original.g_status[4].u_status_sync.stage1_q == u_gated.g_status[4].u_status_sync.stage1_q);
      assume (u_original.g_status[4].u_status_sync.stage2_q == u_gated.g_status[4].u_status_sync.stage2_q);
      assume (u_original.g_status[5].u_status_sync.stage1_q == u_gated.g_status[5].u_status_sync.stage1_q);
      assume (u_original.g_status[5].u_status_sync.stage2_q == u_gated.g_status[5].u_status_sync.stage2_q);
    end
  end

  // ports and registers
  always_comb begin
    assert (ports[0] == ports[1]);
    assert (u_original.hold_pending_q == u_gated.hold_pending_q);
    assert (u_original.hold_req_q == u_gated.hold_req_q);
    assert (u_original.hold_word_q == u_gated.hold_word_q);
    assert (u_original.hold_we_q == u_gated.hold_we_q);
    assert (u_original.hold_wdata_q == u_gated.hold_wdata_q);
    assert (u_original.ack_q == u_gated.ack_q);
    assert (u_original.rdata_q == u_gated.rdata_q);
    assert (u_original.core_done_q == u_gated.core_done_q);
    assert (u_original.core_age_q == u_gated.core_age_q);
    assert (u_original.core_ack_q == u_gated.core_ack_q);
    assert (u_original.core_rdata_q == u_gated.core_rdata_q);
    assert (u_original.status_q == u_gated.status_q);
    assert (u_original.thresh_q == u_gated.thresh_q);
    assert (u_original.iter_limit_q == u_gated.iter_limit_q);
    assert (u_original.restart_q == u_gated.restart_q);
    assert (u_original.bist_ctrl_q == u_gated.bist_ctrl_q);
    assert (u_original.u_ack_sync.stage1_q == u_gated.u_ack_sync.stage1_q);
    assert (u_original.u_ack_sync.stage2_q == u_gated.u_ack_sync.stage2_q);
    assert (u_original.u_req_sync.stage1_q == u_gated.u_req_sync.stage1_q);
    assert (u_original.u_req_sync.stage2_q == u_gated.u_req_sync.stage2_q);
    assert (u_original.u_reg_up_sync.stage1_q == u_gated.u_reg_up_sync.stage1_q);
    assert (u_original.u_reg_up_sync.stage2_q == u_gated.u_reg_up_sync.stage2_q);
    assert (u_original.g_status[0].u_status_sync.stage1_q == u_gated.g_status[0].u_status_sync.stage1_q);
    assert (u_original.g_status[0].u_status_sync.stage2_q == u_gated.g_status[0].u_status_sync.stage2_q);
    assert (u_original.g_status[1].u_status_sync.stage1_q == u_gated.g_status[1].u_status_sync.stage1_q);
    assert (u_original.g_status[1].u_status_sync.stage2_q == u_gated.g_status[1].u_status_sync.stage2_q);
    assert (u_original.g_status[2].u_status_sync.stage1_q == u_gated.g_status[2].u_status_sync.stage1_q);
    assert (u_original.g_status[2].u_status_sync.stage2_q == u_gated.g_status[2].u_status_sync.stage2_q);
    assert (u_original.g_status[3].u_status_sync.stage1_q == u_gated.g_status[3].u_status_sync.stage1_q);
    assert (u_original.g_status[3].u_status_sync.stage2_q == u_gated.g_status[3].u_status_sync.stage2_q);
    assert (u_original.g_status[4].u_status_sync.stage1_q == u_gated.g_status[4].u_status_sync.stage1_q);
    assert (u_original.g_status[4].u_status_sync.stage2_q == u_gated.g_status[4].u_status_sync.stage2_q);
    assert (u_original.g_status[5].u_status_sync.stage1_q == u_gated.g_status[5].u_status_sync.stage1_q);
    assert (u_original.g_status[5].u_status_sync.stage2_q == u_gated.g_status[5].u_status_sync.stage2_q);
  end

  // each gate open and all three closed, with both clocks running
  always_comb begin
    cover (started && u_gated.take_core);
    cover (started && u_gated.take_local);
    cover (started && u_gated.access && u_gated.hold_we_q && u_gated.hold_word_q == 4'd5);
    cover (started && reg_run && core_run && core_rst_n && reg_rst_n && !u_gated.request_enable && !u_gated.access && !u_gated.config_enable);
  end

endmodule

config register_port_config;
  design work.register_port_miter;
  instance register_port_miter.u_original liblist original work;
  instance register_port_miter.u_gated liblist gated work;
endconfig
