// Release 2.1's convergence_controller against release 2.0's, with its five
// clock gates modelled as cells: every output and register equal in every
// cycle, from any common start. Test mode is off (scan_en at 0).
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
  input  logic           bist_armed,
  input  logic           bist_running
);

  logic              clk;
  logic [1:0][459:0] ports;
  logic              started = 1'b0;

  clock_source u_clock (
    .run (1'b1),
    .clk (clk)
  );

  convergence_controller u_original (
    .clk           (clk),
    .rst_n         (rst_n),
    .port_open     (port_open),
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

  convergence_controller u_gated (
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
      assume (u_original.state_q == u_gated.state_q);
      assume (u_original.m11_q == u_gated.m11_q);
      assume (u_original.m12_q == u_gated.m12_q);
      assume (u_original.m21_q == u_gated.m21_q);
      assume (u_original.m22_q == u_gated.m22_q);
      assume (u_original.tx_q == u_gated.tx_q);
      assume (u_original.ty_q == u_gated.ty_q);
      assume (u_original.ox_q == u_gated.ox_q);
      assume (u_original.oy_q == u_gated.oy_q);
      assume (u_original.gain_q == u_gated.gain_q);
      assume (u_original.bias_q == u_gated.bias_q);
      assume (u_original.level_q == u_gated.level_q);
      assume (u_original.iter_q == u_gated.iter_q);
      assume (u_original.id_q == u_gated.id_q);
      assume (u_original.seq_q == u_gated.seq_q);
      assume (u_original.kind_q == u_gated.kind_q);
      assume (u_original.reason_q == u_gated.reason_q);
      assume (u_original.desc_ready_q == u_gated.desc_ready_q);
      assume (u_original.quarantine_q == u_gated.quarantine_q);
      assume (u_original.res_valid_q == u_gated.res_valid_q);
      assume (u_original.res_slot_q == u_gated.res_slot_q);
      assume (u_original.res_data_q == u_gated.res_data_q);
      assume (u_original.req_open_q == u_gated.req_open_q);
      assume (u_original.last_start_q == u_gated.last_start_q);
      assume (u_original.chk_valid_q == u_gated.chk_valid_q);
      assume (u_original.chk_slot_q == u_gated.chk_slot_q);
      assume (u_original.chk_sum_x_q == u_gated.chk_sum_x_q);
      assume (u_original.chk_dif_x_q == u_gated.chk_dif_x_q);
      assume (u_original.chk_sum_y_q == u_gated.chk_sum_y_q);
      assume (u_original.chk_dif_y_q == u_gated.chk_dif_y_q);
      assume (u_original.solve_count_q == u_gated.solve_count_q);
      assume (u_original.solve_cycles_q == u_gated.solve_cycles_q);
      assume (u_original.iter_count_q == u_gated.iter_count_q);
      assume (u_original.stall_open_q == u_gated.stall_open_q);
      assume (u_original.stall_count_q == u_gated.stall_count_q);
      assume (u_original.stall_max_q == u_gated.stall_max_q);
    end
  end

  // ports and registers
  always_comb begin
    assert (ports[0] == ports[1]);
    assert (u_original.state_q == u_gated.state_q);
    assert (u_original.m11_q == u_gated.m11_q);
    assert (u_original.m12_q == u_gated.m12_q);
    assert (u_original.m21_q == u_gated.m21_q);
    assert (u_original.m22_q == u_gated.m22_q);
    assert (u_original.tx_q == u_gated.tx_q);
    assert (u_original.ty_q == u_gated.ty_q);
    assert (u_original.ox_q == u_gated.ox_q);
    assert (u_original.oy_q == u_gated.oy_q);
    assert (u_original.gain_q == u_gated.gain_q);
    assert (u_original.bias_q == u_gated.bias_q);
    assert (u_original.level_q == u_gated.level_q);
    assert (u_original.iter_q == u_gated.iter_q);
    assert (u_original.id_q == u_gated.id_q);
    assert (u_original.seq_q == u_gated.seq_q);
    assert (u_original.kind_q == u_gated.kind_q);
    assert (u_original.reason_q == u_gated.reason_q);
    assert (u_original.desc_ready_q == u_gated.desc_ready_q);
    assert (u_original.quarantine_q == u_gated.quarantine_q);
    assert (u_original.res_valid_q == u_gated.res_valid_q);
    assert (u_original.res_slot_q == u_gated.res_slot_q);
    assert (u_original.res_data_q == u_gated.res_data_q);
    assert (u_original.req_open_q == u_gated.req_open_q);
    assert (u_original.last_start_q == u_gated.last_start_q);
    assert (u_original.chk_valid_q == u_gated.chk_valid_q);
    assert (u_original.chk_slot_q == u_gated.chk_slot_q);
    assert (u_original.chk_sum_x_q == u_gated.chk_sum_x_q);
    assert (u_original.chk_dif_x_q == u_gated.chk_dif_x_q);
    assert (u_original.chk_sum_y_q == u_gated.chk_sum_y_q);
    assert (u_original.chk_dif_y_q == u_gated.chk_dif_y_q);
    assert (u_original.solve_count_q == u_gated.solve_count_q);
    assert (u_original.solve_cycles_q == u_gated.solve_cycles_q);
    assert (u_original.iter_count_q == u_gated.iter_count_q);
    assert (u_original.stall_open_q == u_gated.stall_open_q);
    assert (u_original.stall_count_q == u_gated.stall_count_q);
    assert (u_original.stall_max_q == u_gated.stall_max_q);
  end

  // each gate open, all of them closed, and a reset while a stall is counted
  always_comb begin
    cover (started && u_gated.res_load);
    cover (started && u_gated.chk_go);
    cover (started && u_gated.solved != 2'b00 && !fail);
    cover (started && u_gated.desc_accept);
    cover (started && rst_n && !u_gated.slot_enable && !u_gated.chk_go && !u_gated.res_load && !u_gated.solve_enable && !u_gated.stall_enable);
    cover (started && !rst_n && u_gated.stall_count_q != 16'd0);
  end

endmodule

config convergence_controller_config;
  design work.convergence_controller_miter;
  instance convergence_controller_miter.u_original liblist original work;
  instance convergence_controller_miter.u_gated liblist gated work;
endconfig
