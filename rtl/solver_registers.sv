module solver_registers (
  input  logic        clk,
  input  logic        scan_en,
  input  logic [43:0] result_write,
  input  logic [31:0] result_data,
  input  logic [7:0]  root_write,
  input  logic [31:0] root_data,
  input  logic [43:0] convert_write,
  input  logic [31:0] convert_data,
  input  logic [43:0] a_select,
  input  logic [43:0] b_select,
  input  logic [43:0] c_select,
  output logic [31:0] a_data,
  output logic [31:0] b_data,
  output logic [31:0] c_data
);

  // Entry (row, column) of the augmented matrix, column j <= row <= 8, is stored column by column
  // at 9j - j(j-1)/2 + row - j. It holds a, then L, then the scaled coefficient, in place.
  function automatic int diagonal(input int column);
    return 9 * column - column * (column - 1) / 2;
  endfunction

  logic [31:0] entries [44];

  genvar column;
  genvar row;

  generate
    for (column = 0; column < 8; column++) begin : g_column
      for (row = column; row < 9; row++) begin : g_row
        localparam int ENTRY = diagonal(column) + row - column;

        logic        root;
        logic        enable;
        logic        gated_clk;
        logic [31:0] data;
        logic [31:0] stored;

        assign root = row == column ? root_write[column] : 1'b0;
        assign enable = result_write[ENTRY] || convert_write[ENTRY] || root;

        clock_gate u_gate (
          .clk         (clk),
          .enable      (enable),
          .test_enable (scan_en),
          .gclk        (gated_clk)
        );

        always_comb begin
          if (convert_write[ENTRY]) begin
            data = convert_data;
          end else if (root) begin
            data = root_data;
          end else begin
            data = result_data;
          end
        end

        always_ff @(posedge gated_clk) begin
          stored <= data;
        end

        assign entries[ENTRY] = stored;
      end
    end
  endgenerate

  // read ports, one-hot selects
  always_comb begin
    a_data = '0;
    b_data = '0;
    c_data = '0;
    for (int index = 0; index < 44; index++) begin
      a_data = a_data | (entries[index] & {32{a_select[index]}});
      b_data = b_data | (entries[index] & {32{b_select[index]}});
      c_data = c_data | (entries[index] & {32{c_select[index]}});
    end
  end

endmodule
