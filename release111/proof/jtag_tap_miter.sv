module jtag_tap_miter (
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  input  logic        bist_done_core,
  input  logic [9:0]  pass,
  input  logic [79:0] fail_addr
);

  // IDCODE's version field goes from 1 to 5, so bit 30 differs
  localparam logic [31:0] IDCODE_VALUE = 32'h5B7AC001;
  localparam logic [31:0] IDCODE_DIFFERENCE = 32'h4000_0000;

  logic            tck;
  logic [1:0][3:0] ports;
  logic            started = 1'b0;

  // bit in which 1.1.1's IDCODE register and tdo differ from 1.1's
  logic [31:0]     idcode_difference;
  logic            tdo_difference;
  logic            difference_shifted;

  clock_source u_clock (
    .run (1'b1),
    .clk (tck)
  );

  jtag_tap u_rel11 (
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

  jtag_tap u_rel111 (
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

  // The start may fall anywhere in the shift of a captured difference.
  always_comb begin
    difference_shifted = 1'b0;
    for (int shift = 0; shift <= 32; shift++) begin
      if (idcode_difference == 32'(IDCODE_DIFFERENCE >> shift)) begin
        difference_shifted = 1'b1;
      end
    end
  end

  // any common start, reset or not
  always_comb begin
    if (!started) begin
      assume (u_rel11.u_controller.state == u_rel111.u_controller.state);
      assume (u_rel11.ir_shift == u_rel111.ir_shift);
      assume (u_rel11.instruction == u_rel111.instruction);
      assume (u_rel11.bypass_shift == u_rel111.bypass_shift);
      assume (u_rel111.idcode_shift == (u_rel11.idcode_shift ^ idcode_difference));
      assume (difference_shifted);
      assume (u_rel11.ctrl_shift == u_rel111.ctrl_shift);
      assume (u_rel11.status_shift == u_rel111.status_shift);
      assume (u_rel11.bist_start == u_rel111.bist_start);
      assume (u_rel11.bist_background == u_rel111.bist_background);
      assume (u_rel11.u_done_sync.stage1_q == u_rel111.u_done_sync.stage1_q);
      assume (u_rel11.u_done_sync.stage2_q == u_rel111.u_done_sync.stage2_q);
      assume (u_rel11.done_last == u_rel111.done_last);
      assume (u_rel11.status_done == u_rel111.status_done);
      assume (u_rel11.status_pass == u_rel111.status_pass);
      assume (u_rel11.status_fail_addr == u_rel111.status_fail_addr);
      assume (u_rel111.tdo == (u_rel11.tdo ^ tdo_difference));
      assume (u_rel11.tdo_en == u_rel111.tdo_en);
    end
  end

  // ports and registers
  always_comb begin
    assert (ports[0][3:1] == ports[1][3:1]);
    assert (ports[1][0] == (ports[0][0] ^ tdo_difference));
    assert (u_rel11.u_controller.state == u_rel111.u_controller.state);
    assert (u_rel11.ir_shift == u_rel111.ir_shift);
    assert (u_rel11.instruction == u_rel111.instruction);
    assert (u_rel11.bypass_shift == u_rel111.bypass_shift);
    assert (u_rel111.idcode_shift == (u_rel11.idcode_shift ^ idcode_difference));
    assert (u_rel11.ctrl_shift == u_rel111.ctrl_shift);
    assert (u_rel11.status_shift == u_rel111.status_shift);
    assert (u_rel11.bist_start == u_rel111.bist_start);
    assert (u_rel11.bist_background == u_rel111.bist_background);
    assert (u_rel11.u_done_sync.stage1_q == u_rel111.u_done_sync.stage1_q);
    assert (u_rel11.u_done_sync.stage2_q == u_rel111.u_done_sync.stage2_q);
    assert (u_rel11.done_last == u_rel111.done_last);
    assert (u_rel11.status_done == u_rel111.status_done);
    assert (u_rel11.status_pass == u_rel111.status_pass);
    assert (u_rel11.status_fail_addr == u_rel111.status_fail_addr);
    assert (u_rel111.tdo == (u_rel11.tdo ^ tdo_difference));
    assert (u_rel11.tdo_en == u_rel111.tdo_en);
  end

  // difference shifted with the register, and at tdo after the falling edge
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      idcode_difference <= 32'd0;
    end else if (u_rel111.select_idcode && u_rel111.capture_dr) begin
      idcode_difference <= IDCODE_DIFFERENCE;
    end else if (u_rel111.select_idcode && u_rel111.shift_dr) begin
      idcode_difference <= {1'b0, idcode_difference[31:1]};
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo_difference <= 1'b0;
    end else begin
      tdo_difference <= !u_rel111.shift_ir && u_rel111.select_idcode && idcode_difference[0];
    end
  end

  // IDCODE captured, a difference at tdo, and a shift after the capture
  logic captured = 1'b0;

  always_ff @(posedge tck) begin
    if (started && u_rel111.select_idcode && u_rel111.capture_dr) begin
      captured <= 1'b1;
    end
  end

  always_comb begin
    cover (captured && u_rel111.idcode_shift == IDCODE_VALUE);
    cover (started && ports[1][0] != ports[0][0]);
    cover (captured && u_rel111.shift_dr && ports[1][1]);
  end

endmodule

config jtag_tap_config;
  design work.jtag_tap_miter;
  instance jtag_tap_miter.u_rel11 liblist rel11 work;
  instance jtag_tap_miter.u_rel111 liblist rel111 work;
endconfig
