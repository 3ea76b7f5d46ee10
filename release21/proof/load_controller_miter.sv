// Release 2.1's load_controller against release 2.0's, with its clock gate
// modelled as a cell. Every output and register is equal in every cycle but
// for the beat buffer, which 2.1 no longer loads with a beat dropped while no
// load is open or outstanding. The buffer is therefore equal whenever it is
// written to a macro, and the write data are compared in the cycles of their
// write enables. Test mode is off (scan_en at 0).
module load_controller_miter (
  input  logic             rst_n,
  input  logic             port_open,
  input  logic             bist_running,
  input  logic             dma_valid,
  input  logic [255:0]     dma_data,
  input  logic [3:0]       dma_tag,
  input  logic             dma_last,
  input  logic [1:0]       req_open,
  input  logic [1:0][2:0]  req_seq
);

  logic                  clk;
  logic [1:0][26:0]      ports;
  logic [1:0][3:0][63:0] pw_data;
  logic [1:0][31:0]      tw_data;
  logic                  started = 1'b0;

  clock_source u_clock (
    .run (1'b1),
    .clk (clk)
  );

  load_controller u_original (
    .clk          (clk),
    .rst_n        (rst_n),
    .port_open    (port_open),
    .bist_running (bist_running),
    .dma_valid    (dma_valid),
    .dma_ready    (ports[0][0]),
    .dma_data     (dma_data),
    .dma_tag      (dma_tag),
    .dma_last     (dma_last),
    .req_open     (req_open),
    .req_seq      (req_seq),
    .pw_en        (ports[0][1]),
    .pw_addr      (ports[0][9:2]),
    .pw_data      (pw_data[0]),
    .tw_en        (ports[0][11:10]),
    .tw_addr      (ports[0][19:12]),
    .tw_data      (tw_data[0]),
    .load_busy    (ports[0][21:20]),
    .load_done    (ports[0][23:22]),
    .load_error   (ports[0][25:24]),
    .patch_write  (ports[0][26])
  );

  load_controller u_gated (
    .clk          (clk),
    .rst_n        (rst_n),
    .port_open    (port_open),
    .bist_running (bist_running),
    .scan_en      (1'b0),
    .dma_valid    (dma_valid),
    .dma_ready    (ports[1][0]),
    .dma_data     (dma_data),
    .dma_tag      (dma_tag),
    .dma_last     (dma_last),
    .req_open     (req_open),
    .req_seq      (req_seq),
    .pw_en        (ports[1][1]),
    .pw_addr      (ports[1][9:2]),
    .pw_data      (pw_data[1]),
    .tw_en        (ports[1][11:10]),
    .tw_addr      (ports[1][19:12]),
    .tw_data      (tw_data[1]),
    .load_busy    (ports[1][21:20]),
    .load_done    (ports[1][23:22]),
    .load_error   (ports[1][25:24]),
    .patch_write  (ports[1][26])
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
      assume (u_original.ready_q == u_gated.ready_q);
      assume (u_original.outstanding_q == u_gated.outstanding_q);
      assume (u_original.count_q == u_gated.count_q);
      assume (u_original.beat_q == u_gated.beat_q);
      assume (u_original.pw_en_q == u_gated.pw_en_q);
      assume (u_original.pw_addr_q == u_gated.pw_addr_q);
      assume (u_original.tw_active_q == u_gated.tw_active_q);
      assume (u_original.tw_slot_q == u_gated.tw_slot_q);
      assume (u_original.tw_beat_q == u_gated.tw_beat_q);
      assume (u_original.tw_word_q == u_gated.tw_word_q);
      assume (u_original.done_q == u_gated.done_q);
      assume (u_original.error_q == u_gated.error_q);
    end
  end

  // ports, write data while written, and registers
  always_comb begin
    assert (ports[0] == ports[1]);
    assert (!ports[0][1] || pw_data[0] == pw_data[1]);
    assert (ports[0][11:10] == 2'b00 || tw_data[0] == tw_data[1]);
    assert (u_original.ready_q == u_gated.ready_q);
    assert (u_original.outstanding_q == u_gated.outstanding_q);
    assert (u_original.count_q == u_gated.count_q);
    assert (u_original.pw_en_q == u_gated.pw_en_q);
    assert (u_original.pw_addr_q == u_gated.pw_addr_q);
    assert (u_original.tw_active_q == u_gated.tw_active_q);
    assert (u_original.tw_slot_q == u_gated.tw_slot_q);
    assert (u_original.tw_beat_q == u_gated.tw_beat_q);
    assert (u_original.tw_word_q == u_gated.tw_word_q);
    assert (u_original.done_q == u_gated.done_q);
    assert (u_original.error_q == u_gated.error_q);
    assert (!(u_original.pw_en_q || u_original.tw_active_q) || u_original.beat_q == u_gated.beat_q);
  end

  // a patch and a template write, a dropped beat that leaves the buffers
  // apart, and a closed gate
  always_comb begin
    cover (started && ports[1][1]);
    cover (started && ports[1][11:10] != 2'b00 && u_gated.tw_word_q == 3'd7);
    cover (started && u_original.beat_q != u_gated.beat_q);
    cover (started && rst_n && !u_gated.load_enable && dma_valid && ports[1][0]);
  end

endmodule

config load_controller_config;
  design work.load_controller_miter;
  instance load_controller_miter.u_original liblist original work;
  instance load_controller_miter.u_gated liblist gated work;
endconfig
