module klt_tracker (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         tck,
  input  logic         trst_n,
  input  logic         test_mode,

  input  logic         desc_valid,
  output logic         desc_ready,
  // descriptor bits 127:83 are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] desc_data,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic         dma_valid,
  output logic         dma_ready,
  input  logic [255:0] dma_data,
  input  logic [3:0]   dma_tag,
  input  logic         dma_last,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [127:0] res_data,

  input  logic         reg_req,
  input  logic         reg_we,
  // byte address bits 1:0 and data bits 31:24 reach no register
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]  reg_rdata,
  output logic         reg_ack,

  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  output logic         tdo_en,

  // the chains are stitched in the layout
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  localparam int LANE_0 = 0;
  localparam int LANE_1 = 1;

  // resets
  logic                  core_port_open;
  logic                  core_logic_rst_n;
  logic                  reg_port_open;
  logic                  reg_logic_rst_n;
  logic                  tap_rst_n;

  // sampler
  logic                  warp_start;
  logic                  warp_start_slot;
  logic [31:0]           warp_m11;
  logic [31:0]           warp_m12;
  logic [31:0]           warp_m21;
  logic [31:0]           warp_m22;
  logic [31:0]           warp_tx;
  logic [31:0]           warp_ty;
  logic                  warp_busy;
  logic                  warp_issue_done;
  logic [1:0]            s1_valid;
  logic [1:0][31:0]      s1_x;
  logic [1:0][31:0]      s1_y;
  logic [1:0][4:0]       s1_u;
  logic [1:0][4:0]       s1_v;
  logic                  s1_slot;
  logic                  s1_last;
  /* verilator lint_off UNUSEDSIGNAL */
  logic                  s1_first;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [6:0]            s1_tword;
  logic [1:0]            s1_tbyte;
  logic [15:0]           gain0;
  logic [15:0]           gain1;
  logic [13:0]           bias0;
  logic [13:0]           bias1;
  logic [3:0][63:0]      lane0_bank_rdata;
  logic [3:0][63:0]      lane1_bank_rdata;
  logic [3:0][7:0]       lane0_bank_addr;
  logic [3:0][7:0]       lane1_bank_addr;
  logic [3:0]            lane0_bank_ce;
  logic [3:0]            lane1_bank_ce;
  logic [1:0][31:0]      template_rdata;
  logic                  template_slot_q;
  logic [31:0]           tmpl_rdata;
  logic [1:0][43*30-1:0] prod;
  logic [1:0]            prod_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]            prod_slot;
  logic [1:0]            prod_last;
  /* verilator lint_on UNUSEDSIGNAL */

  // solver
  logic [43*40-1:0]      snap;
  logic                  snap_valid;
  logic                  snap_slot;
  logic                  snap_take;
  logic                  solve_done;
  logic                  solve_slot;
  logic                  solve_fail;
  logic [8*24-1:0]       solve_inc;
  /* verilator lint_off UNUSEDSIGNAL */
  logic                  solve_busy;
  /* verilator lint_on UNUSEDSIGNAL */

  // load
  logic [1:0]            req_open;
  logic [1:0][2:0]       req_seq;
  logic                  pw_en;
  logic [7:0]            pw_addr;
  logic [3:0][63:0]      pw_data;
  logic [1:0]            tw_en;
  logic [7:0]            tw_addr;
  logic [31:0]           tw_data;
  logic [1:0]            load_busy;
  logic [1:0]            load_done;
  logic [1:0]            load_error;
  logic                  patch_write;

  // registers and status
  logic [23:0]           thresh;
  logic [7:0]            iter_limit;
  logic                  restart;
  logic [1:0]            slot_busy;
  logic                  quarantine;
  logic [15:0]           solve_cycles;
  logic [31:0]           iter_count;
  logic [15:0]           stall_max;

  // test
  logic                  tracker_idle;
  logic                  bist_armed;
  logic                  bist_running;
  logic                  bist_done;
  logic [9:0]            bist_pass;
  logic [79:0]           bist_fail_addr;
  logic [7:0]            bt_addr;
  logic                  bt_we;
  logic                  bt_read;
  logic                  bt_data_bit;
  logic                  bt_expect_bit;
  logic                  bt_background;
  logic [9:0]            bt_fail;
  logic                  tap_bist_start;
  logic                  tap_bist_background;

  // reset synchronizers
  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_raw_n (core_rst_n),
    .test_mode (test_mode),
    .port_open (core_port_open),
    .rst_n     (core_logic_rst_n)
  );

  reset_sync u_reg_reset (
    .clk       (reg_clk),
    .rst_raw_n (reg_rst_n),
    .test_mode (test_mode),
    .port_open (reg_port_open),
    .rst_n     (reg_logic_rst_n)
  );

  // the TAP has no port to close, so only the logic reset is used
  /* verilator lint_off PINCONNECTEMPTY */
  reset_sync #(
    .ASYNC_ASSERT (1'b1)
  ) u_tck_reset (
    .clk       (tck),
    .rst_raw_n (trst_n),
    .test_mode (test_mode),
    .port_open (),
    .rst_n     (tap_rst_n)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // feature slots, results and the patch check
  convergence_controller u_control (
    .clk           (core_clk),
    .rst_n         (core_logic_rst_n),
    .port_open     (core_port_open),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .desc_data     (desc_data[82:0]),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .start         (warp_start),
    .start_slot    (warp_start_slot),
    .m11           (warp_m11),
    .m12           (warp_m12),
    .m21           (warp_m21),
    .m22           (warp_m22),
    .tx            (warp_tx),
    .ty            (warp_ty),
    .warp_busy     (warp_busy),
    .issue_done    (warp_issue_done),
    .sample_issued (s1_valid[0]),
    .gain0         (gain0),
    .gain1         (gain1),
    .bias0         (bias0),
    .bias1         (bias1),
    .snap_take     (snap_take),
    .done          (solve_done),
    .done_slot     (solve_slot),
    .fail          (solve_fail),
    .inc           (solve_inc),
    .req_open      (req_open),
    .req_seq       (req_seq),
    .load_busy     (load_busy),
    .load_done     (load_done),
    .load_error    (load_error),
    .patch_write   (patch_write),
    .thresh        (thresh),
    .iter_limit    (iter_limit),
    .restart       (restart),
    .bist_armed    (bist_armed),
    .bist_running  (bist_running),
    .idle          (tracker_idle),
    .slot_busy     (slot_busy),
    .quarantine    (quarantine),
    .solve_cycles  (solve_cycles),
    .iter_count    (iter_count),
    .stall_max     (stall_max)
  );

  // load streams into the macros
  load_controller u_load (
    .clk          (core_clk),
    .rst_n        (core_logic_rst_n),
    .port_open    (core_port_open),
    .bist_running (bist_running),
    .dma_valid    (dma_valid),
    .dma_ready    (dma_ready),
    .dma_data     (dma_data),
    .dma_tag      (dma_tag),
    .dma_last     (dma_last),
    .req_open     (req_open),
    .req_seq      (req_seq),
    .pw_en        (pw_en),
    .pw_addr      (pw_addr),
    .pw_data      (pw_data),
    .tw_en        (tw_en),
    .tw_addr      (tw_addr),
    .tw_data      (tw_data),
    .load_busy    (load_busy),
    .load_done    (load_done),
    .load_error   (load_error),
    .patch_write  (patch_write)
  );

  // warped coordinates, two lanes
  warp_generator u_warp (
    .clk        (core_clk),
    .rst_n      (core_logic_rst_n),
    .start      (warp_start),
    .start_slot (warp_start_slot),
    .m11        (warp_m11),
    .m12        (warp_m12),
    .m21        (warp_m21),
    .m22        (warp_m22),
    .tx         (warp_tx),
    .ty         (warp_ty),
    .stall      (patch_write),
    .busy       (warp_busy),
    .issue_done (warp_issue_done),
    .s1_valid   (s1_valid),
    .s1_x       (s1_x),
    .s1_y       (s1_y),
    .s1_u       (s1_u),
    .s1_v       (s1_v),
    .s1_slot    (s1_slot),
    .s1_last    (s1_last),
    .s1_first   (s1_first),
    .s1_tword   (s1_tword),
    .s1_tbyte   (s1_tbyte)
  );

  sample_lane #(
    .LANE (LANE_0)
  ) u_lane0 (
    .clk        (core_clk),
    .rst_n      (core_logic_rst_n),
    .s1_valid   (s1_valid[0]),
    .s1_x       (s1_x[0]),
    .s1_y       (s1_y[0]),
    .s1_u       (s1_u[0]),
    .s1_v       (s1_v[0]),
    .s1_slot    (s1_slot),
    .s1_last    (s1_last),
    .s1_tbyte   (s1_tbyte),
    .gain0      (gain0),
    .gain1      (gain1),
    .bias0      (bias0),
    .bias1      (bias1),
    .bank_rdata (lane0_bank_rdata),
    .tmpl_rdata (tmpl_rdata),
    .bank_addr  (lane0_bank_addr),
    .bank_ce    (lane0_bank_ce),
    .prod       (prod[0]),
    .prod_valid (prod_valid[0]),
    .prod_slot  (prod_slot[0]),
    .prod_last  (prod_last[0])
  );
  sample_lane #(
    .LANE (LANE_1)
  ) u_lane1 (
    .clk        (core_clk),
    .rst_n      (core_logic_rst_n),
    .s1_valid   (s1_valid[1]),
    .s1_x       (s1_x[1]),
    .s1_y       (s1_y[1]),
    .s1_u       (s1_u[1]),
    .s1_v       (s1_v[1]),
    .s1_slot    (s1_slot),
    .s1_last    (s1_last),
    .s1_tbyte   (s1_tbyte),
    .gain0      (gain0),
    .gain1      (gain1),
    .bias0      (bias0),
    .bias1      (bias1),
    .bank_rdata (lane1_bank_rdata),
    .tmpl_rdata (tmpl_rdata),
    .bank_addr  (lane1_bank_addr),
    .bank_ce    (lane1_bank_ce),
    .prod       (prod[1]),
    .prod_valid (prod_valid[1]),
    .prod_slot  (prod_slot[1]),
    .prod_last  (prod_last[1])
  );

  // patch banks, lane 0 then lane 1
  patch_ram u_patch_l0_b0 (
    .clk           (core_clk),
    .rst_n         (core_logic_rst_n),
    .rd_en         (lane0_bank_ce[0]),
    .rd_addr       (lane0_bank_addr[0]),
    .rd_data       (lane0_bank_rdata[0]),
    .wr_en         (pw_en),
    .wr_addr       (pw_addr),
    .wr_data       (pw_data[0]),
    .bist_running  (bist_running),
    .bt_addr       (bt_addr),
    .bt_we         (bt_we),
    .bt_read       (bt_read),
    .bt_data_bit   (bt_data_bit),
    .bt_expect_bit (bt_expect_bit),
    .bt_background (bt_background),
    .bt_fail       (bt_fail[0])
  );
  patch_ram u_patch_l0_b1 (
    .clk           (core_clk),
    .rst_n         (core_logic_rst_n),
    .rd_en         (lane0_bank_ce[1]),
    .rd_addr       (lane0_bank_addr[1]),
    .rd_data       (lane0_bank_rdata[1]),
    .wr_en         (pw_en),
    .wr_addr       (pw_addr),
    .wr_data       (pw_data[1]),
    .bist_running  (bist_running),
    .bt_addr       (bt_addr),
    .bt_we         (bt_we),
    .bt_read       (bt_read),
    .bt_data_bit   (bt_data_bit),
    .bt_expect_bit (bt_expect_bit),
    .bt_background (bt_background),
    .bt_fail       (bt_fail[1])
  );
  patch_ram u_patch_l0_b2 (
    .clk           (core_clk),
    .rst_n         (core_logic_rst_n),
    .rd_en         (lane0_bank_ce[2]),
    .rd_addr       (lane0_bank_addr[2]),
    .rd_data       (lane0_bank_rdata[2]),
    .wr_en         (pw_en),
    .wr_addr       (pw_addr),
    .wr_data       (pw_data[2]),
    .bist_running  (bist_running),
    .bt_addr       (bt_addr),
    .bt_we         (bt_we),
    .bt_read       (bt_read),
    .bt_data_bit   (bt_data_bit),
    .bt_expect_bit (bt_expect_bit),
    .bt_background (bt_background),
    .bt_fail       (bt_fail[2])
  );
  patch_ram u_patch_l0_b3 (
    .clk           (core_clk),
    .rst_n         (core_logic_rst_n),
    .rd_en         (lane0_bank_ce[3]),
    .rd_addr       (lane0_bank_addr[3]),
    .rd_data       (lane0_bank_rdata[3]),
    .wr_en         (pw_en),
    .wr_addr       (pw_addr),
    .wr_data       (pw_data[3]),
    .bist_running  (bist_running),
    .bt_addr       (bt_addr),
    .bt_we         (bt_we),
    .bt_read       (bt_read),
    .bt_data_bit   (bt_data_bit),
    .bt_expect_bit (bt_expect_bit),
    .bt_background (bt_background),
    .bt_fail       (bt_fail[3])
  );
  patch_ram u_patch_l1_b0 (
    .clk           (core_clk),
    .rst_n         (core_logic_rst_n),
    .rd_en         (lane1_bank_ce[0]),
    .rd_addr       (lane1_bank_addr[0]),
    .rd_data       (lane1_bank_rdata[0]),
    .wr_en         (pw_en),
    .wr_addr       (pw_addr),
    .wr_data       (pw_data[0]),
    .bist_running  (bist_running),
    .bt_addr       (bt_addr),
    .bt_we         (bt_we),
    .bt_read       (bt_read),
    .bt_data_bit   (bt_data_bit),
    .bt_expect_bit (bt_expect_bit),
    .bt_background (bt_background),
    .bt_fail       (bt_fail[4])
  );
  patch_ram u_patch_l1_b1 (
    .clk           (core_clk),
    .rst_n         (core_logic_rst_n),
    .rd_en         (lane1_bank_ce[1]),
    .rd_addr       (lane1_bank_addr[1]),
    .rd_data       (lane1_bank_rdata[1]),
    .wr_en         (pw_en),
    .wr_addr       (pw_addr),
    .wr_data       (pw_data[1]),
    .bist_running  (bist_running),
    .bt_addr       (bt_addr),
    .bt_we         (bt_we),
    .bt_read       (bt_read),
    .bt_data_bit   (bt_data_bit),
    .bt_expect_bit (bt_expect_bit),
    .bt_background (bt_background),
    .bt_fail       (bt_fail[5])
  );
  patch_ram u_patch_l1_b2 (
    .clk           (core_clk),
    .rst_n         (core_logic_rst_n),
    .rd_en         (lane1_bank_ce[2]),
    .rd_addr       (lane1_bank_addr[2]),
    .rd_data       (lane1_bank_rdata[2]),
    .wr_en         (pw_en),
    .wr_addr       (pw_addr),
    .wr_data       (pw_data[2]),
    .bist_running  (bist_running),
    .bt_addr       (bt_addr),
    .bt_we         (bt_we),
    .bt_read       (bt_read),
    .bt_data_bit   (bt_data_bit),
    .bt_expect_bit (bt_expect_bit),
    .bt_background (bt_background),
    .bt_fail       (bt_fail[6])
  );
  patch_ram u_patch_l1_b3 (
    .clk           (core_clk),
    .rst_n         (core_logic_rst_n),
    .rd_en         (lane1_bank_ce[3]),
    .rd_addr       (lane1_bank_addr[3]),
    .rd_data       (lane1_bank_rdata[3]),
    .wr_en         (pw_en),
    .wr_addr       (pw_addr),
    .wr_data       (pw_data[3]),
    .bist_running  (bist_running),
    .bt_addr       (bt_addr),
    .bt_we         (bt_we),
    .bt_read       (bt_read),
    .bt_data_bit   (bt_data_bit),
    .bt_expect_bit (bt_expect_bit),
    .bt_background (bt_background),
    .bt_fail       (bt_fail[7])
  );

  // templates, one macro per slot
  template_ram u_template_s0 (
    .clk           (core_clk),
    .rst_n         (core_logic_rst_n),
    .rd_en         (s1_valid[0] && s1_slot == 1'b0),
    .rd_addr       ({1'b0, s1_tword}),
    .rd_data       (template_rdata[0]),
    .wr_en         (tw_en[0]),
    .wr_addr       (tw_addr),
    .wr_data       (tw_data),
    .bist_running  (bist_running),
    .bt_addr       (bt_addr),
    .bt_we         (bt_we),
    .bt_read       (bt_read),
    .bt_data_bit   (bt_data_bit),
    .bt_expect_bit (bt_expect_bit),
    .bt_background (bt_background),
    .bt_fail       (bt_fail[8])
  );
  template_ram u_template_s1 (
    .clk           (core_clk),
    .rst_n         (core_logic_rst_n),
    .rd_en         (s1_valid[0] && s1_slot == 1'b1),
    .rd_addr       ({1'b0, s1_tword}),
    .rd_data       (template_rdata[1]),
    .wr_en         (tw_en[1]),
    .wr_addr       (tw_addr),
    .wr_data       (tw_data),
    .bist_running  (bist_running),
    .bt_addr       (bt_addr),
    .bt_we         (bt_we),
    .bt_read       (bt_read),
    .bt_data_bit   (bt_data_bit),
    .bt_expect_bit (bt_expect_bit),
    .bt_background (bt_background),
    .bt_fail       (bt_fail[9])
  );

  // the word read in stage 2 belongs to the slot sampled then
  always_ff @(posedge core_clk) begin
    template_slot_q <= s1_slot;
  end

  assign tmpl_rdata = template_rdata[template_slot_q];

  // normal equations and solver
  normal_accumulator u_accum (
    .clk         (core_clk),
    .rst_n       (core_logic_rst_n),
    .scan_en     (scan_en),
    .prod0       (prod[0]),
    .prod1       (prod[1]),
    .prod_valid0 (prod_valid[0]),
    .prod_valid1 (prod_valid[1]),
    .prod_slot   (prod_slot[0]),
    .prod_last   (prod_last[0]),
    .snap        (snap),
    .snap_valid  (snap_valid),
    .snap_slot   (snap_slot),
    .snap_take   (snap_take)
  );

  cholesky_solver u_solver (
    .clk        (core_clk),
    .rst_n      (core_logic_rst_n),
    .scan_en    (scan_en),
    .snap       (snap),
    .snap_valid (snap_valid),
    .snap_slot  (snap_slot),
    .snap_take  (snap_take),
    .done       (solve_done),
    .done_slot  (solve_slot),
    .fail       (solve_fail),
    .inc        (solve_inc),
    .busy       (solve_busy)
  );

  // register port
  register_port u_regs (
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_logic_rst_n),
    .reg_rst_raw_n  (reg_rst_n),
    .reg_port_open  (reg_port_open),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr[11:2]),
    .reg_wdata      (reg_wdata[23:0]),
    .reg_rdata      (reg_rdata),
    .reg_ack        (reg_ack),
    .core_clk       (core_clk),
    .core_rst_n     (core_logic_rst_n),
    .core_port_open (core_port_open),
    .thresh         (thresh),
    .iter_limit     (iter_limit),
    .restart        (restart),
    .quarantine     (quarantine),
    .slot_busy      (slot_busy),
    .load_active    (load_busy != 2'b00),
    .bist_active    (bist_armed || bist_running),
    .solve_cycles   (solve_cycles),
    .iter_count     (iter_count),
    .stall_max      (stall_max)
  );

  // memory test and TAP
  memory_bist u_bist (
    .clk                 (core_clk),
    .rst_n               (core_logic_rst_n),
    .bist_start_raw      (tap_bist_start),
    .bist_background_raw (tap_bist_background),
    .idle                (tracker_idle),
    .bist_armed          (bist_armed),
    .bist_running        (bist_running),
    .bist_done           (bist_done),
    .pass                (bist_pass),
    .fail_addr           (bist_fail_addr),
    .bt_addr             (bt_addr),
    .bt_we               (bt_we),
    .bt_read             (bt_read),
    .bt_data_bit         (bt_data_bit),
    .bt_expect_bit       (bt_expect_bit),
    .bt_background       (bt_background),
    .bt_fail             (bt_fail)
  );

  jtag_tap u_tap (
    .tck             (tck),
    .trst_n          (tap_rst_n),
    .tms             (tms),
    .tdi             (tdi),
    .tdo             (tdo),
    .tdo_en          (tdo_en),
    .bist_start      (tap_bist_start),
    .bist_background (tap_bist_background),
    .bist_done_core  (bist_done),
    .pass            (bist_pass),
    .fail_addr       (bist_fail_addr)
  );

  assign scan_out = 16'd0;

endmodule
