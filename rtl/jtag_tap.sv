module jtag_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_en,
  output logic        bist_start,
  output logic        bist_background,
  input  logic        bist_done_core,
  input  logic [9:0]  pass,
  input  logic [79:0] fail_addr
);

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_CTRL = 4'b0100;
  localparam logic [3:0] IR_BIST_STATUS = 4'b0101;
  localparam logic [31:0] IDCODE_VALUE = 32'h1B7AC001;

  logic        test_logic_reset;
  logic        capture_dr;
  logic        shift_dr;
  logic        update_dr;
  logic        capture_ir;
  logic        shift_ir;
  logic        update_ir;

  logic [3:0]  instruction;
  logic [3:0]  ir_shift;
  logic        bypass_shift;
  logic [31:0] idcode_shift;
  logic [1:0]  ctrl_shift;
  logic [90:0] status_shift;
  logic        select_idcode;
  logic        select_ctrl;
  logic        select_status;
  logic        select_bypass;
  logic        ctrl_update;
  logic        tdo_next;

  logic        done_sync;
  logic        done_last;
  logic        status_load;
  logic        status_done;
  logic [9:0]  status_pass;
  logic [79:0] status_fail_addr;

  tap_controller u_controller (
    .tck              (tck),
    .trst_n           (trst_n),
    .tms              (tms),
    .test_logic_reset (test_logic_reset),
    .capture_dr       (capture_dr),
    .shift_dr         (shift_dr),
    .update_dr        (update_dr),
    .capture_ir       (capture_ir),
    .shift_ir         (shift_ir),
    .update_ir        (update_ir)
  );

  // instruction register
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= 4'b0001;
    end else if (capture_ir) begin
      ir_shift <= 4'b0001;
    end else if (shift_ir) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IR_IDCODE;
    end else if (test_logic_reset) begin
      instruction <= IR_IDCODE;
    end else if (update_ir) begin
      instruction <= ir_shift;
    end
  end

  assign select_idcode = (instruction == IR_IDCODE);
  assign select_ctrl = (instruction == IR_BIST_CTRL);
  assign select_status = (instruction == IR_BIST_STATUS);
  assign select_bypass = !select_idcode && !select_ctrl && !select_status;

  // data registers
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bypass_shift <= 1'b0;
      idcode_shift <= 32'd0;
      ctrl_shift <= 2'd0;
      status_shift <= 91'd0;
    end else begin
      if (select_bypass && capture_dr) begin
        bypass_shift <= 1'b0;
      end else if (select_bypass && shift_dr) begin
        bypass_shift <= tdi;
      end
      if (select_idcode && capture_dr) begin
        idcode_shift <= IDCODE_VALUE;
      end else if (select_idcode && shift_dr) begin
        idcode_shift <= {tdi, idcode_shift[31:1]};
      end
      if (select_ctrl && capture_dr) begin
        ctrl_shift <= {bist_background, bist_start};
      end else if (select_ctrl && shift_dr) begin
        ctrl_shift <= {tdi, ctrl_shift[1]};
      end
      if (select_status && capture_dr) begin
        status_shift <= {status_fail_addr, status_pass, status_done};
      end else if (select_status && shift_dr) begin
        status_shift <= {tdi, status_shift[90:1]};
      end
    end
  end

  // bist control, updated on the falling edge as 1149.1 asks
  assign ctrl_update = select_ctrl && update_dr;

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_start <= 1'b0;
      bist_background <= 1'b0;
    end else if (test_logic_reset) begin
      bist_start <= 1'b0;
      bist_background <= 1'b0;
    end else if (ctrl_update) begin
      bist_start <= ctrl_shift[0];
      bist_background <= ctrl_shift[1];
    end
  end

  // status copy
  // pass and fail_addr are held by the core while its done is high, so they
  // are taken directly once the synchronized done has risen. The copy is
  // only made while start is set, so a done that is still falling after a
  // TRST or Test-Logic-Reset cannot bring back an old status.
  sync_cell u_done_sync (
    .clk (tck),
    .d   (bist_done_core),
    .q   (done_sync)
  );

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      done_last <= 1'b0;
    end else begin
      done_last <= done_sync;
    end
  end

  assign status_load = done_sync && !done_last && bist_start;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      status_done <= 1'b0;
      status_pass <= 10'd0;
      status_fail_addr <= 80'd0;
    end else if (test_logic_reset || ctrl_update) begin
      status_done <= 1'b0;
      status_pass <= 10'd0;
      status_fail_addr <= 80'd0;
    end else if (status_load) begin
      status_done <= 1'b1;
      status_pass <= pass;
      status_fail_addr <= fail_addr;
    end
  end

  // test data out
  always_comb begin
    if (shift_ir) begin
      tdo_next = ir_shift[0];
    end else if (select_idcode) begin
      tdo_next = idcode_shift[0];
    end else if (select_ctrl) begin
      tdo_next = ctrl_shift[0];
    end else if (select_status) begin
      tdo_next = status_shift[0];
    end else begin
      tdo_next = bypass_shift;
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
      tdo_en <= 1'b0;
    end else begin
      tdo <= tdo_next;
      tdo_en <= shift_ir || shift_dr;
    end
  end

endmodule
