// Release 2.1's template_ram against release 2.0's, with the macro's clock gate
// modelled as a cell and a small model of the macro: the read data, the BIST
// fail and every register equal in every cycle, and the two macros taking the
// same accesses with the same pins, the gated one clocked only for its
// accesses. The write data of the two copies differ
// whenever no write takes them, which shows that the wrapper reads them only
// for a write. Test mode is off (scan_en at 0).
module template_ram_miter (
  input  logic        rst_n,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic [31:0] wr_data_unused,
  input  logic        bist_running,
  input  logic [7:0]  bt_addr,
  input  logic        bt_we,
  input  logic        bt_read,
  input  logic        bt_data_bit,
  input  logic        bt_expect_bit,
  input  logic        bt_background
);

  logic             clk;
  logic [1:0][32:0] ports;
  logic             started = 1'b0;

  clock_source u_clock (
    .run (1'b1),
    .clk (clk)
  );

  template_ram u_original (
    .clk           (clk),
    .rst_n         (rst_n),
    .rd_en         (rd_en),
    .rd_addr       (rd_addr),
    .rd_data       (ports[0][31:0]),
    .wr_en         (wr_en),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .bist_running  (bist_running),
    .bt_addr       (bt_addr),
    .bt_we         (bt_we),
    .bt_read       (bt_read),
    .bt_data_bit   (bt_data_bit),
    .bt_expect_bit (bt_expect_bit),
    .bt_background (bt_background),
    .bt_fail       (ports[0][32])
  );

  template_ram u_gated (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .rd_en         (rd_en),
    .rd_addr       (rd_addr),
    .rd_data       (ports[1][31:0]),
    .wr_en         (wr_en),
    .wr_addr       (wr_addr),
    .wr_data       (wr_en ? wr_data : wr_data_unused),
    .bist_running  (bist_running),
    .bt_addr       (bt_addr),
    .bt_we         (bt_we),
    .bt_read       (bt_read),
    .bt_data_bit   (bt_data_bit),
    .bt_expect_bit (bt_expect_bit),
    .bt_background (bt_background),
    .bt_fail       (ports[1][32])
  );

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // any common start, reset or not
  always_comb begin
    if (!started) begin
      assume (u_original.read_pending == u_gated.read_pending);
      assume (u_original.bt_fail == u_gated.bt_fail);
      assume (u_original.expect_bit == u_gated.expect_bit);
      assume (u_original.u_macro.word0 == u_gated.u_macro.word0);
      assume (u_original.u_macro.word1 == u_gated.u_macro.word1);
      assume (u_original.u_macro.rd_out == u_gated.u_macro.rd_out);
      assume (u_original.u_macro.accesses == u_gated.u_macro.accesses);
      assume (u_gated.u_macro.edges == u_gated.u_macro.accesses);
    end
  end

  // ports, registers, and the macro pins of each access
  always_comb begin
    assert (ports[0] == ports[1]);
    assert (u_original.read_pending == u_gated.read_pending);
    assert (u_original.expect_bit == u_gated.expect_bit);
    assert (u_original.u_macro.word0 == u_gated.u_macro.word0);
    assert (u_original.u_macro.word1 == u_gated.u_macro.word1);
    assert (u_original.u_macro.accesses == u_gated.u_macro.accesses);
    assert (u_gated.u_macro.edges == u_gated.u_macro.accesses);
    assert (u_original.ce == u_gated.ce);
    assert (u_original.we == u_gated.we);
    assert (u_original.addr == u_gated.addr);
    assert (!u_original.we || u_original.wd == u_gated.wd);
  end

  // a sampler read, a load write and a BIST read, each through the gate, and
  // a cycle with the macro's clock stopped
  always_comb begin
    cover (started && rd_en && !wr_en && !bist_running);
    cover (started && wr_en && !bist_running && wr_data != wr_data_unused);
    cover (started && bist_running && bt_read);
    cover (started && !u_gated.ce && u_original.u_macro.accesses == 4'd3);
  end

endmodule

config template_ram_config;
  design work.template_ram_miter;
  instance template_ram_miter.u_original liblist original work;
  instance template_ram_miter.u_gated liblist gated work;
endconfig
