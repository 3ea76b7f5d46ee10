module reset_sync #(
  parameter bit ASYNC_ASSERT = 1'b0
) (
  input  logic clk,
  input  logic rst_raw_n,
  input  logic test_mode,
  output logic port_open,
  output logic rst_n
);

  logic port_open_q;
  logic rst_n_q;

  if (ASYNC_ASSERT) begin : g_async

    // asserts with the raw reset and releases through two stages
    logic stage1_q;
    logic stage2_q;

    always_ff @(posedge clk or negedge rst_raw_n) begin
      if (!rst_raw_n) begin
        stage1_q <= 1'b0;
        stage2_q <= 1'b0;
      end else begin
        stage1_q <= 1'b1;
        stage2_q <= stage1_q;
      end
    end

    assign port_open_q = stage2_q;
    assign rst_n_q = stage2_q;

  end else begin : g_sync

    logic raw_sync_n;

    sync_cell u_sync (
      .clk (clk),
      .d   (rst_raw_n),
      .q   (raw_sync_n)
    );

    // The port closes one cycle before the logic reset asserts, and opens
    // only with the logic reset's release, so no port takes a transfer that
    // the logic behind it cannot keep.
    logic close_n_q;

    always_ff @(posedge clk) begin
      close_n_q <= raw_sync_n;
      rst_n_q <= close_n_q;
    end

    assign port_open_q = close_n_q && rst_n_q;

  end

  // scan drives the resets from the port
  assign port_open = test_mode ? rst_raw_n : port_open_q;
  assign rst_n = test_mode ? rst_raw_n : rst_n_q;

endmodule
