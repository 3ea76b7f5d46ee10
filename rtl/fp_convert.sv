module fp_convert (
  input  logic [39:0] value,
  input  logic        negate,
  output logic [31:0] result
);

  logic [39:0] magnitude;
  logic [5:0]  leading_zeros;
  logic [39:0] normalized;
  logic [23:0] significand;
  logic [39:0] below_round;
  logic        round_up;
  logic [23:0] incremented;
  logic [23:0] rounded;
  logic        carry;
  logic [7:0]  exponent;

  assign magnitude = value[39] ? -value : value;

  fp_leading_zeros #(
    .WIDTH (40)
  ) u_leading (
    .value (magnitude),
    .count (leading_zeros)
  );

  // round to nearest even at 24 bits, with the sticky bit from the unshifted magnitude
  assign normalized = magnitude << leading_zeros;
  assign significand = normalized[39:16];

  always_comb begin
    for (int position = 0; position < 40; position++) begin
      below_round[position] = position + int'(leading_zeros) < 15;
    end
  end

  assign round_up = normalized[15] && ((magnitude & below_round) != '0 || significand[0]);
  assign incremented = significand + 24'd1;
  assign rounded = round_up ? incremented : significand;
  assign carry = round_up && significand == 24'hFF_FFFF;
  assign exponent = 8'd166 - {2'b00, leading_zeros} + 8'(carry);

  // a negated zero stays +0
  assign result = value == '0 ? 32'd0 : {value[39] ^ negate, exponent, rounded[22:0]};

endmodule
