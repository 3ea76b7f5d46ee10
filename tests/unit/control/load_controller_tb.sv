`timescale 1ns/1ps
module load_controller_tb;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             port_open = 1'b0;
  logic             bist_running = 1'b0;
  logic             dma_valid = 1'b0;
  logic             dma_ready;
  logic [255:0]     dma_data = '0;
  logic [3:0]       dma_tag = '0;
  logic             dma_last = 1'b0;
  logic [1:0]       req_open = 2'b00;
  logic [1:0][2:0]  req_seq = '0;
  logic             pw_en;
  logic [7:0]       pw_addr;
  logic [3:0][63:0] pw_data;
  logic [1:0]       tw_en;
  logic [7:0]       tw_addr;
  logic [31:0]      tw_data;
  logic [1:0]       load_busy;
  logic [1:0]       load_done;
  logic [1:0]       load_error;
  logic             patch_write;

  int checks = 0;
  int errors = 0;

  always #5 clk = !clk;

  load_controller dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .port_open    (port_open),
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

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      if (errors < 30) begin
        $display("check failed: %s at %0t", what, $time);
      end
    end
  endtask

  // macros as written by the unit, and as the stream rules say they should be
  logic [63:0] patch_mem [4][256];
  logic [31:0] template_mem [2][256];
  logic [63:0] patch_exp [4][256];
  logic [31:0] template_exp [2][256];

  // reference: every value is sampled in the middle of its cycle, a transfer
  // happens at the edge that ends a cycle with valid and ready high
  bit          model_open [2];
  int          model_count [2];
  int          hold_left = 0;
  bit          ready_allowed = 1'b0;
  bit [1:0]    done_next = 2'b00;
  bit [1:0]    error_next = 2'b00;
  int          dones [2];
  int          load_errors [2];
  int          written = 0;
  int          dropped = 0;

  always @(negedge clk) begin
    if (!rst_n) begin
      model_open = '{0, 0};
      model_count = '{0, 0};
      hold_left = 0;
      done_next = 2'b00;
      error_next = 2'b00;
    end else begin
      check(load_done == done_next, $sformatf("load_done %b expected %b", load_done, done_next));
      check(load_error == error_next, $sformatf("load_error %b expected %b", load_error, error_next));
      done_next = 2'b00;
      error_next = 2'b00;

      // ready: low for seven cycles after a written template beat
      if (hold_left > 0) begin
        check(!dma_ready, "ready low while template words are written");
        hold_left--;
      end else if (ready_allowed) begin
        check(dma_ready, "ready high with the port open and no BIST run");
      end
      if (!ready_allowed) begin
        check(!dma_ready, "ready low with the port closed or a BIST run");
      end

      for (int s = 0; s < 2; s++) begin
        if (req_open[s]) begin
          model_open[s] = 1'b1;
        end
        check(load_busy[s] || !model_open[s], "load busy while a request is outstanding");
      end

      if (dma_valid && dma_ready) begin
        int s;
        int b;
        s = dma_tag[3];
        b = model_count[s];
        if (model_open[s] && req_seq[s] == dma_tag[2:0]) begin
          written++;
          if (b < 14) begin
            for (int j = 0; j < 8; j++) begin
              template_exp[s][8 * b + j] = dma_data[32 * j +: 32];
            end
            hold_left = 7;
          end else begin
            for (int k = 0; k < 4; k++) begin
              patch_exp[k][{s[0], 7'(b - 14)}] = dma_data[64 * k +: 64];
            end
          end
          if (dma_last || b == 141) begin
            model_open[s] = 1'b0;
            model_count[s] = 0;
            if (dma_last && b == 141) begin
              done_next[s] = 1'b1;
              dones[s]++;
            end else begin
              error_next[s] = 1'b1;
              load_errors[s]++;
            end
          end else begin
            model_count[s] = b + 1;
          end
        end else begin
          dropped++;
        end
      end
    end
    ready_allowed = port_open && !bist_running;
  end

  // the unit's writes
  always @(negedge clk) begin
    if (pw_en) begin
      for (int k = 0; k < 4; k++) begin
        patch_mem[k][pw_addr] = pw_data[k];
      end
    end
    for (int s = 0; s < 2; s++) begin
      if (tw_en[s]) begin
        template_mem[s][tw_addr] = tw_data;
      end
    end
    check(patch_write == pw_en, "patch write marks the sampler stall");
  end

  task automatic compare_memories(input string what);
    int differences;
    differences = 0;
    for (int a = 0; a < 256; a++) begin
      for (int k = 0; k < 4; k++) begin
        if (patch_mem[k][a] !== patch_exp[k][a]) differences++;
      end
      for (int s = 0; s < 2; s++) begin
        if (template_mem[s][a] !== template_exp[s][a]) differences++;
      end
    end
    check(differences == 0, $sformatf("%s: %0d macro words differ", what, differences));
  endtask

  // stream source: beats with random gaps, held until taken
  typedef struct {
    logic [255:0] data;
    logic [3:0]   tag;
    logic         last;
  } beat_t;

  beat_t queue [$];
  int    gap_percent = 0;

  initial begin
    forever begin
      @(negedge clk);
      if (dma_valid && dma_ready) begin
        dma_valid = 1'b0;
        void'(queue.pop_front());
      end
      if (!dma_valid && queue.size() > 0 && $urandom_range(0, 99) >= gap_percent) begin
        dma_valid = 1'b1;
        dma_data = queue[0].data;
        dma_tag = queue[0].tag;
        dma_last = queue[0].last;
      end
    end
  end

  function automatic logic [255:0] random_beat();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) begin
      value[32 * i +: 32] = $urandom;
    end
    return value;
  endfunction

  task automatic push_stream(input logic [3:0] tag, input int beats, input int last_at);
    beat_t beat;
    for (int b = 0; b < beats; b++) begin
      beat.data = random_beat();
      beat.tag = tag;
      beat.last = b == last_at;
      queue.push_back(beat);
    end
  endtask

  task automatic open_request(input int s, input logic [2:0] seq);
    @(negedge clk);
    req_seq[s] = seq;
    req_open[s] = 1'b1;
    @(negedge clk);
    req_open[s] = 1'b0;
  endtask

  task automatic drain();
    while (queue.size() > 0 || dma_valid) begin
      @(negedge clk);
    end
    repeat (12) @(negedge clk);
  endtask

  initial begin
    int done_before;
    int error_before;

    for (int a = 0; a < 256; a++) begin
      for (int k = 0; k < 4; k++) begin
        patch_mem[k][a] = '0;
        patch_exp[k][a] = '0;
      end
      template_mem[0][a] = '0;
      template_mem[1][a] = '0;
      template_exp[0][a] = '0;
      template_exp[1][a] = '0;
    end
    req_seq = '{3'd7, 3'd7};
    repeat (4) @(negedge clk);
    port_open = 1'b1;
    rst_n = 1'b1;

    // beats with no request are consumed and dropped
    push_stream(4'h0, 20, 19);
    drain();
    check(written == 0 && dropped == 20, "beats without a request dropped");
    compare_memories("no request");

    // one full stream per slot, back to back
    open_request(0, 3'd0);
    push_stream(4'h0, 142, 141);
    drain();
    check(dones[0] == 1, "slot 0 stream done");
    compare_memories("slot 0 stream");
    open_request(1, 3'd0);
    gap_percent = 40;
    push_stream(4'h8, 142, 141);
    drain();
    check(dones[1] == 1, "slot 1 stream with gaps done");
    compare_memories("slot 1 stream");

    // the finished tag again: dropped
    push_stream(4'h8, 10, 9);
    drain();
    check(load_errors[1] == 0 && dones[1] == 1, "ended tag dropped");

    // stale sequence while the next request is outstanding, then the right stream
    open_request(0, 3'd1);
    gap_percent = 0;
    push_stream(4'h0, 142, 141);
    push_stream(4'h1, 142, 141);
    drain();
    check(dones[0] == 2, "stale stream dropped, current one done");
    compare_memories("stale then current");

    // both slots interleaved beat by beat
    open_request(0, 3'd2);
    open_request(1, 3'd1);
    begin
      beat_t beat;
      for (int b = 0; b < 142; b++) begin
        for (int s = 0; s < 2; s++) begin
          beat.data = random_beat();
          beat.tag = s == 0 ? 4'h2 : 4'h9;
          beat.last = b == 141;
          queue.push_back(beat);
        end
      end
    end
    drain();
    check(dones[0] == 3 && dones[1] == 2, "interleaved streams done");
    compare_memories("interleaved");

    // early end, and the rest of the stream dropped
    open_request(1, 3'd2);
    push_stream(4'hA, 142, 60);
    drain();
    check(load_errors[1] == 1 && dones[1] == 2, "early end is an error");
    compare_memories("early end");

    // early end on a template beat
    open_request(0, 3'd3);
    push_stream(4'h3, 30, 5);
    drain();
    check(load_errors[0] == 1, "early end in the template is an error");
    compare_memories("early end in the template");

    // a long stream ends at beat 141 without last
    open_request(0, 3'd4);
    gap_percent = 20;
    push_stream(4'h4, 160, 159);
    drain();
    check(load_errors[0] == 2 && dones[0] == 3, "long stream is an error");
    compare_memories("long stream");

    // a beat in the cycle the request opens is written, one the cycle before is not
    gap_percent = 0;
    begin
      beat_t beat;
      @(negedge clk);
      beat.data = random_beat();
      beat.tag = 4'hB;
      beat.last = 1'b0;
      dma_valid = 1'b1;
      dma_data = beat.data;
      dma_tag = beat.tag;
      dma_last = 1'b0;
      queue.push_back(beat);
      req_seq[1] = 3'd3;
      @(negedge clk);
      check(dropped > 0, "beat before the request");
      @(negedge clk);
      req_open[1] = 1'b1;
      queue.push_back(beat);
      dma_valid = 1'b1;
      @(negedge clk);
      req_open[1] = 1'b0;
    end
    push_stream(4'hB, 141, 140);
    drain();
    check(dones[1] == 3, "request open in the cycle of the first beat");
    compare_memories("first beat with the request");

    // BIST run: ready low; closed port: ready low
    open_request(0, 3'd5);
    push_stream(4'h5, 142, 141);
    repeat (30) @(negedge clk);
    bist_running = 1'b1;
    repeat (20) @(negedge clk);
    bist_running = 1'b0;
    drain();
    check(dones[0] == 4, "stream finished around a BIST run");
    compare_memories("BIST pause");

    // reset in the middle of a stream: the rest is dropped
    open_request(1, 3'd4);
    push_stream(4'hC, 142, 141);
    repeat (200) @(negedge clk);
    port_open = 1'b0;
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    port_open = 1'b1;
    done_before = dones[1];
    error_before = load_errors[1];
    drain();
    check(dones[1] == done_before && load_errors[1] == error_before, "stream across a reset dropped");
    compare_memories("reset mid-stream");

    $display("%0d beats written, %0d dropped", written, dropped);
    if (errors == 0) begin
      $display("TEST PASS %0d checks", checks);
    end else begin
      $display("TEST FAIL %0d of %0d checks", errors, checks);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("TEST FAIL watchdog");
    $finish;
  end

endmodule
