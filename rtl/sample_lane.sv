module sample_lane #(
  parameter int LANE = 0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  s1_valid,
  input  logic [31:0]           s1_x,
  input  logic [31:0]           s1_y,
  input  logic signed [4:0]     s1_u,
  input  logic signed [4:0]     s1_v,
  input  logic                  s1_slot,
  input  logic                  s1_last,
  input  logic [1:0]            s1_tbyte,
  input  logic [15:0]           gain0,
  input  logic [15:0]           gain1,
  input  logic signed [13:0]    bias0,
  input  logic signed [13:0]    bias1,
  input  logic [3:0][63:0]      bank_rdata,
  input  logic [31:0]           tmpl_rdata,
  output logic [3:0][7:0]       bank_addr,
  output logic [3:0]            bank_ce,
  output logic [43*30-1:0]      prod,
  output logic                  prod_valid,
  output logic                  prod_slot,
  output logic                  prod_last
);

  // valid and last flags, stages 2 to 9
  logic [9:2] valid;
  logic [9:2] last;
  logic [9:2] slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      last <= '0;
    end else begin
      valid <= {valid[8:2], s1_valid};
      last <= {last[8:2], s1_valid && s1_last};
    end
  end

  always_ff @(posedge clk) begin
    slot <= {slot[8:2], s1_slot};
  end

  // stage 2: bank addresses and selects
  // The even-pair banks are not read when xi[1:0] is 2, so their address may step whenever xi[1] is set.
  logic [4:0] xi;
  logic [4:0] yi;
  logic [3:0] row_even;
  logic [3:0] row_odd;
  logic [2:0] pair_even;
  logic [2:0] pair_odd;
  logic       even_pair_used;
  logic       odd_pair_used;

  assign xi = s1_x[20:16];
  assign yi = s1_y[20:16];
  assign row_even = yi[0] ? yi[4:1] + 4'd1 : yi[4:1];
  assign row_odd = yi[4:1];
  assign pair_even = xi[1] ? xi[4:2] + 3'd1 : xi[4:2];
  assign pair_odd = xi[4:2];
  assign even_pair_used = !xi[1] || xi[0];
  assign odd_pair_used = xi[1] || xi[0];

  assign bank_addr[0] = {s1_slot, row_even, pair_even};
  assign bank_addr[1] = {s1_slot, row_even, pair_odd};
  assign bank_addr[2] = {s1_slot, row_odd, pair_even};
  assign bank_addr[3] = {s1_slot, row_odd, pair_odd};
  assign bank_ce[0] = s1_valid && even_pair_used;
  assign bank_ce[1] = s1_valid && odd_pair_used;
  assign bank_ce[2] = s1_valid && even_pair_used;
  assign bank_ce[3] = s1_valid && odd_pair_used;

  logic                s2_row_odd;
  logic [1:0]          s2_column;
  logic [1:0]          s2_tbyte;
  logic [7:0]          s2_fx;
  logic [7:0]          s2_fy;
  logic signed [4:0]   s2_u;
  logic signed [4:0]   s2_v;

  always_ff @(posedge clk) begin
    s2_row_odd <= yi[0];
    s2_column <= xi[1:0];
    s2_tbyte <= s1_tbyte | 2'(LANE);
    s2_fx <= s1_x[15:8];
    s2_fy <= s1_y[15:8];
    s2_u <= s1_u;
    s2_v <= s1_v;
  end

  // stage 3: footprint select
  logic [63:0] even_top;
  logic [63:0] odd_top;
  logic [63:0] even_bottom;
  logic [63:0] odd_bottom;
  logic [31:0] left_top;
  logic [31:0] right_top;
  logic [31:0] left_bottom;
  logic [31:0] right_bottom;

  assign even_top = s2_row_odd ? bank_rdata[2] : bank_rdata[0];
  assign odd_top = s2_row_odd ? bank_rdata[3] : bank_rdata[1];
  assign even_bottom = s2_row_odd ? bank_rdata[0] : bank_rdata[2];
  assign odd_bottom = s2_row_odd ? bank_rdata[1] : bank_rdata[3];

  always_comb begin
    case (s2_column)
      2'd0: begin
        left_top = even_top[31:0];
        right_top = even_top[63:32];
        left_bottom = even_bottom[31:0];
        right_bottom = even_bottom[63:32];
      end
      2'd1: begin
        left_top = even_top[63:32];
        right_top = odd_top[31:0];
        left_bottom = even_bottom[63:32];
        right_bottom = odd_bottom[31:0];
      end
      2'd2: begin
        left_top = odd_top[31:0];
        right_top = odd_top[63:32];
        left_bottom = odd_bottom[31:0];
        right_bottom = odd_bottom[63:32];
      end
      default: begin
        left_top = odd_top[63:32];
        right_top = even_top[31:0];
        left_bottom = odd_bottom[63:32];
        right_bottom = even_bottom[31:0];
      end
    endcase
  end

  logic [31:0]         s3_c00;
  logic [31:0]         s3_c01;
  logic [31:0]         s3_c10;
  logic [31:0]         s3_c11;
  logic [7:0]          s3_t;
  logic [7:0]          s3_fx;
  logic [7:0]          s3_fy;
  logic signed [4:0]   s3_u;
  logic signed [4:0]   s3_v;

  always_ff @(posedge clk) begin
    s3_c00 <= left_top;
    s3_c01 <= right_top;
    s3_c10 <= left_bottom;
    s3_c11 <= right_bottom;
    s3_t <= tmpl_rdata[8*s2_tbyte +: 8];
    s3_fx <= s2_fx;
    s3_fy <= s2_fy;
    s3_u <= s2_u;
    s3_v <= s2_v;
  end

  // stages 4 to 6: bilinear interpolation
  logic [7:0]          s4_fy;
  logic [7:0]          s5_fy;
  logic [11:0]         s6_intensity;
  logic signed [11:0]  s6_gx;
  logic signed [11:0]  s6_gy;

  always_ff @(posedge clk) begin
    s4_fy <= s3_fy;
    s5_fy <= s4_fy;
  end

  bilinear_channel #(
    .PIXEL_BITS   (8),
    .PIXEL_SIGNED (1'b0),
    .SHIFT        (12)
  ) u_intensity (
    .clk   (clk),
    .c00   (s3_c00[7:0]),
    .c01   (s3_c01[7:0]),
    .c10   (s3_c10[7:0]),
    .c11   (s3_c11[7:0]),
    .fx    (s3_fx),
    .fy    (s5_fy),
    .value (s6_intensity)
  );

  bilinear_channel #(
    .PIXEL_BITS   (12),
    .PIXEL_SIGNED (1'b1),
    .SHIFT        (16)
  ) u_gradient_x (
    .clk   (clk),
    .c00   (s3_c00[19:8]),
    .c01   (s3_c01[19:8]),
    .c10   (s3_c10[19:8]),
    .c11   (s3_c11[19:8]),
    .fx    (s3_fx),
    .fy    (s5_fy),
    .value (s6_gx)
  );

  bilinear_channel #(
    .PIXEL_BITS   (12),
    .PIXEL_SIGNED (1'b1),
    .SHIFT        (16)
  ) u_gradient_y (
    .clk   (clk),
    .c00   (s3_c00[31:20]),
    .c01   (s3_c01[31:20]),
    .c10   (s3_c10[31:20]),
    .c11   (s3_c11[31:20]),
    .fx    (s3_fx),
    .fy    (s5_fy),
    .value (s6_gy)
  );

  // window position and template pixel, stages 4 to 6, and the scaled template in stage 6
  logic [23:0]         scaled_template;
  logic [13:0]         s6_gain_template;
  logic [7:0]          s4_t;
  logic [7:0]          s5_t;
  logic [7:0]          s6_t;
  logic signed [4:0]   s4_u;
  logic signed [4:0]   s5_u;
  logic signed [4:0]   s6_u;
  logic signed [4:0]   s4_v;
  logic signed [4:0]   s5_v;
  logic signed [4:0]   s6_v;

  assign scaled_template = (slot[5] ? gain1 : gain0) * s5_t + 24'd512;

  always_ff @(posedge clk) begin
    s6_gain_template <= scaled_template[23:10];
    s4_t <= s3_t;
    s5_t <= s4_t;
    s6_t <= s5_t;
    s4_u <= s3_u;
    s5_u <= s4_u;
    s6_u <= s5_u;
    s4_v <= s3_v;
    s5_v <= s4_v;
    s6_v <= s5_v;
  end

  // stage 7: residual and window weights
  logic signed [15:0]  residual;
  logic signed [13:0]  bias;
  logic signed [7:0]   u_u;
  logic signed [7:0]   v_v;
  logic signed [15:0]  s7_e;
  logic signed [11:0]  s7_gx;
  logic signed [11:0]  s7_gy;
  logic [7:0]          s7_t;
  logic signed [4:0]   s7_u;
  logic signed [4:0]   s7_v;
  logic [6:0]          s7_uu;
  logic signed [7:0]   s7_uv;
  logic [6:0]          s7_vv;

  assign bias = slot[6] ? bias1 : bias0;
  assign residual = $signed({1'b0, s6_intensity}) - $signed({1'b0, s6_gain_template}) - bias;
  assign u_u = s6_u * s6_u;
  assign v_v = s6_v * s6_v;

  always_ff @(posedge clk) begin
    s7_e <= residual;
    s7_gx <= s6_gx;
    s7_gy <= s6_gy;
    s7_t <= s6_t;
    s7_u <= s6_u;
    s7_v <= s6_v;
    s7_uu <= u_u[6:0];
    s7_uv <= s6_u * s6_v;
    s7_vv <= v_v[6:0];
  end

  // stage 8: base products
  logic signed [8:0]   t_signed;
  logic signed [23:0]  gx_gx;
  logic signed [23:0]  gy_gy;
  logic [15:0]         t_t;
  logic [22:0]         s8_gx_gx;
  logic signed [23:0]  s8_gx_gy;
  logic [22:0]         s8_gy_gy;
  logic [22:0]         s8_gx_gx_copy;
  logic signed [23:0]  s8_gx_gy_copy;
  logic [22:0]         s8_gy_gy_copy;
  logic signed [19:0]  s8_gx_t;
  logic signed [19:0]  s8_gy_t;
  logic [15:0]         s8_t_t;
  logic signed [26:0]  s8_gx_e;
  logic signed [26:0]  s8_gy_e;
  logic signed [23:0]  s8_t_e;
  logic signed [11:0]  s8_gx;
  logic signed [11:0]  s8_gy;
  logic [7:0]          s8_t;
  logic signed [15:0]  s8_e;
  logic signed [4:0]   s8_u;
  logic signed [4:0]   s8_v;
  logic [6:0]          s8_uu;
  logic signed [7:0]   s8_uv;
  logic [6:0]          s8_vv;

  assign t_signed = $signed({1'b0, s7_t});
  assign gx_gx = s7_gx * s7_gx;
  assign gy_gy = s7_gy * s7_gy;
  assign t_t = s7_t * s7_t;

  always_ff @(posedge clk) begin
    s8_gx_gx <= gx_gx[22:0];
    s8_gx_gy <= s7_gx * s7_gy;
    s8_gy_gy <= gy_gy[22:0];
    s8_gx_gx_copy <= gx_gx[22:0];
    s8_gx_gy_copy <= s7_gx * s7_gy;
    s8_gy_gy_copy <= gy_gy[22:0];
    s8_gx_t <= s7_gx * t_signed;
    s8_gy_t <= s7_gy * t_signed;
    s8_t_t <= t_t;
    s8_gx_e <= s7_gx * s7_e;
    s8_gy_e <= s7_gy * s7_e;
    s8_t_e <= t_signed * s7_e;
    s8_gx <= s7_gx;
    s8_gy <= s7_gy;
    s8_t <= s7_t;
    s8_e <= s7_e;
    s8_u <= s7_u;
    s8_v <= s7_v;
    s8_uu <= s7_uu;
    s8_uv <= s7_uv;
    s8_vv <= s7_vv;
  end

  // stage 9: weighted products
  // Equal products are held once: H13 = H04, H23 = H05 and H24 = H15.
  // The signed weights take a second copy of each square and of Gx*Gy, so
  // that no base product register drives more than four multipliers.
  logic signed [23:0]  gx_gx_signed;
  logic signed [23:0]  gy_gy_signed;
  logic signed [23:0]  gx_gx_copy_signed;
  logic signed [23:0]  gy_gy_copy_signed;
  logic signed [7:0]   uu_signed;
  logic signed [7:0]   vv_signed;
  logic [28:0]         gx_gx_uu;
  logic [28:0]         gx_gx_vv;
  logic [28:0]         gy_gy_uu;
  logic [28:0]         gy_gy_vv;

  assign gx_gx_signed = $signed({1'b0, s8_gx_gx});
  assign gy_gy_signed = $signed({1'b0, s8_gy_gy});
  assign gx_gx_copy_signed = $signed({1'b0, s8_gx_gx_copy});
  assign gy_gy_copy_signed = $signed({1'b0, s8_gy_gy_copy});
  assign uu_signed = $signed({1'b0, s8_uu});
  assign vv_signed = $signed({1'b0, s8_vv});
  assign gx_gx_uu = s8_gx_gx * s8_uu;
  assign gx_gx_vv = s8_gx_gx * s8_vv;
  assign gy_gy_uu = s8_gy_gy * s8_uu;
  assign gy_gy_vv = s8_gy_gy * s8_vv;

  logic [28:0]         h00;
  logic signed [29:0]  h01;
  logic signed [26:0]  h02;
  logic signed [29:0]  h03;
  logic signed [29:0]  h04;
  logic signed [26:0]  h05;
  logic signed [23:0]  h06;
  logic signed [15:0]  h07;
  logic [28:0]         h11;
  logic signed [26:0]  h12;
  logic signed [29:0]  h14;
  logic signed [26:0]  h15;
  logic signed [23:0]  h16;
  logic signed [15:0]  h17;
  logic [22:0]         h22;
  logic signed [23:0]  h25;
  logic signed [19:0]  h26;
  logic signed [11:0]  h27;
  logic [28:0]         h33;
  logic signed [29:0]  h34;
  logic signed [26:0]  h35;
  logic signed [23:0]  h36;
  logic signed [15:0]  h37;
  logic [28:0]         h44;
  logic signed [26:0]  h45;
  logic signed [23:0]  h46;
  logic signed [15:0]  h47;
  logic [22:0]         h55;
  logic signed [19:0]  h56;
  logic signed [11:0]  h57;
  logic [15:0]         h66;
  logic [7:0]          h67;
  logic signed [29:0]  r0;
  logic signed [29:0]  r1;
  logic signed [26:0]  r2;
  logic signed [29:0]  r3;
  logic signed [29:0]  r4;
  logic signed [26:0]  r5;
  logic signed [23:0]  r6;
  logic signed [15:0]  r7;

  always_ff @(posedge clk) begin
    h00 <= gx_gx_uu;
    h01 <= gx_gx_copy_signed * s8_uv;
    h02 <= gx_gx_signed * s8_u;
    h03 <= s8_gx_gy * uu_signed;
    h04 <= s8_gx_gy_copy * s8_uv;
    h05 <= s8_gx_gy * s8_u;
    h06 <= s8_gx_t * s8_u;
    h07 <= s8_gx * s8_u;
    h11 <= gx_gx_vv;
    h12 <= gx_gx_copy_signed * s8_v;
    h14 <= s8_gx_gy_copy * vv_signed;
    h15 <= s8_gx_gy_copy * s8_v;
    h16 <= s8_gx_t * s8_v;
    h17 <= s8_gx * s8_v;
    h22 <= s8_gx_gx;
    h25 <= s8_gx_gy;
    h26 <= s8_gx_t;
    h27 <= s8_gx;
    h33 <= gy_gy_uu;
    h34 <= gy_gy_copy_signed * s8_uv;
    h35 <= gy_gy_signed * s8_u;
    h36 <= s8_gy_t * s8_u;
    h37 <= s8_gy * s8_u;
    h44 <= gy_gy_vv;
    h45 <= gy_gy_copy_signed * s8_v;
    h46 <= s8_gy_t * s8_v;
    h47 <= s8_gy * s8_v;
    h55 <= s8_gy_gy;
    h56 <= s8_gy_t;
    h57 <= s8_gy;
    h66 <= s8_t_t;
    h67 <= s8_t;
    r0 <= s8_gx_e * s8_u;
    r1 <= s8_gx_e * s8_v;
    r2 <= s8_gx_e;
    r3 <= s8_gy_e * s8_u;
    r4 <= s8_gy_e * s8_v;
    r5 <= s8_gy_e;
    r6 <= s8_t_e;
    r7 <= s8_e;
  end

  // lane outputs in entry order, each widened to 30 bits
  assign prod[30*0 +: 30] = 30'(h00);
  assign prod[30*1 +: 30] = 30'(h01);
  assign prod[30*2 +: 30] = 30'(h02);
  assign prod[30*3 +: 30] = 30'(h03);
  assign prod[30*4 +: 30] = 30'(h04);
  assign prod[30*5 +: 30] = 30'(h05);
  assign prod[30*6 +: 30] = 30'(h06);
  assign prod[30*7 +: 30] = 30'(h07);
  assign prod[30*8 +: 30] = 30'(h11);
  assign prod[30*9 +: 30] = 30'(h12);
  assign prod[30*10 +: 30] = 30'(h04);
  assign prod[30*11 +: 30] = 30'(h14);
  assign prod[30*12 +: 30] = 30'(h15);
  assign prod[30*13 +: 30] = 30'(h16);
  assign prod[30*14 +: 30] = 30'(h17);
  assign prod[30*15 +: 30] = 30'(h22);
  assign prod[30*16 +: 30] = 30'(h05);
  assign prod[30*17 +: 30] = 30'(h15);
  assign prod[30*18 +: 30] = 30'(h25);
  assign prod[30*19 +: 30] = 30'(h26);
  assign prod[30*20 +: 30] = 30'(h27);
  assign prod[30*21 +: 30] = 30'(h33);
  assign prod[30*22 +: 30] = 30'(h34);
  assign prod[30*23 +: 30] = 30'(h35);
  assign prod[30*24 +: 30] = 30'(h36);
  assign prod[30*25 +: 30] = 30'(h37);
  assign prod[30*26 +: 30] = 30'(h44);
  assign prod[30*27 +: 30] = 30'(h45);
  assign prod[30*28 +: 30] = 30'(h46);
  assign prod[30*29 +: 30] = 30'(h47);
  assign prod[30*30 +: 30] = 30'(h55);
  assign prod[30*31 +: 30] = 30'(h56);
  assign prod[30*32 +: 30] = 30'(h57);
  assign prod[30*33 +: 30] = 30'(h66);
  assign prod[30*34 +: 30] = 30'(h67);
  assign prod[30*35 +: 30] = 30'(r0);
  assign prod[30*36 +: 30] = 30'(r1);
  assign prod[30*37 +: 30] = 30'(r2);
  assign prod[30*38 +: 30] = 30'(r3);
  assign prod[30*39 +: 30] = 30'(r4);
  assign prod[30*40 +: 30] = 30'(r5);
  assign prod[30*41 +: 30] = 30'(r6);
  assign prod[30*42 +: 30] = 30'(r7);

  assign prod_valid = valid[9];
  assign prod_slot = slot[9];
  assign prod_last = last[9];

endmodule
