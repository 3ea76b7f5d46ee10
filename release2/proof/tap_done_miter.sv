// Release 2.0's memory_bist against release 1.1's: every output and register
// equal in every cycle, and the done towards the TAP equal to 1.1's done
// passed through four stages that the logic reset clears.
module tap_done_miter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       bist_start_raw,
  input  logic       bist_background_raw,
  input  logic       reg_start,
  input  logic       reg_background,
  input  logic       idle,
  input  logic [9:0] bt_fail
);

  logic [1:0][209:0] ports;
  logic [1:0]        done;
  logic [3:0]        delayed;
  logic              started = 1'b0;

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
    .bist_done           (done[0]),
    .pass                (ports[0][11:2]),
    .fail_addr           (ports[0][91:12]),
    .result_done         (ports[0][92]),
    .result_pass         (ports[0][102:93]),
    .result_fail_addr    (ports[0][182:103]),
    .bt_addr             (ports[0][190:183]),
    .bt_we               (ports[0][191]),
    .bt_read             (ports[0][192]),
    .bt_data_bit         (ports[0][193]),
    .bt_expect_bit       (ports[0][194]),
    .bt_background       (ports[0][195]),
    .bt_fail             (bt_fail)
  );

  memory_bist u_delayed (
    .clk                 (clk),
    .rst_n               (rst_n),
    .bist_start_raw      (bist_start_raw),
    .bist_background_raw (bist_background_raw),
    .reg_start           (reg_start),
    .reg_background      (reg_background),
    .idle                (idle),
    .bist_armed          (ports[1][0]),
    .bist_running        (ports[1][1]),
    .bist_done           (done[1]),
    .pass                (ports[1][11:2]),
    .fail_addr           (ports[1][91:12]),
    .result_done         (ports[1][92]),
    .result_pass         (ports[1][102:93]),
    .result_fail_addr    (ports[1][182:103]),
    .bt_addr             (ports[1][190:183]),
    .bt_we               (ports[1][191]),
    .bt_read             (ports[1][192]),
    .bt_data_bit         (ports[1][193]),
    .bt_expect_bit       (ports[1][194]),
    .bt_background       (ports[1][195]),
    .bt_fail             (bt_fail)
  );

  assign ports[0][209:196] = '0;
  assign ports[1][209:196] = '0;

  // 1.1's done through four stages cleared by the logic reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delayed <= 4'b0000;
    end else begin
      delayed <= {delayed[2:0], done[0]};
    end
  end

  // The registers match one for one, so the proof starts from any common
  // content, reset or not. Registers without reset need this to be equal.
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (u_original.u_start_sync.stage1_q == u_delayed.u_start_sync.stage1_q);
      assume (u_original.u_start_sync.stage2_q == u_delayed.u_start_sync.stage2_q);
      assume (u_original.start_last == u_delayed.start_last);
      assume (u_original.reg_start_last == u_delayed.reg_start_last);
      assume (u_original.armed_before == u_delayed.armed_before);
      assume (u_original.run_first == u_delayed.run_first);
      assume (u_original.bist_armed == u_delayed.bist_armed);
      assume (u_original.bist_running == u_delayed.bist_running);
      assume (u_original.bist_done == u_delayed.done_q);
      assume (u_original.result_done == u_delayed.result_done);
      assume (u_original.bt_background == u_delayed.bt_background);
      assume (u_original.stepping == u_delayed.stepping);
      assume (u_original.element == u_delayed.element);
      assume (u_original.index == u_delayed.index);
      assume (u_original.write_phase == u_delayed.write_phase);
      assume (u_original.bt_we == u_delayed.bt_we);
      assume (u_original.bt_read == u_delayed.bt_read);
      assume (u_original.bt_last == u_delayed.bt_last);
      assume (u_original.bt_addr == u_delayed.bt_addr);
      assume (u_original.bt_data_bit == u_delayed.bt_data_bit);
      assume (u_original.bt_expect_bit == u_delayed.bt_expect_bit);
      assume (u_original.read_stage1 == u_delayed.read_stage1);
      assume (u_original.read_stage2 == u_delayed.read_stage2);
      assume (u_original.last_stage1 == u_delayed.last_stage1);
      assume (u_original.last_stage2 == u_delayed.last_stage2);
      assume (u_original.address_stage1 == u_delayed.address_stage1);
      assume (u_original.address_stage2 == u_delayed.address_stage2);
      assume (u_original.pass == u_delayed.pass);
      assume (u_original.fail_addr == u_delayed.fail_addr);
      assume (u_original.result_pass == u_delayed.result_pass);
      assume (u_original.result_fail_addr == u_delayed.result_fail_addr);
      assume (delayed == {u_delayed.bist_done, u_delayed.done_delay_q});
    end
  end

  // every other output and register equal in every cycle, and the TAP's
  // done equal to 1.1's four cycles later
  always_comb begin
    assert (ports[0] == ports[1]);
    assert (u_original.bist_done == u_delayed.done_q);
    assert (u_original.start_last == u_delayed.start_last);
    assert (u_original.reg_start_last == u_delayed.reg_start_last);
    assert (u_original.armed_before == u_delayed.armed_before);
    assert (u_original.run_first == u_delayed.run_first);
    assert (u_original.stepping == u_delayed.stepping);
    assert (u_original.element == u_delayed.element);
    assert (u_original.index == u_delayed.index);
    assert (u_original.write_phase == u_delayed.write_phase);
    assert (u_original.bt_last == u_delayed.bt_last);
    assert (u_original.read_stage1 == u_delayed.read_stage1);
    assert (u_original.read_stage2 == u_delayed.read_stage2);
    assert (u_original.last_stage1 == u_delayed.last_stage1);
    assert (u_original.last_stage2 == u_delayed.last_stage2);
    assert (u_original.address_stage1 == u_delayed.address_stage1);
    assert (u_original.address_stage2 == u_delayed.address_stage2);
    assert (done[1] == delayed[3]);
  end

  // reachable ends of a run, so that the proof is not vacuous
  always_comb begin
    cover (done[0] && !delayed[0] && rst_n);
    cover (done[1]);
    cover (ports[0][92] && !rst_n);
  end

endmodule

config tap_done_config;
  design work.tap_done_miter;
  instance tap_done_miter.u_original use original.memory_bist;
  instance tap_done_miter.u_delayed use delayed.memory_bist;
endconfig
