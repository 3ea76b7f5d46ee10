module memory_bist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_start_raw,
  input  logic        bist_background_raw,
  input  logic        idle,
  output logic        bist_armed,
  output logic        bist_running,
  output logic        bist_done,
  output logic [9:0]  pass,
  output logic [79:0] fail_addr,
  output logic [7:0]  bt_addr,
  output logic        bt_we,
  output logic        bt_read,
  output logic        bt_data_bit,
  output logic        bt_expect_bit,
  output logic        bt_background,
  input  logic [9:0]  bt_fail
);

  logic       start_sync;
  logic       start_last;
  logic       start_rise;
  logic       armed_before;
  logic       launch;
  logic       run_first;

  logic       stepping;
  logic [2:0] element;
  logic [7:0] index;
  logic       write_phase;
  logic       pair_element;
  logic       descending;
  logic       op_write;
  logic       op_read;
  logic       op_last;
  logic       bt_last;

  logic       read_stage1;
  logic       read_stage2;
  logic       last_stage1;
  logic       last_stage2;
  logic [7:0] address_stage1;
  logic [7:0] address_stage2;

  sync_cell u_start_sync (
    .clk (clk),
    .d   (bist_start_raw),
    .q   (start_sync)
  );

  // start edge
  // The edge register has no reset and follows the synchronized start also
  // during a core reset, so that a reset of either side alone makes no edge.
  always_ff @(posedge clk) begin
    start_last <= start_sync;
  end

  assign start_rise = start_sync & ~start_last;

  // A descriptor can still be taken in the first cycle of bist_armed, before
  // desc_ready falls, so idle is only trusted from the second cycle on.
  assign launch = bist_armed & armed_before & idle & start_sync;

  // request, run and done
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_armed <= 1'b0;
      armed_before <= 1'b0;
      run_first <= 1'b0;
      bist_running <= 1'b0;
      bist_done <= 1'b0;
      bt_background <= 1'b0;
    end else begin
      armed_before <= bist_armed & start_sync;
      run_first <= launch;
      if (start_rise) begin
        bist_armed <= 1'b1;
        bt_background <= bist_background_raw;
      end else if (launch || !start_sync) begin
        bist_armed <= 1'b0;
      end
      if (launch) begin
        bist_running <= 1'b1;
      end else if (last_stage2 || !start_sync) begin
        bist_running <= 1'b0;
      end
      if (!start_sync) begin
        bist_done <= 1'b0;
      end else if (last_stage2) begin
        bist_done <= 1'b1;
      end
    end
  end

  // march sequencer
  assign pair_element = (element != 3'd0) && (element != 3'd5);
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign op_write = (element == 3'd0) || write_phase;
  assign op_read = (element != 3'd0) && !write_phase;
  assign op_last = (element == 3'd5) && (index == 8'hFF);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stepping <= 1'b0;
      element <= 3'd0;
      index <= 8'd0;
      write_phase <= 1'b0;
    end else if (launch) begin
      stepping <= 1'b1;
      element <= 3'd0;
      index <= 8'd0;
      write_phase <= 1'b0;
    end else if (!start_sync) begin
      stepping <= 1'b0;
    end else if (stepping) begin
      if (pair_element && !write_phase) begin
        write_phase <= 1'b1;
      end else begin
        write_phase <= 1'b0;
        index <= index + 8'd1;
        if (index == 8'hFF) begin
          element <= element + 3'd1;
        end
        if (op_last) begin
          stepping <= 1'b0;
        end
      end
    end
  end

  // operation registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bt_we <= 1'b0;
      bt_read <= 1'b0;
      bt_last <= 1'b0;
      bt_addr <= 8'd0;
      bt_data_bit <= 1'b0;
      bt_expect_bit <= 1'b0;
    end else begin
      bt_we <= stepping & start_sync & op_write;
      bt_read <= stepping & start_sync & op_read;
      bt_last <= stepping & start_sync & op_last;
      bt_addr <= descending ? ~index : index;
      bt_data_bit <= (element == 3'd1) || (element == 3'd3);
      bt_expect_bit <= (element == 3'd2) || (element == 3'd4);
    end
  end

  // read pipeline, aligned with bt_fail
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_stage1 <= 1'b0;
      read_stage2 <= 1'b0;
      last_stage1 <= 1'b0;
      last_stage2 <= 1'b0;
    end else begin
      read_stage1 <= bt_read;
      read_stage2 <= read_stage1;
      last_stage1 <= bt_last;
      last_stage2 <= last_stage1;
    end
  end

  always_ff @(posedge clk) begin
    address_stage1 <= bt_addr;
    address_stage2 <= address_stage1;
  end

  // first fail per macro
  // pass and fail_addr have no reset: the TAP may copy them just as a core
  // reset arrives after a run, so they change only when the next run starts.
  // They are cleared in the first cycle of the run, 256 cycles before the
  // first read, to keep idle off the enables of all 90 flip-flops.
  for (genvar m = 0; m < 10; m++) begin : g_capture
    always_ff @(posedge clk) begin
      if (run_first) begin
        pass[m] <= 1'b1;
        fail_addr[8*m +: 8] <= 8'd0;
      end else if (read_stage2 && bt_fail[m] && pass[m]) begin
        pass[m] <= 1'b0;
        fail_addr[8*m +: 8] <= address_stage2;
      end
    end
  end

endmodule
