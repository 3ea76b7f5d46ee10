module cholesky_solver (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [43*40-1:0] snap,
  input  logic             snap_valid,
  input  logic             snap_slot,
  output logic             snap_take,
  output logic             done,
  output logic             done_slot,
  output logic             fail,
  output logic [8*24-1:0]  inc,
  output logic             busy
);

  function automatic int diagonal(input int column);
    return 9 * column - column * (column - 1) / 2;
  endfunction

  // accumulator index of H[i][j], i <= j, in the upper triangle stored row by row
  function automatic int upper(input int i, input int j);
    return 8 * i - i * (i - 1) / 2 + j - i;
  endfunction

  localparam logic [39:0] PIXELS = 40'd441;

  // sequencer controls
  logic [43:0] a_select;
  logic        a_bypass;
  logic        a_negate;
  logic [43:0] b_select;
  logic        b_bypass;
  logic        b_root;
  logic [43:0] c_select;
  logic        c_bypass;
  logic [43:0] result_write;
  logic        delta_valid;
  logic [2:0]  delta_index;
  logic        finished;
  logic        root_first;
  logic [7:0]  root_write;
  logic        root_valid;
  logic [43:0] convert_select;
  logic        convert_stage;
  logic [43:0] convert_write;

  // take a snapshot
  logic active;
  logic take;

  assign take = snap_valid && !active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      snap_take <= 1'b0;
    end else begin
      snap_take <= take;
      if (take) begin
        active <= 1'b1;
      end else if (finished) begin
        active <= 1'b0;
      end
    end
  end

  assign busy = active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_slot <= 1'b0;
    end else if (take) begin
      done_slot <= snap_slot;
    end
  end

  // sequencer
  solver_sequencer u_sequencer (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (snap_take),
    .a_select       (a_select),
    .a_bypass       (a_bypass),
    .a_negate       (a_negate),
    .b_select       (b_select),
    .b_bypass       (b_bypass),
    .b_root         (b_root),
    .c_select       (c_select),
    .c_bypass       (c_bypass),
    .result_write   (result_write),
    .delta_valid    (delta_valid),
    .delta_index    (delta_index),
    .finished       (finished),
    .root_first     (root_first),
    .root_write     (root_write),
    .root_valid     (root_valid),
    .convert_select (convert_select),
    .convert_stage  (convert_stage),
    .convert_write  (convert_write)
  );

  // The first pivot is converted in the cycle in which the snapshot is seen, ahead of snap_take,
  // so that the square root starts with snap_take. A negative H[0][0] keeps its sign and fails there.
  logic [31:0] pivot_value;
  logic [31:0] pivot;
  logic        pivot_clk;

  fp_convert u_pivot_convert (
    .value  ({1'b0, snap[38:0]}),
    .negate (snap[39]),
    .result (pivot_value)
  );

  clock_gate u_pivot_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gclk        (pivot_clk)
  );

  always_ff @(posedge pivot_clk) begin
    pivot <= pivot_value;
  end

  // conversion of the other entries, column by column: pick the accumulator, convert, write
  // Row 8 holds -R, and H[7][7] is the pixel count.
  logic [39:0] convert_raw;
  logic        convert_negate;
  logic [39:0] raw;
  logic        raw_negate;
  logic        raw_clk;
  logic [31:0] converted;
  logic [31:0] convert_data;
  logic        convert_clk;

  always_comb begin
    convert_raw = '0;
    convert_negate = 1'b0;
    for (int column = 0; column < 8; column++) begin
      for (int row = column; row < 9; row++) begin
        if (convert_select[diagonal(column) + row - column]) begin
          if (row == 8) begin
            convert_raw = convert_raw | snap[40*(35+column) +: 40];
            convert_negate = 1'b1;
          end else if (row == 7 && column == 7) begin
            convert_raw = convert_raw | PIXELS;
          end else begin
            convert_raw = convert_raw | snap[40*upper(column, row) +: 40];
          end
        end
      end
    end
  end

  clock_gate u_raw_gate (
    .clk         (clk),
    .enable      (convert_select != '0),
    .test_enable (scan_en),
    .gclk        (raw_clk)
  );

  always_ff @(posedge raw_clk) begin
    raw <= convert_raw;
    raw_negate <= convert_negate;
  end

  fp_convert u_convert (
    .value  (raw),
    .negate (raw_negate),
    .result (converted)
  );

  clock_gate u_convert_gate (
    .clk         (clk),
    .enable      (convert_stage),
    .test_enable (scan_en),
    .gclk        (convert_clk)
  );

  always_ff @(posedge convert_clk) begin
    convert_data <= converted;
  end

  // register file
  logic [31:0] a_data;
  logic [31:0] b_data;
  logic [31:0] c_data;
  logic [31:0] fma_result;
  logic [31:0] root_result;
  logic        root_fail;

  solver_registers u_registers (
    .clk           (clk),
    .scan_en       (scan_en),
    .result_write  (result_write),
    .result_data   (fma_result),
    .root_write    (root_write),
    .root_data     (root_result),
    .convert_write (convert_write),
    .convert_data  (convert_data),
    .a_select      (a_select),
    .b_select      (b_select),
    .c_select      (c_select),
    .a_data        (a_data),
    .b_data        (b_data),
    .c_data        (c_data)
  );

  // operands, with the result and the square root forwarded
  logic [31:0] a_operand;
  logic [31:0] b_operand;
  logic [31:0] c_operand;

  assign a_operand = a_data | (fma_result & {32{a_bypass}});
  assign b_operand = b_data | (fma_result & {32{b_bypass}}) | (root_result & {32{b_root}});
  assign c_operand = c_data | (fma_result & {32{c_bypass}});

  fp_fma u_fma (
    .clk    (clk),
    .a      ({a_operand[31] ^ a_negate, a_operand[30:0]}),
    .b      (b_operand),
    .c      (c_operand),
    .result (fma_result)
  );

  fp_rsqrt u_rsqrt (
    .clk    (clk),
    .d      (root_first ? pivot : fma_result),
    .result (root_result),
    .fail   (root_fail)
  );

  // increments: translation and matrix terms by 2^15, gain by -2^10, bias by -1
  logic [4:0]  scale;
  logic        negate;
  logic [23:0] increment;

  assign scale = delta_index == 3'd6 ? 5'd10 : delta_index == 3'd7 ? 5'd0 : 5'd15;
  assign negate = delta_index[2] && delta_index[1];

  fp_increment u_increment (
    .value     (fma_result),
    .scale     (scale),
    .negate    (negate),
    .increment (increment)
  );

  genvar parameter_index;

  generate
    for (parameter_index = 0; parameter_index < 8; parameter_index++) begin : g_increment
      logic        gated_clk;
      logic [23:0] stored;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (delta_valid && delta_index == 3'(parameter_index)),
        .test_enable (scan_en),
        .gclk        (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        stored <= increment;
      end

      assign inc[24*parameter_index +: 24] = fail ? 24'd0 : stored;
    end
  endgenerate

  // a failed pivot or a delta that is not finite loses the feature
  always_ff @(posedge clk) begin
    if (!rst_n || snap_take) begin
      fail <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= finished;
      if ((root_valid && root_fail) || (delta_valid && fma_result[30:23] == 8'hFF)) begin
        fail <= 1'b1;
      end
    end
  end

endmodule
