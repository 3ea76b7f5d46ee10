module fp_fma (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [31:0] c,
  output logic [31:0] result
);

  localparam logic [31:0] QUIET_NAN = 32'h7FC0_0000;
  localparam logic [30:0] INFINITY = 31'h7F80_0000;

  // stage 1: unpack, special cases, exponent difference
  logic        sign_a;
  logic        sign_b;
  logic        sign_c;
  logic [7:0]  exponent_a;
  logic [7:0]  exponent_b;
  logic [7:0]  exponent_c;
  logic        zero_a;
  logic        zero_b;
  logic        zero_c;
  logic        infinite_a;
  logic        infinite_b;
  logic        infinite_c;
  logic        nan_in;
  logic        sign_product;
  logic        product_infinite;
  logic        product_zero;
  logic        invalid;
  logic [8:0]  exponent_sum;
  logic [9:0]  distance;
  logic        addend_dominant;
  logic [6:0]  shift;
  logic        special;
  logic [31:0] special_value;

  assign sign_a = a[31];
  assign sign_b = b[31];
  assign sign_c = c[31];
  assign exponent_a = a[30:23];
  assign exponent_b = b[30:23];
  assign exponent_c = c[30:23];

  // subnormal inputs read as zero
  assign zero_a = exponent_a == 8'd0;
  assign zero_b = exponent_b == 8'd0;
  assign zero_c = exponent_c == 8'd0;
  assign infinite_a = exponent_a == 8'hFF && a[22:0] == '0;
  assign infinite_b = exponent_b == 8'hFF && b[22:0] == '0;
  assign infinite_c = exponent_c == 8'hFF && c[22:0] == '0;
  assign nan_in = (exponent_a == 8'hFF && a[22:0] != '0)
               || (exponent_b == 8'hFF && b[22:0] != '0)
               || (exponent_c == 8'hFF && c[22:0] != '0);

  assign sign_product = sign_a ^ sign_b;
  assign product_infinite = infinite_a || infinite_b;
  assign product_zero = zero_a || zero_b;
  assign invalid = nan_in
                || (product_infinite && product_zero)
                || (product_infinite && infinite_c && sign_product != sign_c);

  // The product sits at bits 49:2 of a 76-bit window. An addend whose exponent lies 27 or more above
  // the product's is the result itself, and one far below leaves only a sticky bit.
  assign exponent_sum = {1'b0, exponent_a} + {1'b0, exponent_b};
  assign distance = {1'b0, exponent_sum} - {2'b0, exponent_c} - 10'd101;
  assign addend_dominant = !zero_c && distance[9];
  assign shift = (distance[9] || distance[8:7] != 2'b00) ? {7{!distance[9]}} : distance[6:0];

  always_comb begin
    special = 1'b1;
    special_value = c;
    if (invalid) begin
      special_value = QUIET_NAN;
    end else if (product_infinite) begin
      special_value = {sign_product, INFINITY};
    end else if (infinite_c) begin
      special_value = {sign_c, INFINITY};
    end else if (product_zero && zero_c) begin
      special_value = '0;
    end else if (!product_zero && !addend_dominant) begin
      special = 1'b0;
    end
  end

  logic [23:0] mantissa_a_1;
  logic [23:0] mantissa_b_1;
  logic [23:0] mantissa_c_1;
  logic [6:0]  shift_1;
  logic [9:0]  exponent_base_1;
  logic        subtract_1;
  logic        sign_product_1;
  logic        sign_c_1;
  logic        special_1;
  logic [31:0] special_value_1;

  always_ff @(posedge clk) begin
    mantissa_a_1 <= {1'b1, a[22:0]};
    mantissa_b_1 <= {1'b1, b[22:0]};
    mantissa_c_1 <= zero_c ? 24'd0 : {1'b1, c[22:0]};
    shift_1 <= shift;
    exponent_base_1 <= {1'b0, exponent_sum} - 10'd100;
    subtract_1 <= (sign_product ^ sign_c) && !zero_c;
    sign_product_1 <= sign_product;
    sign_c_1 <= sign_c;
    special_1 <= special;
    special_value_1 <= special_value;
  end

  // stage 2: product and addend alignment
  logic [47:0] product;
  logic [74:0] aligned;
  logic [23:0] mantissa_c_reversed;
  logic [4:0]  trailing_zeros;
  logic        addend_sticky;

  assign product = mantissa_a_1 * mantissa_b_1;
  assign aligned = {mantissa_c_1, 51'd0} >> shift_1;

  // bits shifted out of the window are nonzero when the shift passes the lowest set bit
  assign mantissa_c_reversed = {<<{mantissa_c_1}};

  fp_leading_zeros #(
    .WIDTH (24)
  ) u_trailing (
    .value (mantissa_c_reversed),
    .count (trailing_zeros)
  );

  assign addend_sticky = mantissa_c_1 != '0 && {2'b00, trailing_zeros} + 7'd51 < shift_1;

  logic [47:0] product_2;
  logic [74:0] aligned_2;
  logic        sticky_2;
  logic [9:0]  exponent_base_2;
  logic        subtract_2;
  logic        sign_product_2;
  logic        sign_c_2;
  logic        special_2;
  logic [31:0] special_value_2;

  always_ff @(posedge clk) begin
    product_2 <= product;
    aligned_2 <= aligned;
    sticky_2 <= addend_sticky;
    exponent_base_2 <= exponent_base_1;
    subtract_2 <= subtract_1;
    sign_product_2 <= sign_product_1;
    sign_c_2 <= sign_c_1;
    special_2 <= special_1;
    special_value_2 <= special_value_1;
  end

  // stage 3: add or subtract, leading zeros
  // For a subtraction with a sticky addend the difference is taken one unit lower, so that it
  // truncates the exact value and the sticky bit stands for the positive remainder.
  logic [75:0] product_window;
  logic [75:0] addend_window;
  logic [76:0] forward;
  logic [75:0] reverse;
  logic        negative;
  logic [75:0] magnitude;
  logic [6:0]  leading_zeros;

  assign product_window = {26'd0, product_2, 2'd0};
  assign addend_window = {1'b0, aligned_2};
  assign forward = {1'b0, product_window}
                 + (subtract_2 ? {1'b1, ~addend_window} : {1'b0, addend_window})
                 + 77'(subtract_2 && !sticky_2);
  assign reverse = addend_window - product_window;
  assign negative = subtract_2 && forward[76];
  assign magnitude = negative ? reverse : forward[75:0];

  fp_leading_zeros #(
    .WIDTH (76)
  ) u_leading (
    .value (magnitude),
    .count (leading_zeros)
  );

  logic [75:0] magnitude_3;
  logic [6:0]  leading_zeros_3;
  logic        sticky_3;
  logic        sign_3;
  logic [9:0]  exponent_base_3;
  logic        special_3;
  logic [31:0] special_value_3;

  always_ff @(posedge clk) begin
    magnitude_3 <= magnitude;
    leading_zeros_3 <= leading_zeros;
    sticky_3 <= sticky_2;
    sign_3 <= negative ? sign_c_2 : sign_product_2;
    exponent_base_3 <= exponent_base_2;
    special_3 <= special_2;
    special_value_3 <= special_value_2;
  end

  // stage 4: normalize, round to nearest even, flush, pack
  // The sticky bit is taken from the unshifted magnitude and the incremented significand is
  // formed beside the rounding decision, both in parallel with the shift.
  logic [75:0] normalized;
  logic [23:0] significand;
  logic        round_bit;
  logic [75:0] below_round;
  logic        sticky;
  logic        round_up;
  logic [23:0] incremented;
  logic [23:0] rounded;
  logic        carry;
  logic [9:0]  exponent_plain;
  logic [9:0]  exponent;
  logic        exact_zero;
  logic        overflow;
  logic        underflow;
  logic [31:0] packed_value;

  assign normalized = magnitude_3 << leading_zeros_3;
  assign significand = normalized[75:52];
  assign round_bit = normalized[51];

  always_comb begin
    for (int position = 0; position < 76; position++) begin
      below_round[position] = position + int'(leading_zeros_3) < 51;
    end
  end

  assign sticky = (magnitude_3 & below_round) != '0 || sticky_3;
  assign round_up = round_bit && (sticky || significand[0]);
  assign incremented = significand + 24'd1;
  assign rounded = round_up ? incremented : significand;
  assign carry = round_up && significand == 24'hFF_FFFF;
  assign exponent_plain = exponent_base_3 - {3'b000, leading_zeros_3};
  assign exponent = carry ? exponent_plain + 10'd1 : exponent_plain;
  assign exact_zero = leading_zeros_3 == 7'd76;
  assign overflow = !exponent[9] && exponent[8:0] >= 9'd255;
  assign underflow = exponent[9] || exponent == 10'd0;

  always_comb begin
    if (special_3) begin
      packed_value = special_value_3;
    end else if (exact_zero || underflow) begin
      packed_value = '0;
    end else if (overflow) begin
      packed_value = {sign_3, INFINITY};
    end else begin
      packed_value = {sign_3, exponent[7:0], rounded[22:0]};
    end
  end

  always_ff @(posedge clk) begin
    result <= packed_value;
  end

endmodule
