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
  input  logic [15:0]  solve_cycles,
  input  logic [31:0]  iter_count,
  input  logic [15:0]  stall_max,
  input  logic         reg_run,
  input  logic         core_run
);

  localparam logic [3:0] WORD_THRESH = 4'd5;

  logic             reg_clk;
  logic             core_clk;
  logic [1:0][65:0] ports;
  logic             started = 1'b0;
  logic             core_read_end;

  // both clocks free to run, pause or overtake each other
  clock_source u_reg_clock (
    .run (reg_run),
    .clk (reg_clk)
  );

  clock_source u_core_clock (
    .run (core_run),
    .clk (core_clk)
  );

  register_port u_rel10 (
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .reg_rst_raw_n  (reg_rst_raw_n),
    .reg_port_open  (reg_port_open),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (ports[0][31:0]),
    .reg_ack        (ports[0][32]),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .core_port_open (core_port_open),
    .thresh         (ports[0][56:33]),
    .iter_limit     (ports[0][64:57]),
    .restart        (ports[0][65]),
    .quarantine     (quarantine),
    .slot_busy      (slot_busy),
    .load_active    (load_active),
    .bist_active    (bist_active),
    .solve_cycles   (solve_cycles),
    .iter_count     (iter_count),
    .stall_max      (stall_max)
  );

  register_port u_rel101 (
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .reg_rst_raw_n  (reg_rst_raw_n),
    .reg_port_open  (reg_port_open),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (ports[1][31:0]),
    .reg_ack        (ports[1][32]),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .core_port_open (core_port_open),
    .thresh         (ports[1][56:33]),
    .iter_limit     (ports[1][64:57]),
    .restart        (ports[1][65]),
    .quarantine     (quarantine),
    .slot_busy      (slot_busy),
    .load_active    (load_active),
    .bist_active    (bist_active),
    .solve_cycles   (solve_cycles),
    .iter_count     (iter_count),
    .stall_max      (stall_max)
  );

  always_ff @(posedge core_clk) begin
    started <= 1'b1;
  end

  always_ff @(posedge reg_clk) begin
    core_read_end <= reg_rst_n && reg_port_open && u_rel101.hold_req_q && u_rel101.core_ack_sync
                     && !u_rel101.hold_we_q;
  end

  // The core's logic reset stays high in every step. The registered copy of
  // it must be low at the start too, since it stands for the edge before.
  always_comb begin
    assume (core_rst_n);
    if (!started) begin
      assume (!u_rel101.status_q[0]);
    end
  end

  // any common start otherwise
  always_comb begin
    if (!started) begin
      assume (u_rel10.hold_pending_q == u_rel101.hold_pending_q);
      assume (u_rel10.hold_req_q == u_rel101.hold_req_q);
      assume (u_rel10.hold_word_q == u_rel101.hold_word_q);
      assume (u_rel10.hold_we_q == u_rel101.hold_we_q);
      assume (u_rel10.hold_wdata_q == u_rel101.hold_wdata_q);
      assume (u_rel10.ack_q == u_rel101.ack_q);
      assume (u_rel10.rdata_q == u_rel101.rdata_q);
      assume (u_rel10.core_done_q == u_rel101.core_done_q);
      assume (u_rel10.core_age_q == u_rel101.core_age_q);
      assume (u_rel10.core_ack_q == u_rel101.core_ack_q);
      assume (u_rel10.core_rdata_q == u_rel101.core_rdata_q);
      assume (u_rel10.status_q == u_rel101.status_q);
      assume (u_rel10.thresh_q == u_rel101.thresh_q);
      assume (u_rel10.iter_limit_q == u_rel101.iter_limit_q);
      assume (u_rel10.restart_q == u_rel101.restart_q);
      assume (u_rel10.u_ack_sync.stage1_q == u_rel101.u_ack_sync.stage1_q);
      assume (u_rel10.u_ack_sync.stage2_q == u_rel101.u_ack_sync.stage2_q);
      assume (u_rel10.u_req_sync.stage1_q == u_rel101.u_req_sync.stage1_q);
      assume (u_rel10.u_req_sync.stage2_q == u_rel101.u_req_sync.stage2_q);
      assume (u_rel10.u_reg_up_sync.stage1_q == u_rel101.u_reg_up_sync.stage1_q);
      assume (u_rel10.u_reg_up_sync.stage2_q == u_rel101.u_reg_up_sync.stage2_q);
    end
  end

  // ports and registers
  always_comb begin
    assert (ports[0] == ports[1]);
    assert (!u_rel101.status_q[0]);
    assert (u_rel10.hold_pending_q == u_rel101.hold_pending_q);
    assert (u_rel10.hold_req_q == u_rel101.hold_req_q);
    assert (u_rel10.hold_word_q == u_rel101.hold_word_q);
    assert (u_rel10.hold_we_q == u_rel101.hold_we_q);
    assert (u_rel10.hold_wdata_q == u_rel101.hold_wdata_q);
    assert (u_rel10.ack_q == u_rel101.ack_q);
    assert (u_rel10.rdata_q == u_rel101.rdata_q);
    assert (u_rel10.core_done_q == u_rel101.core_done_q);
    assert (u_rel10.core_age_q == u_rel101.core_age_q);
    assert (u_rel10.core_ack_q == u_rel101.core_ack_q);
    assert (u_rel10.core_rdata_q == u_rel101.core_rdata_q);
    assert (u_rel10.status_q == u_rel101.status_q);
    assert (u_rel10.thresh_q == u_rel101.thresh_q);
    assert (u_rel10.iter_limit_q == u_rel101.iter_limit_q);
    assert (u_rel10.restart_q == u_rel101.restart_q);
    assert (u_rel10.u_ack_sync.stage1_q == u_rel101.u_ack_sync.stage1_q);
    assert (u_rel10.u_ack_sync.stage2_q == u_rel101.u_ack_sync.stage2_q);
    assert (u_rel10.u_req_sync.stage1_q == u_rel101.u_req_sync.stage1_q);
    assert (u_rel10.u_req_sync.stage2_q == u_rel101.u_req_sync.stage2_q);
    assert (u_rel10.u_reg_up_sync.stage1_q == u_rel101.u_reg_up_sync.stage1_q);
    assert (u_rel10.u_reg_up_sync.stage2_q == u_rel101.u_reg_up_sync.stage2_q);
  end

  for (genvar i = 0; i < 6; i++) begin : g_status
    always_comb begin
      if (!started) begin
        assume (u_rel10.g_status[i].u_status_sync.stage1_q == u_rel101.g_status[i].u_status_sync.stage1_q);
        assume (u_rel10.g_status[i].u_status_sync.stage2_q == u_rel101.g_status[i].u_status_sync.stage2_q);
      end
      assert (u_rel10.g_status[i].u_status_sync.stage1_q == u_rel101.g_status[i].u_status_sync.stage1_q);
      assert (u_rel10.g_status[i].u_status_sync.stage2_q == u_rel101.g_status[i].u_status_sync.stage2_q);
    end
  end

  // core read, THRESH write, request dropped by a register reset, restart
  always_comb begin
    cover (started && core_read_end && ports[1][32] && ports[1][31:0] != 32'd0);
    cover (started && u_rel101.access && u_rel101.hold_we_q && u_rel101.hold_word_q == WORD_THRESH);
    cover (started && u_rel101.core_done_q && !u_rel101.core_req && u_rel101.core_req_sync);
    cover (started && ports[1][65]);
  end

endmodule

config register_port_config;
  design work.register_port_miter;
  instance register_port_miter.u_rel10 liblist rel10 work;
  instance register_port_miter.u_rel101 liblist rel101 work;
endconfig
