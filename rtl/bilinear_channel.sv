module bilinear_channel #(
  parameter int PIXEL_BITS = 12,
  parameter bit PIXEL_SIGNED = 1'b1,
  parameter int SHIFT = 16
) (
  input  logic                  clk,
  input  logic [PIXEL_BITS-1:0] c00,
  input  logic [PIXEL_BITS-1:0] c01,
  input  logic [PIXEL_BITS-1:0] c10,
  input  logic [PIXEL_BITS-1:0] c11,
  input  logic [7:0]            fx,
  input  logic [7:0]            fy,
  output logic [11:0]           value
);

  localparam int EXTENDED = PIXEL_SIGNED ? PIXEL_BITS : PIXEL_BITS + 1;
  localparam int ROW_BITS = EXTENDED + 8;
  localparam int FULL_BITS = EXTENDED + 16;
  localparam logic signed [FULL_BITS-1:0] ROUND = FULL_BITS'(1) <<< (SHIFT - 1);

  logic signed [EXTENDED-1:0]  a00;
  logic signed [EXTENDED-1:0]  a01;
  logic signed [EXTENDED-1:0]  a10;
  logic signed [EXTENDED-1:0]  a11;
  logic signed [EXTENDED:0]    top_step;
  logic signed [EXTENDED:0]    bottom_step;
  logic signed [8:0]           fx_signed;
  logic signed [8:0]           fy_signed;
  logic signed [ROW_BITS-1:0]  top;
  logic signed [ROW_BITS-1:0]  bottom;
  logic signed [ROW_BITS-1:0]  s4_top;
  logic signed [ROW_BITS-1:0]  s4_bottom;
  logic signed [ROW_BITS-1:0]  s5_top;
  logic signed [ROW_BITS:0]    s5_rise;
  logic signed [FULL_BITS-1:0] full;

  if (PIXEL_SIGNED) begin : signed_pixel
    assign a00 = $signed(c00);
    assign a01 = $signed(c01);
    assign a10 = $signed(c10);
    assign a11 = $signed(c11);
  end else begin : unsigned_pixel
    assign a00 = $signed({1'b0, c00});
    assign a01 = $signed({1'b0, c01});
    assign a10 = $signed({1'b0, c10});
    assign a11 = $signed({1'b0, c11});
  end

  assign fx_signed = $signed({1'b0, fx});
  assign fy_signed = $signed({1'b0, fy});

  // stage 4: along x, 256*c0 + fx*(c1 - c0) equals wx0*c0 + wx1*c1
  // The sums are formed modulo 2^ROW_BITS. Each lies between 256 times the smaller and the larger pixel, so the result is exact.
  assign top_step = a01 - a00;
  assign bottom_step = a11 - a10;
  assign top = (a00 <<< 8) + fx_signed * top_step;
  assign bottom = (a10 <<< 8) + fx_signed * bottom_step;

  always_ff @(posedge clk) begin
    s4_top <= top;
    s4_bottom <= bottom;
  end

  // stage 5: difference of the rows
  always_ff @(posedge clk) begin
    s5_top <= s4_top;
    s5_rise <= s4_bottom - s4_top;
  end

  // stage 6: along y, with the rounding constant
  assign full = (s5_top <<< 8) + fy_signed * s5_rise + ROUND;

  always_ff @(posedge clk) begin
    value <= full[SHIFT +: 12];
  end

endmodule
