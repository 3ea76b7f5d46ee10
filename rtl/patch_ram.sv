module patch_ram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic        bist_running,
  input  logic [7:0]  bt_addr,
  input  logic        bt_we,
  input  logic        bt_read,
  input  logic        bt_data_bit,
  input  logic        bt_expect_bit,
  input  logic        bt_background,
  output logic        bt_fail
);

  // background 1 is 0x5555..., so the even bits carry the inverted pattern bit
  localparam logic [63:0] EVEN_BITS = {32{2'b01}};

  logic        ce;
  logic        we;
  logic [7:0]  addr;
  logic [63:0] wd;
  logic [63:0] bist_word;
  logic [63:0] expected;
  logic        read_pending;
  logic        expect_bit;

  // port select: BIST, then DMA write, then sampler read
  assign bist_word = {64{bt_data_bit}} ^ ({64{bt_background}} & EVEN_BITS);
  assign ce = bist_running ? (bt_read || bt_we) : (wr_en || rd_en);
  assign we = bist_running ? bt_we : wr_en;
  assign addr = bist_running ? bt_addr : (wr_en ? wr_addr : rd_addr);
  assign wd = bist_running ? bist_word : wr_data;

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wd),
    .rd_out  (rd_data)
  );

  // BIST comparator: read in cycle c, compare in c+1, bt_fail in c+2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      bt_fail <= 1'b0;
    end else begin
      read_pending <= bist_running && bt_read;
      bt_fail <= read_pending && (rd_data != expected);
    end
  end

  always_ff @(posedge clk) begin
    expect_bit <= bt_expect_bit;
  end

  assign expected = {64{expect_bit}} ^ ({64{bt_background}} & EVEN_BITS);

endmodule
