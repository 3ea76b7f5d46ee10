module fp_rsqrt (
  input  logic        clk,
  input  logic [31:0] d,
  output logic [31:0] result,
  output logic        fail
);

  localparam logic [31:0] QUIET_NAN = 32'h7FC0_0000;

  // Seed y0 for index j = Xi >> 17 (64 to 255) is round(x) with 4x^2 = 2^41 / (2j + 1), that is
  // the integer square root of the quotient, halved with rounding.
  function automatic logic [15:0] seed(input int index);
    logic [63:0] quotient;
    logic [63:0] root;
    logic [63:0] trial;
    quotient = (64'd1 << 41) / 64'(2 * index + 1);
    root = '0;
    for (int position = 21; position >= 0; position--) begin
      trial = root | (64'd1 << position);
      if (trial * trial <= quotient) begin
        root = trial;
      end
    end
    return 16'((root + 64'd1) >> 1);
  endfunction

  function automatic logic [4095:0] seed_table();
    logic [4095:0] entries;
    entries = '0;
    for (int index = 64; index < 256; index++) begin
      entries[16*index +: 16] = seed(index);
    end
    return entries;
  endfunction

  // t = (y0 * y0) >> 16 for each seed
  function automatic logic [4095:0] square_table();
    logic [4095:0] entries;
    logic [31:0]   square;
    entries = '0;
    for (int index = 64; index < 256; index++) begin
      square = 32'(seed(index)) * 32'(seed(index));
      entries[16*index +: 16] = square[31:16];
    end
    return entries;
  endfunction

  localparam logic [4095:0] SEEDS = seed_table();
  localparam logic [4095:0] SQUARES = square_table();

  // stage 1: unpack, table lookup
  logic        invalid;
  logic        odd;
  logic [24:0] fixed;
  logic [7:0]  index;
  logic [8:0]  unbiased;
  logic [8:0]  half;
  logic [7:0]  half_exponent;
  logic        short;

  assign invalid = d[31] || d[30:23] == 8'd0 || d[30:23] == 8'hFF;

  // An odd unbiased exponent (even biased exponent) moves one factor of two into X.
  assign odd = !d[23];
  assign fixed = odd ? {1'b1, d[22:0], 1'b0} : {2'b01, d[22:0]};
  assign index = fixed[24:17];
  assign unbiased = {1'b0, d[30:23]} - 9'd127;
  assign half = {unbiased[8], unbiased[8:1]};
  assign half_exponent = 8'(9'd126 - half);

  // y1 has its leading one at bit 23, except for Xi of 0x1FFFFC3 and above, where it falls just
  // below 2^23 (the unit bench runs every Xi). Knowing this early keeps the last stage short.
  assign short = fixed >= 25'h1FF_FFC3;

  logic [24:0] fixed_1;
  logic [15:0] seed_1;
  logic [15:0] square_1;
  logic [7:0]  exponent_1;
  logic        short_1;
  logic        invalid_1;

  always_ff @(posedge clk) begin
    fixed_1 <= fixed;
    seed_1 <= SEEDS[16*index +: 16];
    square_1 <= SQUARES[16*index +: 16];
    exponent_1 <= short ? half_exponent - 8'd1 : half_exponent;
    short_1 <= short;
    invalid_1 <= invalid;
  end

  // stage 2: the Newton factor 3 - U with U = (Xi * t) >> 15, as one sum:
  // 3*2^24 - floor(x / 2^15) = floor((3*2^39 + 2^15 - 1 - x) / 2^15)
  localparam logic [41:0] NEWTON = (42'd3 << 39) + (42'd1 << 15) - 42'd1;

  logic [41:0] remainder;

  assign remainder = NEWTON - 42'(fixed_1) * 42'(square_1);

  logic [25:0] factor_2;
  logic [15:0] seed_2;
  logic [7:0]  exponent_2;
  logic        short_2;
  logic        invalid_2;

  always_ff @(posedge clk) begin
    factor_2 <= remainder[40:15];
    seed_2 <= seed_1;
    exponent_2 <= exponent_1;
    short_2 <= short_1;
    invalid_2 <= invalid_1;
  end

  // stage 3: y1 = (y0 * (3 - U)) >> 17, truncated to 24 significant bits
  logic [41:0] refined;
  logic [24:0] estimate;
  logic [31:0] packed_value;

  assign refined = seed_2 * factor_2;
  assign estimate = refined[41:17];

  always_comb begin
    if (invalid_2) begin
      packed_value = QUIET_NAN;
    end else if (short_2) begin
      packed_value = {1'b0, exponent_2, estimate[21:0], 1'b0};
    end else begin
      packed_value = {1'b0, exponent_2, estimate[22:0]};
    end
  end

  always_ff @(posedge clk) begin
    result <= packed_value;
    fail <= invalid_2;
  end

endmodule
