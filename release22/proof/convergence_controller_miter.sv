// Release 2.2's convergence_controller against release 2.1's, with the clock
// gates modelled as cells. With NO_CLEAR the clear input is held low, and
// every output and register is equal in every cycle from any common start.
// With clears allowed every output and register but STALL_MAX is equal, and
// 2.2's STALL_MAX is never above 2.1's. Test mode is off (scan_en at 0).
module convergence_controller_miter (
  input  logic           rst_n,
  input  logic           port_open,
  input  logic           desc_valid,
  input  logic [82:0]    desc_data,
  input  logic           res_ready,
  input  logic           warp_busy,
  input  logic           issue_done,
  input  logic           sample_issued,
  input  logic           snap_take,
  input  logic           done,
  input  logic           done_slot,
  input  logic           fail,
  input  logic [191:0]   inc,
  input  logic [1:0]     load_busy,
  input  logic [1:0]     load_done,
  input  logic [1:0]     load_error,
  input  logic           patch_write,
  input  logic [23:0]    thresh,
  input  logic [7:0]     iter_limit,
  input  logic           restart,
  input  logic           clear_input,
  input  logic           bist_armed,
  input  logic           bist_running
);

  logic              clk;
  logic [1:0][459:0] ports;
  logic              clear_stall;
  logic              started = 1'b0;

`ifdef NO_CLEAR
  assign clear_stall = 1'b0;
`else
  assign clear_stall = clear_input;
`endif

  clock_source u_clock (
    .run (1'b1),
    .clk (clk)
  );

  convergence_controller u_rel21 (
    .clk           (clk),
    .rst_n         (rst_n),
    .port_open     (port_open),
    .scan_en       (1'b0),
    .desc_valid    (desc_valid),
    .desc_ready    (ports[0][0]),
    .desc_data     (desc_data),
    .res_valid     (ports[0][1]),
    .res_ready     (res_ready),
    .res_data      (ports[0][129:2]),
    .start         (ports[0][130]),
    .start_slot    (ports[0][131]),
    .m11           (ports[0][163:132]),
    .m12           (ports[0][195:164]),
    .m21           (ports[0][227:196]),
    .m22           (ports[0][259:228]),
    .tx            (ports[0][291:260]),
    .ty            (ports[0][323:292]),
    .warp_busy     (warp_busy),
    .issue_done    (issue_done),
    .sample_issued (sample_issued),
    .gain0         (ports[0][339:324]),
    .gain1         (ports[0][355:340]),
    .bias0         (ports[0][369:356]),
    .bias1         (ports[0][383:370]),
    .snap_take     (snap_take),
    .done          (done),
    .done_slot     (done_slot),
    .fail          (fail),
    .inc           (inc),
    .req_open      (ports[0][385:384]),
    .req_seq       (ports[0][391:386]),
    .load_busy     (load_busy),
    .load_done     (load_done),
    .load_error    (load_error),
    .patch_write   (patch_write),
    .thresh        (thresh),
    .iter_limit    (iter_limit),
    .restart       (restart),
    .bist_armed    (bist_armed),
    .bist_running  (bist_running),
    .idle          (ports[0][392]),
    .slot_busy     (ports[0][394:393]),
    .quarantine    (ports[0][395]),
    .solve_cycles  (ports[0][411:396]),
    .iter_count    (ports[0][443:412]),
    .stall_max     (ports[0][459:444])
  );

  convergence_controller u_rel22 (
    .clk           (clk),
    .rst_n         (rst_n),
    .port_open     (port_open),
    .scan_en       (1'b0),
    .desc_valid    (desc_valid),
    .desc_ready    (ports[1][0]),
    .desc_data     (desc_data),
    .res_valid     (ports[1][1]),
    .res_ready     (res_ready),
    .res_data      (ports[1][129:2]),
    .start         (ports[1][130]),
    .start_slot    (ports[1][131]),
    .m11           (ports[1][163:132]),
    .m12           (ports[1][195:164]),
    .m21           (ports[1][227:196]),
    .m22           (ports[1][259:228]),
    .tx            (ports[1][291:260]),
    .ty            (ports[1][323:292]),
    .warp_busy     (warp_busy),
    .issue_done    (issue_done),
    .sample_issued (sample_issued),
    .gain0         (ports[1][339:324]),
    .gain1         (ports[1][355:340]),
    .bias0         (ports[1][369:356]),
    .bias1         (ports[1][383:370]),
    .snap_take     (snap_take),
    .done          (done),
    .done_slot     (done_slot),
    .fail          (fail),
    .inc           (inc),
    .req_open      (ports[1][385:384]),
    .req_seq       (ports[1][391:386]),
    .load_busy     (load_busy),
    .load_done     (load_done),
    .load_error    (load_error),
    .patch_write   (patch_write),
    .thresh        (thresh),
    .iter_limit    (iter_limit),
    .restart       (restart),
    .clear_stall   (clear_stall),
    .bist_armed    (bist_armed),
    .bist_running  (bist_running),
    .idle          (ports[1][392]),
    .slot_busy     (ports[1][394:393]),
    .quarantine    (ports[1][395]),
    .solve_cycles  (ports[1][411:396]),
    .iter_count    (ports[1][443:412]),
    .stall_max     (ports[1][459:444])
  );

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // any common start, reset or not
  always_comb begin
    if (!started) begin
      assume (u_rel21.state_q == u_rel22.state_q);
      assume (u_rel21.m11_q == u_rel22.m11_q);
      assume (u_rel21.m12_q == u_rel22.m12_q);
      assume (u_rel21.m21_q == u_rel22.m21_q);
      assume (u_rel21.m22_q == u_rel22.m22_q);
      assume (u_rel21.tx_q == u_rel22.tx_q);
      assume (u_rel21.ty_q == u_rel22.ty_q);
      assume (u_rel21.ox_q == u_rel22.ox_q);
      assume (u_rel21.oy_q == u_rel22.oy_q);
      assume (u_rel21.gain_q == u_rel22.gain_q);
      assume (u_rel21.bias_q == u_rel22.bias_q);
      assume (u_rel21.level_q == u_rel22.level_q);
      assume (u_rel21.iter_q == u_rel22.iter_q);
      assume (u_rel21.id_q == u_rel22.id_q);
      assume (u_rel21.seq_q == u_rel22.seq_q);
      assume (u_rel21.kind_q == u_rel22.kind_q);
      assume (u_rel21.reason_q == u_rel22.reason_q);
      assume (u_rel21.desc_ready_q == u_rel22.desc_ready_q);
      assume (u_rel21.quarantine_q == u_rel22.quarantine_q);
      assume (u_rel21.res_valid_q == u_rel22.res_valid_q);
      assume (u_rel21.res_slot_q == u_rel22.res_slot_q);
      assume (u_rel21.res_data_q == u_rel22.res_data_q);
      assume (u_rel21.req_open_q == u_rel22.req_open_q);
      assume (u_rel21.last_start_q == u_rel22.last_start_q);
      assume (u_rel21.chk_valid_q == u_rel22.chk_valid_q);
      assume (u_rel21.chk_slot_q == u_rel22.chk_slot_q);
      assume (u_rel21.chk_sum_x_q == u_rel22.chk_sum_x_q);
      assume (u_rel21.chk_dif_x_q == u_rel22.chk_dif_x_q);
      assume (u_rel21.chk_sum_y_q == u_rel22.chk_sum_y_q);
      assume (u_rel21.chk_dif_y_q == u_rel22.chk_dif_y_q);
      assume (u_rel21.solve_count_q == u_rel22.solve_count_q);
      assume (u_rel21.solve_cycles_q == u_rel22.solve_cycles_q);
      assume (u_rel21.iter_count_q == u_rel22.iter_count_q);
      assume (u_rel21.stall_open_q == u_rel22.stall_open_q);
      assume (u_rel21.stall_count_q == u_rel22.stall_count_q);
      assume (u_rel21.stall_max_q == u_rel22.stall_max_q);
    end
  end

  // ports and registers
  always_comb begin
`ifdef NO_CLEAR
    assert (ports[0] == ports[1]);
`else
    assert (ports[0][443:0] == ports[1][443:0]);
    assert (ports[1][459:444] <= ports[0][459:444]);
`endif
    assert (u_rel21.state_q == u_rel22.state_q);
    assert (u_rel21.m11_q == u_rel22.m11_q);
    assert (u_rel21.m12_q == u_rel22.m12_q);
    assert (u_rel21.m21_q == u_rel22.m21_q);
    assert (u_rel21.m22_q == u_rel22.m22_q);
    assert (u_rel21.tx_q == u_rel22.tx_q);
    assert (u_rel21.ty_q == u_rel22.ty_q);
    assert (u_rel21.ox_q == u_rel22.ox_q);
    assert (u_rel21.oy_q == u_rel22.oy_q);
    assert (u_rel21.gain_q == u_rel22.gain_q);
    assert (u_rel21.bias_q == u_rel22.bias_q);
    assert (u_rel21.level_q == u_rel22.level_q);
    assert (u_rel21.iter_q == u_rel22.iter_q);
    assert (u_rel21.id_q == u_rel22.id_q);
    assert (u_rel21.seq_q == u_rel22.seq_q);
    assert (u_rel21.kind_q == u_rel22.kind_q);
    assert (u_rel21.reason_q == u_rel22.reason_q);
    assert (u_rel21.desc_ready_q == u_rel22.desc_ready_q);
    assert (u_rel21.quarantine_q == u_rel22.quarantine_q);
    assert (u_rel21.res_valid_q == u_rel22.res_valid_q);
    assert (u_rel21.res_slot_q == u_rel22.res_slot_q);
    assert (u_rel21.res_data_q == u_rel22.res_data_q);
    assert (u_rel21.req_open_q == u_rel22.req_open_q);
    assert (u_rel21.last_start_q == u_rel22.last_start_q);
    assert (u_rel21.chk_valid_q == u_rel22.chk_valid_q);
    assert (u_rel21.chk_slot_q == u_rel22.chk_slot_q);
    assert (u_rel21.chk_sum_x_q == u_rel22.chk_sum_x_q);
    assert (u_rel21.chk_dif_x_q == u_rel22.chk_dif_x_q);
    assert (u_rel21.chk_sum_y_q == u_rel22.chk_sum_y_q);
    assert (u_rel21.chk_dif_y_q == u_rel22.chk_dif_y_q);
    assert (u_rel21.solve_count_q == u_rel22.solve_count_q);
    assert (u_rel21.solve_cycles_q == u_rel22.solve_cycles_q);
    assert (u_rel21.iter_count_q == u_rel22.iter_count_q);
    assert (u_rel21.stall_open_q == u_rel22.stall_open_q);
    assert (u_rel21.stall_count_q == u_rel22.stall_count_q);
`ifdef NO_CLEAR
    assert (u_rel21.stall_max_q == u_rel22.stall_max_q);
`else
    assert (u_rel22.stall_max_q <= u_rel21.stall_max_q);
`endif
  end

  // each gate open, all of them closed, a reset while a stall is counted, and
  // a clear in an open window, at a close and ahead of a lower maximum
  always_comb begin
`ifndef NO_CLEAR
    cover (started && rst_n && clear_stall && u_rel22.stall_open_q && u_rel22.stall_count_q != 16'd0);
    cover (started && rst_n && clear_stall && u_rel22.stall_close && u_rel22.stall_count_q > u_rel22.stall_max_q);
    cover (started && u_rel22.stall_max_q != 16'd0 && u_rel22.stall_max_q < u_rel21.stall_max_q);
`endif
    cover (started && u_rel22.res_load);
    cover (started && u_rel22.chk_go);
    cover (started && u_rel22.solved != 2'b00 && !fail);
    cover (started && u_rel22.desc_accept);
    cover (started && rst_n && !u_rel22.slot_enable && !u_rel22.chk_go && !u_rel22.res_load && !u_rel22.solve_enable && !u_rel22.stall_enable);
    cover (started && !rst_n && u_rel22.stall_count_q != 16'd0);
  end

endmodule

config convergence_controller_config;
  design work.convergence_controller_miter;
  instance convergence_controller_miter.u_rel21 liblist rel21 work;
  instance convergence_controller_miter.u_rel22 liblist rel22 work;
endconfig
