// Release 2.1's memory_bist against release 2.0's, with its four clock gates
// modelled as cells: every output equal in every cycle, and every register
// equal but for the address stages, which are equal whenever a read that
// uses them is in the pipeline. Test mode is off (scan_en at 0).
module memory_bist_miter (
  input  logic       rst_n,
  input  logic       bist_start_raw,
  input  logic       bist_background_raw,
  input  logic       reg_start,
  input  logic       reg_background,
  input  logic       idle,
  input  logic [9:0] bt_fail
);

  logic              clk;
  logic [1:0][196:0] ports;
  logic              started = 1'b0;

  clock_source u_clock (
    .run (1'b1),
    .clk (clk)
  );

  memory_bist u_original (
    .clk                 (clk),
    .rst_n               (rst_n),
    .bist_start_raw      (bist_start_raw),
    .bist_background_raw (bist_background_raw),
    .reg_start           (reg_start),
    .reg_background      (reg_background),
    .idle                (idle),
    .bist_armed          (ports[0][0]),
    .bist_running        (ports[0][1]),
    .bist_done           (ports[0][2]),
    .pass                (ports[0][12:3]),
    .fail_addr           (ports[0][92:13]),
    .result_done         (ports[0][93]),
    .result_pass         (ports[0][103:94]),
    .result_fail_addr    (ports[0][183:104]),
    .bt_addr             (ports[0][191:184]),
    .bt_we               (ports[0][192]),
    .bt_read             (ports[0][193]),
    .bt_data_bit         (ports[0][194]),
    .bt_expect_bit       (ports[0][195]),
    .bt_background       (ports[0][196]),
    .bt_fail             (bt_fail)
  );

  memory_bist u_gated (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .bist_start_raw      (bist_start_raw),
    .bist_background_raw (bist_background_raw),
    .reg_start           (reg_start),
    .reg_background      (reg_background),
    .idle                (idle),
    .bist_armed          (ports[1][0]),
    .bist_running        (ports[1][1]),
    .bist_done           (ports[1][2]),
    .pass                (ports[1][12:3]),
    .fail_addr           (ports[1][92:13]),
    .result_done         (ports[1][93]),
    .result_pass         (ports[1][103:94]),
    .result_fail_addr    (ports[1][183:104]),
    .bt_addr             (ports[1][191:184]),
    .bt_we               (ports[1][192]),
    .bt_read             (ports[1][193]),
    .bt_data_bit         (ports[1][194]),
    .bt_expect_bit       (ports[1][195]),
    .bt_background       (ports[1][196]),
    .bt_fail             (bt_fail)
  );

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // Any common start, taken through a logic reset. The cover task starts
  // from any common state instead, to reach states deep in a run in a few
  // cycles.
  always_comb begin
    if (!started) begin
`ifndef ANY_START
      assume (!rst_n);
`endif
      assume (u_original.u_start_sync.stage1_q == u_gated.u_start_sync.stage1_q);
      assume (u_original.u_start_sync.stage2_q == u_gated.u_start_sync.stage2_q);
      assume (u_original.start_last == u_gated.start_last);
      assume (u_original.reg_start_last == u_gated.reg_start_last);
      assume (u_original.armed_before == u_gated.armed_before);
      assume (u_original.run_first == u_gated.run_first);
      assume (u_original.bist_armed == u_gated.bist_armed);
      assume (u_original.bist_running == u_gated.bist_running);
      assume (u_original.done_q == u_gated.done_q);
      assume (u_original.done_delay_q == u_gated.done_delay_q);
      assume (u_original.bist_done == u_gated.bist_done);
      assume (u_original.result_done == u_gated.result_done);
      assume (u_original.bt_background == u_gated.bt_background);
      assume (u_original.stepping == u_gated.stepping);
      assume (u_original.element == u_gated.element);
      assume (u_original.index == u_gated.index);
      assume (u_original.write_phase == u_gated.write_phase);
      assume (u_original.bt_we == u_gated.bt_we);
      assume (u_original.bt_read == u_gated.bt_read);
      assume (u_original.bt_last == u_gated.bt_last);
      assume (u_original.bt_addr == u_gated.bt_addr);
      assume (u_original.bt_data_bit == u_gated.bt_data_bit);
      assume (u_original.bt_expect_bit == u_gated.bt_expect_bit);
      assume (u_original.read_stage1 == u_gated.read_stage1);
      assume (u_original.read_stage2 == u_gated.read_stage2);
      assume (u_original.last_stage1 == u_gated.last_stage1);
      assume (u_original.last_stage2 == u_gated.last_stage2);
      assume (u_original.address_stage1 == u_gated.address_stage1);
      assume (u_original.address_stage2 == u_gated.address_stage2);
      assume (u_original.pass == u_gated.pass);
      assume (u_original.fail_addr == u_gated.fail_addr);
      assume (u_original.result_pass == u_gated.result_pass);
      assume (u_original.result_fail_addr == u_gated.result_fail_addr);
    end
  end

  // ports and registers
  always_comb begin
    assert (ports[0] == ports[1]);
    assert (u_original.u_start_sync.stage1_q == u_gated.u_start_sync.stage1_q);
    assert (u_original.u_start_sync.stage2_q == u_gated.u_start_sync.stage2_q);
    assert (u_original.start_last == u_gated.start_last);
    assert (u_original.reg_start_last == u_gated.reg_start_last);
    assert (u_original.armed_before == u_gated.armed_before);
    assert (u_original.run_first == u_gated.run_first);
    assert (u_original.done_q == u_gated.done_q);
    assert (u_original.done_delay_q == u_gated.done_delay_q);
    assert (u_original.stepping == u_gated.stepping);
    assert (u_original.element == u_gated.element);
    assert (u_original.index == u_gated.index);
    assert (u_original.write_phase == u_gated.write_phase);
    assert (u_original.bt_last == u_gated.bt_last);
    assert (u_original.read_stage1 == u_gated.read_stage1);
    assert (u_original.read_stage2 == u_gated.read_stage2);
    assert (u_original.last_stage1 == u_gated.last_stage1);
    assert (u_original.last_stage2 == u_gated.last_stage2);
    assert (!u_original.read_stage1 || u_original.address_stage1 == u_gated.address_stage1);
    assert (!u_original.read_stage2 || u_original.address_stage2 == u_gated.address_stage2);
  end

  // a run that starts, a failing read, a result kept through a core reset,
  // and both gates closed after a run
  logic stepped = 1'b0;

  always_ff @(posedge clk) begin
    if (started && u_gated.stepping) begin
      stepped <= 1'b1;
    end
  end

  always_comb begin
    cover (started && u_gated.run_first);
    cover (started && u_gated.read_stage2 && bt_fail != 10'd0 && u_gated.pass != 10'd0);
    cover (started && u_gated.last_stage2 && !rst_n);
    cover (stepped && !u_gated.run_enable && !u_gated.march_enable);
  end

endmodule

config memory_bist_config;
  design work.memory_bist_miter;
  instance memory_bist_miter.u_original liblist original work;
  instance memory_bist_miter.u_gated liblist gated work;
endconfig
