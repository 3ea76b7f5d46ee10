module load_decode_miter (
  input  logic             clk,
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

  logic [1:0][341:0] ports;
  logic              started = 1'b0;

  // both versions on the same inputs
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
    .pw_data      (ports[0][265:10]),
    .tw_en        (ports[0][267:266]),
    .tw_addr      (ports[0][275:268]),
    .tw_data      (ports[0][307:276]),
    .load_busy    (ports[0][309:308]),
    .load_done    (ports[0][311:310]),
    .load_error   (ports[0][313:312]),
    .patch_write  (ports[0][314])
  );

  load_controller u_restructured (
    .clk          (clk),
    .rst_n        (rst_n),
    .port_open    (port_open),
    .bist_running (bist_running),
    .dma_valid    (dma_valid),
    .dma_ready    (ports[1][0]),
    .dma_data     (dma_data),
    .dma_tag      (dma_tag),
    .dma_last     (dma_last),
    .req_open     (req_open),
    .req_seq      (req_seq),
    .pw_en        (ports[1][1]),
    .pw_addr      (ports[1][9:2]),
    .pw_data      (ports[1][265:10]),
    .tw_en        (ports[1][267:266]),
    .tw_addr      (ports[1][275:268]),
    .tw_data      (ports[1][307:276]),
    .load_busy    (ports[1][309:308]),
    .load_done    (ports[1][311:310]),
    .load_error   (ports[1][313:312]),
    .patch_write  (ports[1][314])
  );

  // The registers match one for one, so the proof starts from any common
  // content, reset or not. Registers without reset need this to be equal.
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (u_original.ready_q == u_restructured.ready_q);
      assume (u_original.outstanding_q == u_restructured.outstanding_q);
      assume (u_original.count_q == u_restructured.count_q);
      assume (u_original.beat_q == u_restructured.beat_q);
      assume (u_original.pw_en_q == u_restructured.pw_en_q);
      assume (u_original.pw_addr_q == u_restructured.pw_addr_q);
      assume (u_original.tw_active_q == u_restructured.tw_active_q);
      assume (u_original.tw_slot_q == u_restructured.tw_slot_q);
      assume (u_original.tw_beat_q == u_restructured.tw_beat_q);
      assume (u_original.tw_word_q == u_restructured.tw_word_q);
      assume (u_original.done_q == u_restructured.done_q);
      assume (u_original.error_q == u_restructured.error_q);
    end
  end

  // ports and registers equal in every cycle
  always_comb begin
    assert (ports[0] == ports[1]);
    assert (u_original.ready_q == u_restructured.ready_q);
    assert (u_original.outstanding_q == u_restructured.outstanding_q);
    assert (u_original.count_q == u_restructured.count_q);
    assert (u_original.beat_q == u_restructured.beat_q);
    assert (u_original.pw_en_q == u_restructured.pw_en_q);
    assert (u_original.pw_addr_q == u_restructured.pw_addr_q);
    assert (u_original.tw_active_q == u_restructured.tw_active_q);
    assert (u_original.tw_slot_q == u_restructured.tw_slot_q);
    assert (u_original.tw_beat_q == u_restructured.tw_beat_q);
    assert (u_original.tw_word_q == u_restructured.tw_word_q);
    assert (u_original.done_q == u_restructured.done_q);
    assert (u_original.error_q == u_restructured.error_q);
  end

  // reachable beats, so that the proof is not vacuous
  always_comb begin
    cover (ports[0][1]);
    cover (ports[0][267:266] != 2'b00);
    cover (ports[0][313:312] != 2'b00);
  end

endmodule

config load_decode_config;
  design work.load_decode_miter;
  instance load_decode_miter.u_original use original.load_controller;
  instance load_decode_miter.u_restructured use restructured.load_controller;
endconfig
