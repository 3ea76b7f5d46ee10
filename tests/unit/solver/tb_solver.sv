module tb_solver;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  int passed = 0;
  int failed = 0;
  int errors = 0;

  // units under test
  logic [31:0] fma_a;
  logic [31:0] fma_b;
  logic [31:0] fma_c;
  logic [31:0] fma_result;

  fp_fma u_fma (
    .clk    (clk),
    .a      (fma_a),
    .b      (fma_b),
    .c      (fma_c),
    .result (fma_result)
  );

  logic [31:0] root_d;
  logic [31:0] root_result;
  logic        root_fail;

  fp_rsqrt u_rsqrt (
    .clk    (clk),
    .d      (root_d),
    .result (root_result),
    .fail   (root_fail)
  );

  logic [43*40-1:0] snap;
  logic             snap_valid;
  logic             snap_slot;
  logic             snap_take;
  logic             done;
  logic             done_slot;
  logic             fail;
  logic [8*24-1:0]  inc;
  logic             busy;

  cholesky_solver u_solver (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .snap       (snap),
    .snap_valid (snap_valid),
    .snap_slot  (snap_slot),
    .snap_take  (snap_take),
    .done       (done),
    .done_slot  (done_slot),
    .fail       (fail),
    .inc        (inc),
    .busy       (busy)
  );

  // reference arithmetic, written from the specification with exact wide integers
  localparam logic [31:0] QUIET_NAN = 32'h7FC0_0000;

  function automatic logic [31:0] reference_pack(input logic sign, input logic [639:0] magnitude,
                                                 input int exponent);
    int width;
    int shift;
    int biased;
    logic [639:0] quotient;
    logic [639:0] remainder;
    logic [639:0] half;
    if (magnitude == '0) begin
      return 32'd0;
    end
    width = 0;
    for (int position = 639; position >= 0; position--) begin
      if (magnitude[position] && width == 0) begin
        width = position + 1;
      end
    end
    if (width > 24) begin
      shift = width - 24;
      quotient = magnitude >> shift;
      remainder = magnitude & ((640'd1 << shift) - 640'd1);
      half = 640'd1 << (shift - 1);
      if (remainder > half || (remainder == half && quotient[0])) begin
        quotient = quotient + 640'd1;
      end
      if (quotient == (640'd1 << 24)) begin
        quotient = quotient >> 1;
        shift = shift + 1;
      end
      exponent = exponent + shift;
    end else begin
      quotient = magnitude << (24 - width);
      exponent = exponent - (24 - width);
    end
    biased = exponent + 150;
    if (biased >= 255) begin
      return {sign, 31'h7F80_0000};
    end
    if (biased <= 0) begin
      return 32'd0;
    end
    return {sign, biased[7:0], quotient[22:0]};
  endfunction

  function automatic logic reference_nan(input logic [31:0] value);
    return value[30:23] == 8'hFF && value[22:0] != '0;
  endfunction

  function automatic logic reference_infinite(input logic [31:0] value);
    return value[30:23] == 8'hFF && value[22:0] == '0;
  endfunction

  function automatic logic [31:0] reference_fma(input logic [31:0] a, input logic [31:0] b,
                                                input logic [31:0] c);
    logic         sign_product;
    logic [639:0] product;
    logic [639:0] addend;
    int           exponent_product;
    int           exponent_addend;
    int           low;
    if (reference_nan(a) || reference_nan(b) || reference_nan(c)) begin
      return QUIET_NAN;
    end
    sign_product = a[31] ^ b[31];
    if (reference_infinite(a) || reference_infinite(b)) begin
      if (a[30:23] == 8'd0 || b[30:23] == 8'd0) begin
        return QUIET_NAN;
      end
      if (reference_infinite(c) && c[31] != sign_product) begin
        return QUIET_NAN;
      end
      return {sign_product, 31'h7F80_0000};
    end
    if (reference_infinite(c)) begin
      return c;
    end
    product = '0;
    if (a[30:23] != 8'd0 && b[30:23] != 8'd0) begin
      product = 640'({1'b1, a[22:0]}) * 640'({1'b1, b[22:0]});
    end
    addend = c[30:23] == 8'd0 ? 640'd0 : 640'({1'b1, c[22:0]});
    exponent_product = int'(a[30:23]) + int'(b[30:23]) - 300;
    exponent_addend = int'(c[30:23]) - 150;
    if (product == '0) begin
      return reference_pack(c[31], addend, exponent_addend);
    end
    if (addend == '0) begin
      return reference_pack(sign_product, product, exponent_product);
    end
    low = exponent_product < exponent_addend ? exponent_product : exponent_addend;
    product = product << (exponent_product - low);
    addend = addend << (exponent_addend - low);
    if (sign_product == c[31]) begin
      return reference_pack(sign_product, product + addend, low);
    end
    if (product >= addend) begin
      return reference_pack(sign_product, product - addend, low);
    end
    return reference_pack(c[31], addend - product, low);
  endfunction

  // reciprocal square root seeds from the formula in real arithmetic
  logic [15:0] seeds [192];

  initial begin
    for (int i = 0; i < 192; i++) begin
      seeds[i] = 16'($rtoi(65536.0 / $sqrt((real'(i) + 64.5) / 64.0) + 0.5));
    end
  end

  function automatic logic [32:0] reference_rsqrt(input logic [31:0] d);
    int          unbiased;
    int          k;
    int          width;
    logic [63:0] fixed;
    logic [63:0] y0;
    logic [63:0] t;
    logic [63:0] u;
    logic [63:0] y1;
    logic [23:0] significand;
    if (d[31] || d[30:23] == 8'd0 || d[30:23] == 8'hFF) begin
      return {1'b0, QUIET_NAN};
    end
    unbiased = int'(d[30:23]) - 127;
    fixed = 64'({1'b1, d[22:0]});
    if (unbiased % 2 != 0) begin
      fixed = fixed << 1;
      unbiased = unbiased - 1;
    end
    k = unbiased / 2;
    y0 = 64'(seeds[int'(fixed >> 17) - 64]);
    t = (y0 * y0) >> 16;
    u = (fixed * t) >> 15;
    y1 = (y0 * (64'd3 * (64'd1 << 24) - u)) >> 17;
    width = $clog2(y1 + 64'd1);
    significand = width > 24 ? 24'(y1 >> (width - 24)) : 24'(y1 << (24 - width));
    return {1'b1, 1'b0, 8'(width - 1 - 24 - k + 127), significand[22:0]};
  endfunction

  // case files
  logic [31:0] fma_vectors [65536];
  logic [31:0] root_vectors [65536];
  logic [39:0] solver_sums [43*2048];
  logic [23:0] solver_expect [9*2048];

  // pipelined checks: an input driven at a falling edge is seen LATENCY falling edges later
  logic [31:0] fma_expect [8];
  logic [31:0] fma_inputs [8][3];
  logic        fma_checked [8];
  logic [32:0] root_expect [8];
  logic [31:0] root_inputs [8];
  logic        root_checked [8];
  int          fma_count = 0;
  int          root_count = 0;
  int          fma_bad = 0;
  int          root_bad = 0;

  task automatic fma_step(input logic valid, input logic [31:0] a, input logic [31:0] b,
                          input logic [31:0] c, input logic [31:0] expected);
    int slot;
    slot = fma_count % 8;
    if (fma_count >= 4 && fma_checked[(fma_count - 4) % 8]) begin
      if (fma_result !== fma_expect[(fma_count - 4) % 8]) begin
        fma_bad++;
        if (fma_bad <= 10) begin
          $display("FAIL fma %08x * %08x + %08x = %08x, expected %08x",
                   fma_inputs[(fma_count - 4) % 8][0], fma_inputs[(fma_count - 4) % 8][1],
                   fma_inputs[(fma_count - 4) % 8][2], fma_result, fma_expect[(fma_count - 4) % 8]);
        end
      end
    end
    fma_a = a;
    fma_b = b;
    fma_c = c;
    fma_checked[slot] = valid;
    fma_inputs[slot][0] = a;
    fma_inputs[slot][1] = b;
    fma_inputs[slot][2] = c;
    fma_expect[slot] = expected;
    fma_count++;
    @(negedge clk);
  endtask

  task automatic fma_flush();
    for (int n = 0; n < 5; n++) begin
      fma_step(1'b0, 32'd0, 32'd0, 32'd0, 32'd0);
    end
  endtask

  task automatic fma_test(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    fma_step(1'b1, a, b, c, reference_fma(a, b, c));
  endtask

  task automatic root_step(input logic valid, input logic [31:0] d, input logic [32:0] expected);
    int slot;
    slot = root_count % 8;
    if (root_count >= 3 && root_checked[(root_count - 3) % 8]) begin
      if (root_fail !== !root_expect[(root_count - 3) % 8][32]
          || (root_expect[(root_count - 3) % 8][32] && root_result !== root_expect[(root_count - 3) % 8][31:0])) begin
        root_bad++;
        if (root_bad <= 10) begin
          $display("FAIL rsqrt %08x = %08x fail %0d, expected %08x ok %0d", root_inputs[(root_count - 3) % 8],
                   root_result, root_fail, root_expect[(root_count - 3) % 8][31:0],
                   root_expect[(root_count - 3) % 8][32]);
        end
      end
    end
    root_d = d;
    root_checked[slot] = valid;
    root_inputs[slot] = d;
    root_expect[slot] = expected;
    root_count++;
    @(negedge clk);
  endtask

  task automatic root_flush();
    for (int n = 0; n < 4; n++) begin
      root_step(1'b0, 32'd0, 33'd0);
    end
  endtask

  task automatic report(input string name, input int count, input int bad);
    if (bad == 0) begin
      passed++;
      $display("pass %s: %0d vectors", name, count);
    end else begin
      failed++;
      $display("FAIL %s: %0d of %0d vectors wrong", name, bad, count);
    end
  endtask

  function automatic logic [31:0] random_float(input int mode);
    logic [31:0] value;
    value = $urandom;
    case (mode)
      0: value[30:23] = 8'($urandom_range(100, 154));
      1: value[30:23] = 8'($urandom_range(0, 30));
      2: value[30:23] = 8'($urandom_range(225, 255));
      default: ;
    endcase
    return value;
  endfunction

  // fp_fma: model vectors, directed cases and random operands against the exact reference
  task automatic test_fma(input string cases, input int random_count);
    int          count;
    logic [31:0] count_word [1];
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] product;
    int          start;

    $readmemh({cases, "/fma/count.hex"}, count_word);
    count = int'(count_word[0]);
    $readmemh({cases, "/fma/vectors.hex"}, fma_vectors);
    fma_bad = 0;
    for (int n = 0; n < count; n++) begin
      fma_step(1'b1, fma_vectors[4*n], fma_vectors[4*n+1], fma_vectors[4*n+2], fma_vectors[4*n+3]);
    end
    fma_flush();
    report("fp_fma model vectors", count, fma_bad);

    fma_bad = 0;
    start = fma_count;
    for (int n = 0; n < count; n++) begin
      if (reference_fma(fma_vectors[4*n], fma_vectors[4*n+1], fma_vectors[4*n+2]) !== fma_vectors[4*n+3]) begin
        fma_bad++;
      end
    end
    report("reference fma against model vectors", count, fma_bad);

    fma_bad = 0;
    start = fma_count;

    // NaN, infinities, zero times infinity, signed zeros, subnormal inputs
    fma_test(32'h7FC0_0000, 32'h3F80_0000, 32'h0000_0000);
    fma_test(32'h3F80_0000, 32'hFF80_0001, 32'h0000_0000);
    fma_test(32'h7F80_0000, 32'h0000_0000, 32'h3F80_0000);
    fma_test(32'h0040_0000, 32'hFF80_0000, 32'h3F80_0000);
    fma_test(32'h7F80_0000, 32'h3F80_0000, 32'hFF80_0000);
    fma_test(32'h7F80_0000, 32'hBF80_0000, 32'hFF80_0000);
    fma_test(32'h3F80_0000, 32'h3F80_0000, 32'hFF80_0000);
    fma_test(32'h8000_0000, 32'h3F80_0000, 32'h8000_0000);
    fma_test(32'h3F80_0000, 32'h3F80_0000, 32'hBF80_0000);
    fma_test(32'h0000_0001, 32'h3F80_0000, 32'h8000_0000);
    fma_test(32'h3F80_0000, 32'h3F80_0000, 32'h0000_0001);
    fma_test(32'h0080_0000, 32'h3F00_0000, 32'h0000_0000);
    fma_test(32'h0080_0001, 32'h3F7F_FFFF, 32'h0000_0000);
    fma_test(32'h0080_0000, 32'h3F7F_FFFF, 32'h0000_0000);
    fma_test(32'h7F7F_FFFF, 32'h4000_0000, 32'hFF7F_FFFF);
    fma_test(32'h7F7F_FFFF, 32'h3F80_0001, 32'h0000_0000);

    // ties to even, addend far above and far below the product, full cancellation
    fma_test(32'h3F80_0001, 32'h3F80_0001, 32'h0000_0000);
    fma_test(32'h4B80_0000, 32'h3F80_0000, 32'h3F80_0000);
    fma_test(32'h4B80_0000, 32'h3F80_0000, 32'h4000_0000);
    fma_test(32'h4B80_0001, 32'h3F80_0000, 32'h3F80_0000);
    fma_test(32'h3F80_0000, 32'h3F80_0000, 32'h6000_0000);
    fma_test(32'h3F80_0000, 32'h3F80_0000, 32'hE000_0000);
    fma_test(32'h6000_0000, 32'h6000_0000, 32'h3F80_0000);
    fma_test(32'h6000_0000, 32'h6000_0000, 32'hBF80_0000);
    fma_test(32'h3FFF_FFFF, 32'h3FFF_FFFF, 32'hC07F_FFFE);
    fma_test(32'h3FFF_FFFF, 32'h3FFF_FFFF, 32'hC080_0000);

    // addend at every alignment around the window edges
    for (int distance = -60; distance <= 60; distance++) begin
      for (int trial = 0; trial < 40; trial++) begin
        a = random_float(0);
        b = random_float(0);
        product = reference_fma(a, b, 32'd0);
        c = {$urandom_range(0, 1) == 1, 8'(int'(product[30:23]) + distance), 23'($urandom)};
        if (product[30:23] != 8'd0 && int'(product[30:23]) + distance > 0 && int'(product[30:23]) + distance < 255) begin
          fma_test(a, b, c);
        end
      end
    end

    // near and exact cancellation
    for (int trial = 0; trial < random_count / 4; trial++) begin
      a = random_float(0);
      b = random_float(0);
      product = reference_fma(a, b, 32'd0);
      c = product ^ 32'h8000_0000;
      c[2:0] = c[2:0] + 3'($urandom_range(0, 7));
      fma_test(a, b, c);
    end

    // random operands, ordinary and extreme exponents
    for (int trial = 0; trial < random_count; trial++) begin
      fma_test(random_float(trial % 4), random_float((trial / 4) % 4), random_float((trial / 16) % 4));
    end
    fma_flush();
    report("fp_fma directed and random", fma_count - start, fma_bad);
  endtask

  // fp_rsqrt: model vectors, every input in [1, 4), random inputs
  task automatic test_rsqrt(input string cases, input int random_count);
    int          count;
    logic [31:0] count_word [1];
    logic [31:0] value;
    int          start;

    $readmemh({cases, "/rsqrt/count.hex"}, count_word);
    count = int'(count_word[0]);
    $readmemh({cases, "/rsqrt/vectors.hex"}, root_vectors);
    root_bad = 0;
    for (int n = 0; n < count; n++) begin
      root_step(1'b1, root_vectors[3*n], {root_vectors[3*n+1][0], root_vectors[3*n+1][0] ? root_vectors[3*n+2] : QUIET_NAN});
    end
    root_flush();
    report("fp_rsqrt model vectors", count, root_bad);

    root_bad = 0;
    for (int n = 0; n < count; n++) begin
      if (reference_rsqrt(root_vectors[3*n]) !== {root_vectors[3*n+1][0], root_vectors[3*n+1][0] ? root_vectors[3*n+2] : QUIET_NAN}) begin
        root_bad++;
      end
    end
    report("reference rsqrt against model vectors", count, root_bad);

    // both exponent parities with every fraction cover all 192 table entries completely
    root_bad = 0;
    start = root_count;
    for (int exponent = 127; exponent <= 128; exponent++) begin
      for (int fraction = 0; fraction < (1 << 23); fraction++) begin
        value = {1'b0, 8'(exponent), 23'(fraction)};
        root_step(1'b1, value, reference_rsqrt(value));
      end
    end
    for (int trial = 0; trial < random_count; trial++) begin
      value = $urandom;
      if (trial % 2 == 0) begin
        value[31] = 1'b0;
      end
      root_step(1'b1, value, reference_rsqrt(value));
    end
    root_flush();
    report("fp_rsqrt exhaustive in [1, 4) and random", root_count - start, root_bad);
  endtask

  // solver: every vector, bit for bit, with the solve time from snap_take to done
  task automatic test_solver(input string cases, input int flip);
    int          count;
    logic [31:0] count_word [1];
    int          bad;
    int          cycles;
    int          longest;
    longint      total;
    logic [23:0] expected;
    logic        slot;

    $readmemh({cases, "/solver/count.hex"}, count_word);
    count = int'(count_word[0]);
    $readmemh({cases, "/solver/snap.hex"}, solver_sums);
    $readmemh({cases, "/solver/expect.hex"}, solver_expect);
    if (flip >= 0) begin
      solver_expect[flip] = solver_expect[flip] ^ 24'd1;
    end

    bad = 0;
    longest = 0;
    total = 0;
    for (int n = 0; n < count; n++) begin
      for (int entry = 0; entry < 43; entry++) begin
        snap[40*entry +: 40] = solver_sums[43*n + entry];
      end
      slot = 1'(n);
      snap_slot = slot;
      snap_valid = 1'b1;
      while (!snap_take) begin
        @(negedge clk);
      end
      cycles = 0;
      @(negedge clk);
      snap_valid = 1'b0;
      snap_slot = !slot;
      while (!done) begin
        cycles++;
        // every entry must have been read by now, so the snapshot is overwritten
        if (cycles == 44) begin
          for (int entry = 0; entry < 43; entry++) begin
            snap[40*entry +: 40] = {8'($urandom), $urandom};
          end
        end
        if (cycles > 400) begin
          $display("FAIL solver vector %0d: no done", n);
          $finish;
        end
        @(negedge clk);
      end
      cycles++;
      longest = cycles > longest ? cycles : longest;
      total += longint'(cycles);
      if (fail !== solver_expect[9*n][0] || done_slot !== slot) begin
        bad++;
        $display("FAIL solver vector %0d: fail %0d slot %0d, expected fail %0d slot %0d", n, fail, done_slot,
                 solver_expect[9*n][0], slot);
      end else if (!fail) begin
        for (int p = 0; p < 8; p++) begin
          expected = solver_expect[9*n + 1 + p];
          if (inc[24*p +: 24] !== expected) begin
            bad++;
            $display("FAIL solver vector %0d: increment %0d is %06x, expected %06x", n, p, inc[24*p +: 24], expected);
          end
        end
      end
      // every third solve starts a few cycles after the previous one ends
      if (n % 3 == 2) begin
        repeat (n % 7) @(negedge clk);
      end
    end
    report("solver vectors", count, bad);
    $display("solve cycles from snap_take to done: max %0d, mean %0.2f over %0d solves", longest,
             real'(total) / real'(count), count);
  endtask

  // a core reset in the middle of a solve abandons it, and the next solve is exact
  task automatic test_reset(input string cases);
    int          bad;
    int          cycles;
    int          resets;

    bad = 0;
    resets = 0;
    $readmemh({cases, "/solver/snap.hex"}, solver_sums);
    $readmemh({cases, "/solver/expect.hex"}, solver_expect);
    for (int stop = 20; stop < 240; stop += 37) begin
      for (int entry = 0; entry < 43; entry++) begin
        snap[40*entry +: 40] = solver_sums[43 + entry];
      end
      snap_valid = 1'b1;
      while (!snap_take) begin
        @(negedge clk);
      end
      snap_valid = 1'b0;
      repeat (stop) @(negedge clk);
      resets++;
      rst_n = 1'b0;
      repeat (8) begin
        @(negedge clk);
        if (done || busy) begin
          bad++;
        end
      end
      rst_n = 1'b1;
      for (int entry = 0; entry < 43; entry++) begin
        snap[40*entry +: 40] = solver_sums[entry];
      end
      @(negedge clk);
      snap_valid = 1'b1;
      cycles = 0;
      while (!done && cycles < 300) begin
        if (snap_take) begin
          snap_valid = 1'b0;
        end
        cycles++;
        @(negedge clk);
      end
      if (!done || fail !== solver_expect[0][0]) begin
        bad++;
      end else if (!fail) begin
        for (int p = 0; p < 8; p++) begin
          if (inc[24*p +: 24] !== solver_expect[1 + p]) begin
            bad++;
          end
        end
      end
    end
    report("solver after a reset in each phase of a solve", resets, bad);
  endtask

  initial begin
    string cases;
    int    flip;
    int    random_count;
    logic  only_solver;

    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases";
    end
    if (!$value$plusargs("flip=%d", flip)) begin
      flip = -1;
    end
    if (!$value$plusargs("random=%d", random_count)) begin
      random_count = 200000;
    end
    only_solver = $test$plusargs("solver_only");

    fma_a = '0;
    fma_b = '0;
    fma_c = '0;
    root_d = '0;
    snap = '0;
    snap_valid = 1'b0;
    snap_slot = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    if (!only_solver) begin
      test_fma(cases, random_count);
      test_rsqrt(cases, random_count);
    end
    test_solver(cases, flip);
    test_reset(cases);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "solver unit bench failed");
    end
    $finish;
  end

endmodule
