module register_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_rst_raw_n,
  input  logic        reg_port_open,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:2] reg_addr,
  input  logic [23:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_ack,

  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_port_open,
  output logic [23:0] thresh,
  output logic [7:0]  iter_limit,
  output logic        restart,
  input  logic        quarantine,
  input  logic [1:0]  slot_busy,
  input  logic        load_active,
  input  logic        bist_active,
  input  logic [15:0] solve_cycles,
  input  logic [31:0] iter_count,
  input  logic [15:0] stall_max
);

  localparam logic [31:0] BLOCK_ID = 32'h4B4C_5401;
  localparam logic [23:0] THRESH_RESET = 24'h000800;
  localparam logic [7:0]  ITER_LIMIT_RESET = 8'd16;

  localparam logic [3:0] WORD_ID = 4'd0;
  localparam logic [3:0] WORD_STATUS = 4'd1;
  localparam logic [3:0] WORD_CTRL = 4'd4;
  localparam logic [3:0] WORD_THRESH = 4'd5;
  localparam logic [3:0] WORD_ITER_LIMIT = 4'd6;
  localparam logic [3:0] WORD_SOLVE_CYCLES = 4'd7;
  localparam logic [3:0] WORD_ITER_COUNT = 4'd8;
  localparam logic [3:0] WORD_STALL_MAX = 4'd9;

  logic [3:0]  word;
  logic        mapped_low;
  logic        core_word;
  logic        take;
  logic        take_local;
  logic        take_core;
  logic [31:0] local_rdata;
  logic        hold_pending_q;
  logic        hold_req_q;
  logic [3:0]  hold_word_q;
  logic        hold_we_q;
  logic [23:0] hold_wdata_q;
  logic        core_ack_sync;
  logic [5:0]  status_sync;
  logic        ack_q;
  logic [31:0] rdata_q;

  logic        core_req_sync;
  logic        reg_up_sync;
  logic        core_req;
  logic        core_done_q;
  logic [1:0]  core_age_q;
  logic        core_ack_q;
  logic [31:0] core_rdata_q;
  logic        access;
  logic [31:0] core_read;
  logic [5:0]  status_q;
  logic [23:0] thresh_q;
  logic [7:0]  iter_limit_q;
  logic        restart_q;

  // register side decode
  assign word = reg_addr[5:2];
  assign mapped_low = reg_addr[11:6] == 6'd0;
  assign core_word = mapped_low && word >= WORD_CTRL && word <= WORD_STALL_MAX;

  // a request is taken when idle, out of reset and not in its acknowledge cycle
  assign take = reg_req && reg_rst_n && !ack_q && !hold_pending_q;
  assign take_local = take && !core_word;
  assign take_core = take && core_word;

  always_comb begin
    local_rdata = 32'd0;
    if (mapped_low && word == WORD_ID) begin
      local_rdata = BLOCK_ID;
    end
    if (mapped_low && word == WORD_STATUS) begin
      local_rdata = {26'd0, status_sync};
    end
  end

  // status copies
  for (genvar i = 0; i < 6; i++) begin : g_status
    sync_cell u_status_sync (
      .clk (reg_clk),
      .d   (status_q[i]),
      .q   (status_sync[i])
    );
  end

  sync_cell u_ack_sync (
    .clk (reg_clk),
    .d   (core_ack_q),
    .q   (core_ack_sync)
  );

  // held access, stable while the core may read it
  always_ff @(posedge reg_clk) begin
    if (take_core) begin
      hold_word_q <= word;
      hold_we_q <= reg_we;
      hold_wdata_q <= reg_wdata;
    end
  end

  // four-phase request
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      hold_pending_q <= 1'b0;
      hold_req_q <= 1'b0;
    end else begin
      if (take_core) begin
        hold_pending_q <= 1'b1;
      end
      if (hold_pending_q && !hold_req_q && !core_ack_sync) begin
        hold_req_q <= 1'b1;
      end
      if (hold_req_q && core_ack_sync) begin
        hold_req_q <= 1'b0;
        hold_pending_q <= 1'b0;
      end
    end
  end

  // acknowledge and read data
  always_ff @(posedge reg_clk) begin
    if (!reg_port_open) begin
      ack_q <= 1'b0;
    end else begin
      ack_q <= take_local || (hold_req_q && core_ack_sync);
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      rdata_q <= 32'd0;
    end else if (take_local) begin
      rdata_q <= local_rdata;
    end else if (hold_req_q && core_ack_sync) begin
      rdata_q <= core_rdata_q;
    end
  end

  assign reg_ack = ack_q;
  assign reg_rdata = rdata_q;

  // core side of the handshake
  sync_cell u_req_sync (
    .clk (core_clk),
    .d   (hold_req_q),
    .q   (core_req_sync)
  );

  // The register side's request flop holds an unknown value until its own
  // reset has acted, so the core follows the request only while the raw
  // register reset port is high; by then the request flop has been reset.
  sync_cell u_reg_up_sync (
    .clk (core_clk),
    .d   (reg_rst_raw_n),
    .q   (reg_up_sync)
  );

  assign core_req = core_req_sync && reg_up_sync;

  assign access = core_req && !core_done_q && !core_ack_q;

  // The acknowledge follows four cycles after the access, and only if the
  // request is still up and the port stayed open, that is if core_rst_n was
  // still high a cycle after the access. An access that a core reset overtakes
  // is carried out again after the reset, and one whose request was withdrawn
  // meanwhile gets no acknowledge, so none can answer a later request.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_done_q <= 1'b0;
      core_age_q <= 2'd0;
      core_ack_q <= 1'b0;
    end else if (access) begin
      core_done_q <= 1'b1;
      core_age_q <= 2'd0;
    end else if (core_done_q) begin
      if (!core_req) begin
        core_done_q <= 1'b0;
      end else if (core_port_open) begin
        core_age_q <= core_age_q + 2'd1;
        if (core_age_q == 2'd3) begin
          core_done_q <= 1'b0;
          core_ack_q <= 1'b1;
        end
      end
    end else if (!core_req) begin
      core_ack_q <= 1'b0;
    end
  end

  always_comb begin
    core_read = 32'd0;
    case (hold_word_q)
      WORD_THRESH: core_read = {8'd0, thresh_q};
      WORD_ITER_LIMIT: core_read = {24'd0, iter_limit_q};
      WORD_SOLVE_CYCLES: core_read = {16'd0, solve_cycles};
      WORD_ITER_COUNT: core_read = iter_count;
      WORD_STALL_MAX: core_read = {16'd0, stall_max};
      default: core_read = 32'd0;
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (access) begin
      core_rdata_q <= core_read;
    end
  end

  // core registers
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      thresh_q <= THRESH_RESET;
      iter_limit_q <= ITER_LIMIT_RESET;
      restart_q <= 1'b0;
    end else begin
      restart_q <= access && hold_we_q && hold_word_q == WORD_CTRL && hold_wdata_q[0];
      if (access && hold_we_q && hold_word_q == WORD_THRESH) begin
        thresh_q <= hold_wdata_q[23:0];
      end
      if (access && hold_we_q && hold_word_q == WORD_ITER_LIMIT) begin
        iter_limit_q <= hold_wdata_q[7:0];
      end
    end
  end

  assign thresh = thresh_q;
  assign iter_limit = iter_limit_q;
  assign restart = restart_q;

  // status, registered before it crosses
  always_ff @(posedge core_clk) begin
    status_q <= {bist_active, load_active, slot_busy, quarantine, !core_rst_n};
  end

endmodule
