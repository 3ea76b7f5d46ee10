// Release 2.3's jtag_tap against release 2.2's, with the IDCODE version field
// taken from models of the tie cells: every output and register equal in
// every phase of tck, from any common start and through TRST, but for
// IDCODE's bit 28, which 2.3 captures as 1 where 2.2 captures 0. The
// difference is followed through the shift register to tdo, and a start may
// be anywhere in the shift of such a difference.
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

  // the bit in which 2.3's IDCODE register and tdo differ from 2.2's
  logic [31:0]     idcode_difference;
  logic            tdo_difference;

  clock_source u_clock (
    .run (1'b1),
    .clk (tck)
  );

  jtag_tap u_rel22 (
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

  jtag_tap u_rel23 (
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
      assume (u_rel22.u_controller.state == u_rel23.u_controller.state);
      assume (u_rel22.ir_shift == u_rel23.ir_shift);
      assume (u_rel22.instruction == u_rel23.instruction);
      assume (u_rel22.bypass_shift == u_rel23.bypass_shift);
      assume (u_rel23.idcode_shift == (u_rel22.idcode_shift ^ idcode_difference));
      assume (idcode_difference <= 32'h1000_0000 && $countones(idcode_difference) <= 1);
      assume (u_rel22.ctrl_shift == u_rel23.ctrl_shift);
      assume (u_rel22.status_shift == u_rel23.status_shift);
      assume (u_rel22.bist_start == u_rel23.bist_start);
      assume (u_rel22.bist_background == u_rel23.bist_background);
      assume (u_rel22.u_done_sync.stage1_q == u_rel23.u_done_sync.stage1_q);
      assume (u_rel22.u_done_sync.stage2_q == u_rel23.u_done_sync.stage2_q);
      assume (u_rel22.done_last == u_rel23.done_last);
      assume (u_rel22.status_done == u_rel23.status_done);
      assume (u_rel22.status_pass == u_rel23.status_pass);
      assume (u_rel22.status_fail_addr == u_rel23.status_fail_addr);
      assume (u_rel23.tdo == (u_rel22.tdo ^ tdo_difference));
      assume (u_rel22.tdo_en == u_rel23.tdo_en);
    end
  end

  // ports and registers
  always_comb begin
    assert (ports[0][3:1] == ports[1][3:1]);
    assert (ports[1][0] == (ports[0][0] ^ tdo_difference));
    assert (u_rel22.u_controller.state == u_rel23.u_controller.state);
    assert (u_rel22.ir_shift == u_rel23.ir_shift);
    assert (u_rel22.instruction == u_rel23.instruction);
    assert (u_rel22.bypass_shift == u_rel23.bypass_shift);
    assert (u_rel23.idcode_shift == (u_rel22.idcode_shift ^ idcode_difference));
    assert (u_rel22.ctrl_shift == u_rel23.ctrl_shift);
    assert (u_rel22.status_shift == u_rel23.status_shift);
    assert (u_rel22.bist_start == u_rel23.bist_start);
    assert (u_rel22.bist_background == u_rel23.bist_background);
    assert (u_rel22.u_done_sync.stage1_q == u_rel23.u_done_sync.stage1_q);
    assert (u_rel22.u_done_sync.stage2_q == u_rel23.u_done_sync.stage2_q);
    assert (u_rel22.done_last == u_rel23.done_last);
    assert (u_rel22.status_done == u_rel23.status_done);
    assert (u_rel22.status_pass == u_rel23.status_pass);
    assert (u_rel22.status_fail_addr == u_rel23.status_fail_addr);
    assert (u_rel23.tdo == (u_rel22.tdo ^ tdo_difference));
    assert (u_rel22.tdo_en == u_rel23.tdo_en);
  end

  // the difference moves as the register shifts, and reaches tdo on the falling edge
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      idcode_difference <= 32'd0;
    end else if (u_rel23.select_idcode && u_rel23.capture_dr) begin
      idcode_difference <= 32'h1000_0000;
    end else if (u_rel23.select_idcode && u_rel23.shift_dr) begin
      idcode_difference <= {1'b0, idcode_difference[31:1]};
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo_difference <= 1'b0;
    end else begin
      tdo_difference <= !u_rel23.shift_ir && u_rel23.select_idcode && idcode_difference[0];
    end
  end

  // the IDCODE captured from the tie cells, and shifting out
  logic captured = 1'b0;

  always_ff @(posedge tck) begin
    if (started && u_rel23.select_idcode && u_rel23.capture_dr) begin
      captured <= 1'b1;
    end
  end

  always_comb begin
    cover (captured && u_rel23.idcode_shift == 32'h3B7AC001);
    cover (started && ports[1][0] != ports[0][0]);
    cover (captured && u_rel23.shift_dr && ports[1][1]);
  end

endmodule

config jtag_tap_config;
  design work.jtag_tap_miter;
  instance jtag_tap_miter.u_rel22 liblist rel22 work;
  instance jtag_tap_miter.u_rel23 liblist rel23 work;
endconfig
