module load_controller (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_open,
  input  logic             bist_running,

  input  logic             dma_valid,
  output logic             dma_ready,
  input  logic [255:0]     dma_data,
  input  logic [3:0]       dma_tag,
  input  logic             dma_last,

  input  logic [1:0]       req_open,
  input  logic [1:0][2:0]  req_seq,

  output logic             pw_en,
  output logic [7:0]       pw_addr,
  output logic [3:0][63:0] pw_data,
  output logic [1:0]       tw_en,
  output logic [7:0]       tw_addr,
  output logic [31:0]      tw_data,

  output logic [1:0]       load_busy,
  output logic [1:0]       load_done,
  output logic [1:0]       load_error,
  output logic             patch_write
);

  localparam logic [7:0] TEMPLATE_BEATS = 8'd14;
  localparam logic [7:0] LAST_BEAT = 8'd141;

  logic             ready_q;
  logic [1:0]       outstanding_q;
  logic [1:0][7:0]  count_q;
  logic [255:0]     beat_q;
  logic             pw_en_q;
  logic [7:0]       pw_addr_q;
  logic             tw_active_q;
  logic             tw_slot_q;
  logic [3:0]       tw_beat_q;
  logic [2:0]       tw_word_q;
  logic [1:0]       done_q;
  logic [1:0]       error_q;

  logic             accept;
  logic             slot;
  logic [7:0]       count;
  logic [6:0]       patch_beat;
  logic             matched;
  logic             template_beat;
  logic             finish;
  logic             complete;
  logic             tw_hold;

  // tag match in the transfer cycle, against requests outstanding in it
  assign accept = dma_valid && ready_q;
  assign slot = dma_tag[3];
  assign count = count_q[slot];
  assign patch_beat = 7'(count - TEMPLATE_BEATS);
  assign matched = accept && (outstanding_q[slot] || req_open[slot]) && req_seq[slot] == dma_tag[2:0];
  assign template_beat = count < TEMPLATE_BEATS;
  assign finish = matched && (dma_last || count == LAST_BEAT);
  assign complete = finish && dma_last && count == LAST_BEAT;

  // A written template beat holds the port for seven more cycles while its
  // eight words go into the template macro.
  assign tw_hold = tw_active_q && tw_word_q <= 3'd5;

  always_ff @(posedge clk) begin
    if (!port_open) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= !bist_running && !(matched && template_beat) && !tw_hold;
    end
  end

  assign dma_ready = ready_q;

  // request bookkeeping
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding_q <= 2'b00;
      count_q <= '0;
      done_q <= 2'b00;
      error_q <= 2'b00;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (req_open[s]) begin
          outstanding_q[s] <= 1'b1;
        end
        if (finish && slot == 1'(s)) begin
          outstanding_q[s] <= 1'b0;
        end
        if (matched && slot == 1'(s)) begin
          count_q[s] <= finish ? 8'd0 : count + 8'd1;
        end
        done_q[s] <= complete && slot == 1'(s);
        error_q[s] <= finish && !complete && slot == 1'(s);
      end
    end
  end

  assign load_done = done_q;
  assign load_error = error_q;

  // beat buffer, also the template word source
  always_ff @(posedge clk) begin
    if (accept) begin
      beat_q <= dma_data;
    end
  end

  // patch write, one cycle after the transfer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pw_en_q <= 1'b0;
    end else begin
      pw_en_q <= matched && !template_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (matched) begin
      pw_addr_q <= {slot, patch_beat};
    end
  end

  assign pw_en = pw_en_q;
  assign pw_addr = pw_addr_q;
  assign pw_data = beat_q;
  assign patch_write = pw_en_q;

  // template words, eight cycles per beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tw_active_q <= 1'b0;
      tw_word_q <= 3'd0;
    end else if (matched && template_beat) begin
      tw_active_q <= 1'b1;
      tw_word_q <= 3'd0;
    end else if (tw_active_q) begin
      tw_active_q <= tw_word_q != 3'd7;
      tw_word_q <= tw_word_q + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (matched && template_beat) begin
      tw_slot_q <= slot;
      tw_beat_q <= count[3:0];
    end
  end

  assign tw_en = {tw_active_q && tw_slot_q, tw_active_q && !tw_slot_q};
  assign tw_addr = {1'b0, tw_beat_q, tw_word_q};
  assign tw_data = beat_q[32 * tw_word_q +: 32];

  for (genvar s = 0; s < 2; s++) begin : g_busy
    assign load_busy[s] = req_open[s] || outstanding_q[s] || (tw_active_q && tw_slot_q == 1'(s));
  end

endmodule
