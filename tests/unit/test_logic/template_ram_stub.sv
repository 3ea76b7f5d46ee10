module template_ram_stub (
  input  logic       clk,
  input  logic       bist_running,
  input  logic [7:0] bt_addr,
  input  logic       bt_we,
  input  logic       bt_read,
  input  logic       bt_data_bit,
  input  logic       bt_expect_bit,
  input  logic       bt_background,
  input  logic       late_fault,
  input  logic [7:0] late_fault_address,
  output logic       bt_fail
);

  logic [31:0] pattern;
  logic [31:0] write_word;
  logic [31:0] read_word;
  logic [31:0] seen_word;
  logic        read_delay;
  logic        expect_delay;
  logic [7:0]  address_delay;

  // background 1 is 0x5555...
  assign pattern = bt_background ? {16{2'b01}} : '0;
  assign write_word = {32{bt_data_bit}} ^ pattern;

  fakeram7_256x32 u_macro (
    .clk     (clk),
    .ce_in   (bist_running && (bt_we || bt_read)),
    .we_in   (bt_we),
    .addr_in (bt_addr),
    .wd_in   (write_word),
    .rd_out  (read_word)
  );

  // late_fault flips bit 0 of every read of late_fault_address while it is set
  assign seen_word = read_word ^ 32'(late_fault && address_delay == late_fault_address);

  always_ff @(posedge clk) begin
    read_delay <= bist_running && bt_read;
    expect_delay <= bt_expect_bit;
    address_delay <= bt_addr;
    bt_fail <= read_delay && (seen_word != ({32{expect_delay}} ^ pattern));
  end

endmodule
