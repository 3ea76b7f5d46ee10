// Release 2.1's warp_generator against release 2.0's, with its two clock
// gates modelled as cells: every output and register equal in every cycle,
// from any common start. Test mode is off (scan_en at 0).
module warp_generator_miter (
  input  logic              rst_n,
  input  logic              start,
  input  logic              start_slot,
  input  logic signed [31:0] m11,
  input  logic signed [31:0] m12,
  input  logic signed [31:0] m21,
  input  logic signed [31:0] m22,
  input  logic signed [31:0] tx,
  input  logic signed [31:0] ty,
  input  logic              stall
);

  logic              clk;
  logic [1:0][163:0] ports;
  logic              started = 1'b0;

  clock_source u_clock (
    .run (1'b1),
    .clk (clk)
  );

  warp_generator u_original (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (start),
    .start_slot (start_slot),
    .m11        (m11),
    .m12        (m12),
    .m21        (m21),
    .m22        (m22),
    .tx         (tx),
    .ty         (ty),
    .stall      (stall),
    .busy       (ports[0][0]),
    .issue_done (ports[0][1]),
    .s1_valid   (ports[0][3:2]),
    .s1_x       (ports[0][67:4]),
    .s1_y       (ports[0][131:68]),
    .s1_u       (ports[0][141:132]),
    .s1_v       (ports[0][151:142]),
    .s1_slot    (ports[0][152]),
    .s1_last    (ports[0][153]),
    .s1_first   (ports[0][154]),
    .s1_tword   (ports[0][161:155]),
    .s1_tbyte   (ports[0][163:162])
  );

  warp_generator u_gated (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .start      (start),
    .start_slot (start_slot),
    .m11        (m11),
    .m12        (m12),
    .m21        (m21),
    .m22        (m22),
    .tx         (tx),
    .ty         (ty),
    .stall      (stall),
    .busy       (ports[1][0]),
    .issue_done (ports[1][1]),
    .s1_valid   (ports[1][3:2]),
    .s1_x       (ports[1][67:4]),
    .s1_y       (ports[1][131:68]),
    .s1_u       (ports[1][141:132]),
    .s1_v       (ports[1][151:142]),
    .s1_slot    (ports[1][152]),
    .s1_last    (ports[1][153]),
    .s1_first   (ports[1][154]),
    .s1_tword   (ports[1][161:155]),
    .s1_tbyte   (ports[1][163:162])
  );

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // any common start, reset or not
  always_comb begin
    if (!started) begin
      assume (u_original.step_x == u_gated.step_x);
      assume (u_original.step_y == u_gated.step_y);
      assume (u_original.row_x == u_gated.row_x);
      assume (u_original.row_y == u_gated.row_y);
      assume (u_original.column_x == u_gated.column_x);
      assume (u_original.column_y == u_gated.column_y);
      assume (u_original.slot == u_gated.slot);
      assume (u_original.setup == u_gated.setup);
      assume (u_original.issuing == u_gated.issuing);
      assume (u_original.issue_done == u_gated.issue_done);
      assume (u_original.cycle == u_gated.cycle);
      assume (u_original.u0 == u_gated.u0);
      assume (u_original.u1 == u_gated.u1);
      assume (u_original.v0 == u_gated.v0);
      assume (u_original.v1 == u_gated.v1);
      assume (u_original.x0 == u_gated.x0);
      assume (u_original.x1 == u_gated.x1);
      assume (u_original.y0 == u_gated.y0);
      assume (u_original.y1 == u_gated.y1);
      assume (u_original.row_start_x == u_gated.row_start_x);
      assume (u_original.row_start_y == u_gated.row_start_y);
      assume (u_original.second_x == u_gated.second_x);
      assume (u_original.second_y == u_gated.second_y);
    end
  end

  // ports and registers
  always_comb begin
    assert (ports[0] == ports[1]);
    assert (u_original.step_x == u_gated.step_x);
    assert (u_original.step_y == u_gated.step_y);
    assert (u_original.row_x == u_gated.row_x);
    assert (u_original.row_y == u_gated.row_y);
    assert (u_original.column_x == u_gated.column_x);
    assert (u_original.column_y == u_gated.column_y);
    assert (u_original.slot == u_gated.slot);
    assert (u_original.setup == u_gated.setup);
    assert (u_original.issuing == u_gated.issuing);
    assert (u_original.issue_done == u_gated.issue_done);
    assert (u_original.cycle == u_gated.cycle);
    assert (u_original.u0 == u_gated.u0);
    assert (u_original.u1 == u_gated.u1);
    assert (u_original.v0 == u_gated.v0);
    assert (u_original.v1 == u_gated.v1);
    assert (u_original.x0 == u_gated.x0);
    assert (u_original.x1 == u_gated.x1);
    assert (u_original.y0 == u_gated.y0);
    assert (u_original.y1 == u_gated.y1);
    assert (u_original.row_start_x == u_gated.row_start_x);
    assert (u_original.row_start_y == u_gated.row_start_y);
    assert (u_original.second_x == u_gated.second_x);
    assert (u_original.second_y == u_gated.second_y);
  end

  // a start, a row step, a stalled step and both gates closed while issuing
  always_comb begin
    cover (started && start);
    cover (started && u_gated.advance && u_gated.wrap0);
    cover (started && u_gated.issuing && stall && u_gated.wrap0);
    cover (started && u_gated.advance && !start && !u_gated.row_enable);
  end

endmodule

config warp_generator_config;
  design work.warp_generator_miter;
  instance warp_generator_miter.u_original liblist original work;
  instance warp_generator_miter.u_gated liblist gated work;
endconfig
