module fakeram_256x64 (
  input  logic          clk,
  input  logic          ce_in,
  input  logic          we_in,
  input  logic [7:0]    addr_in,
  input  logic [63:0]   wd_in,
  output logic [63:0]   rd_out
);

  logic [63:0] mem [0:255];
  string      path;

  initial begin
    path = $sformatf("%m");
  end

  // a write replaces the whole word and a read returns the old contents
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
      if (ram_fault_pkg::enable && addr_in == ram_fault_pkg::address[7:0] && ram_fault_pkg::path_matches(path)) begin
        rd_out[ram_fault_pkg::bit_index] <= ram_fault_pkg::stuck_value;
      end
    end
  end

endmodule
