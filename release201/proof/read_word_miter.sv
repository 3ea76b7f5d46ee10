module read_word_miter (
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
  input  logic         bist_done,
  input  logic [9:0]   bist_pass,
  input  logic [79:0]  bist_fail_addr,
  input  logic [15:0]  solve_cycles,
  input  logic [31:0]  iter_count,
  input  logic [15:0]  stall_max,
  input  logic         reg_run,
  input  logic         core_run
);

  // Neither clock has more than five rising edges between two of the other,
  // as reg_clk's period is 4.0 of core_clk's at 1 GHz. The core's logic
  // reset lasts at least 18 core_clk cycles, the minimum at the pin.
  localparam int PERIOD_EDGES = 5;
  localparam int CORE_RESET_CYCLES = 18;
  localparam logic [3:0]  WORD_THRESH = 4'd5;
  localparam logic [23:0] THRESH_RESET = 24'h000800;

  logic        reg_clk;
  logic        core_clk;
  logic [31:0] reg_rdata;
  logic        reg_ack;
  logic [23:0] thresh;
  logic [7:0]  iter_limit;
  logic        restart;
  logic        bist_start;
  logic        bist_background;
  logic        ack_before;
  logic        ack_rise;
  logic [31:0] word_record_q;
  logic [31:0] word_record;
  logic        reg_edge;
  logic        core_edge;
  logic        take;
  logic        opened;
  logic        lost;
  logic        withdrawn;
  logic        window;
  logic        orphan;
  logic        met;

  clock_source u_reg_clock (
    .run (reg_run),
    .clk (reg_clk)
  );

  clock_source u_core_clock (
    .run (core_run),
    .clk (core_clk)
  );

  register_port u_port (
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_rst_n),
    .reg_rst_raw_n   (reg_rst_raw_n),
    .reg_port_open   (reg_port_open),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .reg_ack         (reg_ack),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .core_port_open  (core_port_open),
    .thresh          (thresh),
    .iter_limit      (iter_limit),
    .restart         (restart),
    .quarantine      (quarantine),
    .slot_busy       (slot_busy),
    .load_active     (load_active),
    .bist_active     (bist_active),
    .bist_start      (bist_start),
    .bist_background (bist_background),
    .bist_done       (bist_done),
    .bist_pass       (bist_pass),
    .bist_fail_addr  (bist_fail_addr),
    .solve_cycles    (solve_cycles),
    .iter_count      (iter_count),
    .stall_max       (stall_max)
  );

  // clock ratio, reset length, and no step in which both clocks stand still
  logic [2:0] core_edges;
  logic [2:0] core_mark;
  logic [2:0] reg_edges;
  logic [2:0] reg_mark;
  logic [4:0] reset_cycles;

  always_ff @(posedge core_clk) begin
    core_edges <= core_edges + 3'd1;
    core_mark <= reg_edges;
    if (core_rst_n) begin
      reset_cycles <= 5'd0;
    end else if (reset_cycles != 5'd31) begin
      reset_cycles <= reset_cycles + 5'd1;
    end
  end

  always_ff @(posedge reg_clk) begin
    reg_edges <= reg_edges + 3'd1;
    reg_mark <= core_edges;
  end

  always_comb begin
    assume (reg_run || core_run);
    assume (3'(core_edges - reg_mark) <= 3'(PERIOD_EDGES));
    assume (3'(reg_edges - core_mark) <= 3'(PERIOD_EDGES));
    if (reset_cycles != 5'd0 && reset_cycles < 5'(CORE_RESET_CYCLES)) begin
      assume (!core_rst_n);
    end
  end

  // levels of the step before
  logic started;
  logic reg_clk_last;
  logic core_clk_last;
  logic reg_reset_last;
  logic core_reset_last;
  logic core_ack_last;
  logic ack_rise_last;
  logic access_last;
  logic orphan_last;
  logic take_last;
  logic window_last;
  logic met_last;

  step_flop u_started (.d (1'b1), .q (started));
  step_flop u_reg_clk_last (.d (reg_clk), .q (reg_clk_last));
  step_flop u_core_clk_last (.d (core_clk), .q (core_clk_last));
  step_flop u_reg_reset_last (.d (!reg_rst_n), .q (reg_reset_last));
  step_flop u_core_reset_last (.d (!core_rst_n), .q (core_reset_last));
  step_flop u_core_ack_last (.d (u_port.core_ack_q), .q (core_ack_last));
  step_flop u_ack_rise_last (.d (ack_rise), .q (ack_rise_last));
  step_flop u_access_last (.d (u_port.access), .q (access_last));
  step_flop u_orphan_last (.d (orphan), .q (orphan_last));
  step_flop u_take_last (.d (take), .q (take_last));
  step_flop u_window_last (.d (window), .q (window_last));
  step_flop u_met_last (.d (met), .q (met_last));

  // handshake idle at the start, the rest free
  always_comb begin
    if (!started) begin
      assume (!u_port.hold_pending_q && !u_port.hold_req_q);
      assume (!u_port.core_done_q && !u_port.core_ack_q);
      assume (!u_port.u_ack_sync.stage1_q && !u_port.u_ack_sync.stage2_q);
      assume (!u_port.u_req_sync.stage1_q && !u_port.u_req_sync.stage2_q);
    end
  end

  // word at the rising acknowledge
  always_ff @(posedge core_clk) begin
    ack_before <= u_port.core_ack_q;
    if (ack_rise) begin
      word_record_q <= u_port.core_rdata_q;
    end
  end

  assign ack_rise = u_port.core_ack_q && !ack_before;
  assign word_record = ack_rise ? u_port.core_rdata_q : word_record_q;

  // The window opens as the acknowledge rises for a request still held and
  // closes as the register side loads the word. It also closes once the
  // acknowledge has left the core and both synchronizer stages, or once a
  // register reset withdraws the request. An acknowledge of an access made
  // before such a reset or before a load opens no window, because after a
  // short register reset it can answer the next request with the old word.
  assign reg_edge = reg_clk && !reg_clk_last;
  assign core_edge = core_clk && !core_clk_last;
  assign take = reg_rst_n && !u_port.take_local && u_port.hold_req_q && u_port.core_ack_sync;
  assign withdrawn = (reg_edge && reg_reset_last) || !u_port.reg_up_sync;
  assign orphan = withdrawn || (reg_edge && take_last) || (orphan_last && !(core_edge && access_last));
  assign opened = ack_rise && !ack_rise_last && u_port.hold_req_q && !orphan;
  assign lost = !u_port.core_ack_q && !u_port.u_ack_sync.stage1_q && !u_port.u_ack_sync.stage2_q;
  assign window = (opened || (window_last && !(reg_edge && take_last) && !lost)) && !withdrawn;

  // word held, and word loaded
  logic        loaded = 1'b0;
  logic [31:0] loaded_record;

  always_ff @(posedge reg_clk) begin
    loaded <= take && window;
    loaded_record <= word_record;
  end

  always_comb begin
    if (window) begin
      assert (u_port.core_rdata_q == word_record);
    end
    if (loaded) begin
      assert (reg_rdata == loaded_record);
    end
  end

  // Induction needs the request to be held only while its access is pending.
  always_comb begin
    assert (!u_port.hold_req_q || u_port.hold_pending_q);
  end

  // A read loaded with core_rst_n low from a window that a core reset met
  // while the acknowledge was up, once with a THRESH value from before the
  // reset, and a read outside reset.
  logic core_read_end;
  logic loaded_met = 1'b0;

  assign met = window && ((met_last && !opened) || (core_edge && core_reset_last && core_ack_last && window_last));

  always_ff @(posedge reg_clk) begin
    core_read_end <= take && reg_port_open && !u_port.hold_we_q;
    loaded_met <= take && met;
  end

  always_comb begin
    cover (loaded_met && core_read_end && reg_ack && !core_rst_n && !u_port.core_ack_q);
    cover (loaded_met && core_read_end && reg_ack && !core_rst_n && u_port.hold_word_q == WORD_THRESH
           && u_port.thresh_q == THRESH_RESET && reg_rdata != {8'd0, THRESH_RESET});
    cover (loaded && !loaded_met && core_read_end && reg_ack && core_rst_n);
  end

endmodule
