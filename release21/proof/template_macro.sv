module fakeram7_256x32 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [31:0] wd_in,
  output logic [31:0] rd_out
);

  // Two words stand for the array, so that the read data follow every access,
  // its address and its write data. The count of accesses shows an edge that
  // one copy takes and the other misses, and the count of clock edges one
  // that reaches a gated macro without an access.
  logic [31:0] word0;
  logic [31:0] word1;
  logic [3:0]  accesses;
  logic [3:0]  edges;

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in && !addr_in[0]) begin
        word0 <= wd_in;
      end
      if (we_in && addr_in[0]) begin
        word1 <= wd_in;
      end
      rd_out <= (addr_in[0] ? word1 : word0) ^ {24'd0, addr_in};
      accesses <= accesses + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    edges <= edges + 4'd1;
  end

endmodule
