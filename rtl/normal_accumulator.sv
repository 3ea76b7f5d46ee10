module normal_accumulator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [43*30-1:0]   prod0,
  input  logic [43*30-1:0]   prod1,
  input  logic               prod_valid0,
  input  logic               prod_valid1,
  input  logic               prod_slot,
  input  logic               prod_last,
  output logic [43*40-1:0]   snap,
  output logic               snap_valid,
  output logic               snap_slot,
  input  logic               snap_take
);

  // Signed width of each lane product, from the bounds of the lane arithmetic. Bits above it are copies of the
  // sign. A sum of 441 such products fits in 9 more bits, so the sums are held at that width and widened to 40.
  localparam int PRODUCT_BITS [43] = '{
    30, 30, 27, 30, 30, 27, 24, 16,
    30, 27, 30, 30, 27, 24, 16,
    24, 27, 27, 24, 20, 12,
    30, 30, 27, 24, 16,
    30, 27, 24, 16,
    24, 20, 12,
    17, 9,
    30, 30, 27, 30, 30, 27, 24, 16
  };

  logic sum_valid;
  logic sum_last;
  logic sum_slot;
  logic clear;
  logic accumulate_enable;
  logic snapshot_enable;
  logic accumulate_clk;
  logic snapshot_clk;

  // stage 10: lane sum
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_last <= 1'b0;
    end else begin
      sum_valid <= prod_valid0 || prod_valid1;
      sum_last <= (prod_valid0 || prod_valid1) && prod_last;
    end
  end

  always_ff @(posedge clk) begin
    sum_slot <= prod_slot;
  end

  // stage 11: accumulate, and snapshot on the last sample
  // A reset clears the sums through the same path as the end of an iteration.
  assign clear = sum_last || !rst_n;
  assign accumulate_enable = sum_valid || !rst_n;
  assign snapshot_enable = sum_valid && sum_last;

  clock_gate u_accumulate_gate (
    .clk         (clk),
    .enable      (accumulate_enable),
    .test_enable (scan_en),
    .gclk        (accumulate_clk)
  );

  clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (snapshot_enable),
    .test_enable (scan_en),
    .gclk        (snapshot_clk)
  );

  for (genvar k = 0; k < 43; k++) begin : entry
    localparam int WIDTH = PRODUCT_BITS[k];
    localparam int SUM_WIDTH = WIDTH + 9;

    logic signed [WIDTH-1:0]     lane0;
    logic signed [WIDTH-1:0]     lane1;
    logic signed [WIDTH:0]       lane_sum;
    logic signed [SUM_WIDTH-1:0] total;
    logic signed [SUM_WIDTH-1:0] running;
    logic signed [SUM_WIDTH-1:0] held;

    assign lane0 = prod_valid0 ? $signed(prod0[30*k +: WIDTH]) : '0;
    assign lane1 = prod_valid1 ? $signed(prod1[30*k +: WIDTH]) : '0;

    always_ff @(posedge clk) begin
      lane_sum <= lane0 + lane1;
    end

    assign total = running + lane_sum;

    always_ff @(posedge accumulate_clk) begin
      running <= clear ? '0 : total;
    end

    always_ff @(posedge snapshot_clk) begin
      held <= total;
    end

    assign snap[40*k +: 40] = 40'(held);
  end

  // snapshot handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snap_valid <= 1'b0;
      snap_slot <= 1'b0;
    end else if (snapshot_enable) begin
      snap_valid <= 1'b1;
      snap_slot <= sum_slot;
    end else if (snap_take) begin
      snap_valid <= 1'b0;
    end
  end

endmodule
