module fp_increment (
  input  logic [31:0] value,
  input  logic [4:0]  scale,
  input  logic        negate,
  output logic [23:0] increment
);

  // value * 2^scale, with the sign flipped by negate, rounded half away from zero and saturated
  logic        sign;
  logic [23:0] mantissa;
  logic [8:0]  right;
  logic        saturate;
  logic        vanish;
  logic [23:0] truncated;
  logic [23:0] magnitude;

  assign sign = value[31] ^ negate;
  assign mantissa = {1'b1, value[22:0]};

  // the integer part is mantissa >> right, with right = 150 - scale - exponent
  assign right = 9'd150 - {4'd0, scale} - {1'b0, value[30:23]};
  assign saturate = right[8] || right == 9'd0;
  assign vanish = value[30:23] == 8'd0 || (!right[8] && right > 9'd25);

  // half away from zero: keep one bit more, add one, drop it
  assign truncated = mantissa >> (right[4:0] - 5'd1);
  assign magnitude = 24'((25'(truncated) + 25'd1) >> 1);

  always_comb begin
    if (vanish) begin
      increment = '0;
    end else if (saturate || (!sign && magnitude[23])) begin
      increment = sign ? 24'h80_0000 : 24'h7F_FFFF;
    end else begin
      increment = sign ? -magnitude : magnitude;
    end
  end

endmodule
