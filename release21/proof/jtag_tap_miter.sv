// Release 2.1's jtag_tap against release 2.0's, with the IDCODE version field
// taken from models of the tie cells: every output and register equal in
// every phase of tck, from any common start and through TRST.
module jtag_tap_miter (
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  input  logic        bist_done_core,
  input  logic [9:0]  pass,
  input  logic [79:0] fail_addr
);

  logic            tck;
  logic [1:0][3:0] ports;
  logic            started = 1'b0;

  clock_source u_clock (
    .run (1'b1),
    .clk (tck)
  );

  jtag_tap u_original (
    .tck             (tck),
    .trst_n          (trst_n),
    .tms             (tms),
    .tdi             (tdi),
    .tdo             (ports[0][0]),
    .tdo_en          (ports[0][1]),
    .bist_start      (ports[0][2]),
    .bist_background (ports[0][3]),
    .bist_done_core  (bist_done_core),
    .pass            (pass),
    .fail_addr       (fail_addr)
  );

  jtag_tap u_gated (
    .tck             (tck),
    .trst_n          (trst_n),
    .tms             (tms),
    .tdi             (tdi),
    .tdo             (ports[1][0]),
    .tdo_en          (ports[1][1]),
    .bist_start      (ports[1][2]),
    .bist_background (ports[1][3]),
    .bist_done_core  (bist_done_core),
    .pass            (pass),
    .fail_addr       (fail_addr)
  );

  always_ff @(posedge tck) begin
    started <= 1'b1;
  end

  // any common start, reset or not
  always_comb begin
    if (!started) begin
      assume (u_original.u_controller.state == u_gated.u_controller.state);
      assume (u_original.ir_shift == u_gated.ir_shift);
      assume (u_original.instruction == u_gated.instruction);
      assume (u_original.bypass_shift == u_gated.bypass_shift);
      assume (u_original.idcode_shift == u_gated.idcode_shift);
      assume (u_original.ctrl_shift == u_gated.ctrl_shift);
      assume (u_original.status_shift == u_gated.status_shift);
      assume (u_original.bist_start == u_gated.bist_start);
      assume (u_original.bist_background == u_gated.bist_background);
      assume (u_original.u_done_sync.stage1_q == u_gated.u_done_sync.stage1_q);
      assume (u_original.u_done_sync.stage2_q == u_gated.u_done_sync.stage2_q);
      assume (u_original.done_last == u_gated.done_last);
      assume (u_original.status_done == u_gated.status_done);
      assume (u_original.status_pass == u_gated.status_pass);
      assume (u_original.status_fail_addr == u_gated.status_fail_addr);
      assume (u_original.tdo == u_gated.tdo);
      assume (u_original.tdo_en == u_gated.tdo_en);
    end
  end

  // ports and registers
  always_comb begin
    assert (ports[0] == ports[1]);
    assert (u_original.u_controller.state == u_gated.u_controller.state);
    assert (u_original.ir_shift == u_gated.ir_shift);
    assert (u_original.instruction == u_gated.instruction);
    assert (u_original.bypass_shift == u_gated.bypass_shift);
    assert (u_original.idcode_shift == u_gated.idcode_shift);
    assert (u_original.ctrl_shift == u_gated.ctrl_shift);
    assert (u_original.status_shift == u_gated.status_shift);
    assert (u_original.bist_start == u_gated.bist_start);
    assert (u_original.bist_background == u_gated.bist_background);
    assert (u_original.u_done_sync.stage1_q == u_gated.u_done_sync.stage1_q);
    assert (u_original.u_done_sync.stage2_q == u_gated.u_done_sync.stage2_q);
    assert (u_original.done_last == u_gated.done_last);
    assert (u_original.status_done == u_gated.status_done);
    assert (u_original.status_pass == u_gated.status_pass);
    assert (u_original.status_fail_addr == u_gated.status_fail_addr);
    assert (u_original.tdo == u_gated.tdo);
    assert (u_original.tdo_en == u_gated.tdo_en);
  end

  // the IDCODE captured from the tie cells, and shifting out
  logic captured = 1'b0;

  always_ff @(posedge tck) begin
    if (started && u_gated.select_idcode && u_gated.capture_dr) begin
      captured <= 1'b1;
    end
  end

  always_comb begin
    cover (captured && u_gated.idcode_shift == 32'h1B7AC001);
    cover (captured && u_gated.shift_dr && ports[1][1]);
  end

endmodule

config jtag_tap_config;
  design work.jtag_tap_miter;
  instance jtag_tap_miter.u_original liblist original work;
  instance jtag_tap_miter.u_gated liblist gated work;
endconfig
