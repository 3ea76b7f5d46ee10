module warp_generator (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     start,
  input  logic                     start_slot,
  input  logic signed [31:0]       m11,
  input  logic signed [31:0]       m12,
  input  logic signed [31:0]       m21,
  input  logic signed [31:0]       m22,
  input  logic signed [31:0]       tx,
  input  logic signed [31:0]       ty,
  input  logic                     stall,
  output logic                     busy,
  output logic                     issue_done,
  output logic [1:0]               s1_valid,
  output logic [1:0][31:0]         s1_x,
  output logic [1:0][31:0]         s1_y,
  output logic [1:0][4:0]          s1_u,
  output logic [1:0][4:0]          s1_v,
  output logic                     s1_slot,
  output logic                     s1_last,
  output logic                     s1_first,
  output logic [6:0]               s1_tword,
  output logic [1:0]               s1_tbyte
);

  localparam int LAST_CYCLE = 220;

  logic signed [31:0] step_x;
  logic signed [31:0] step_y;
  logic signed [31:0] row_x;
  logic signed [31:0] row_y;
  logic signed [31:0] column_x;
  logic signed [31:0] column_y;
  logic signed [31:0] row_start_x;
  logic signed [31:0] row_start_y;
  logic signed [31:0] second_x;
  logic signed [31:0] second_y;
  logic signed [31:0] next_row_start_x;
  logic signed [31:0] next_row_start_y;
  logic signed [31:0] next_second_x;
  logic signed [31:0] next_second_y;
  logic signed [31:0] x0;
  logic signed [31:0] x1;
  logic signed [31:0] y0;
  logic signed [31:0] y1;
  logic signed [4:0]  u0;
  logic signed [4:0]  u1;
  logic signed [4:0]  v0;
  logic signed [4:0]  v1;
  logic [7:0]         cycle;
  logic               slot;
  logic               setup;
  logic               issuing;
  logic               advance;
  logic               last;
  logic               wrap0;
  logic               wrap1;

  // parameters, with the column u = 0 of the first row formed on the way in
  always_ff @(posedge clk) begin
    if (start) begin
      step_x <= m11;
      step_y <= m21;
      row_x <= m12;
      row_y <= m22;
      column_x <= tx - 32'sd10 * m12;
      column_y <= ty - 32'sd10 * m22;
      slot <= start_slot;
    end
  end

  // sequence control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      setup <= 1'b0;
      issuing <= 1'b0;
      issue_done <= 1'b0;
      cycle <= '0;
    end else begin
      setup <= start;
      issue_done <= advance && last;
      if (start) begin
        issuing <= 1'b0;
      end else if (setup) begin
        issuing <= 1'b1;
      end else if (advance && last) begin
        issuing <= 1'b0;
      end
      if (setup) begin
        cycle <= '0;
      end else if (advance) begin
        cycle <= cycle + 8'd1;
      end
    end
  end

  assign advance = issuing && !stall;
  assign last = cycle == 8'(LAST_CYCLE);
  assign busy = setup || issuing;

  // window position of each lane
  assign wrap0 = u0 >= 5'sd9;
  assign wrap1 = u1 >= 5'sd9;

  always_ff @(posedge clk) begin
    if (setup) begin
      u0 <= -5'sd10;
      u1 <= -5'sd9;
      v0 <= -5'sd10;
      v1 <= -5'sd10;
    end else if (advance) begin
      // in five bits, adding 13 steps u back by 19 to the next row start
      u0 <= wrap0 ? u0 + 5'sd13 : u0 + 5'sd2;
      u1 <= wrap1 ? u1 + 5'sd13 : u1 + 5'sd2;
      v0 <= wrap0 ? v0 + 5'sd1 : v0;
      v1 <= wrap1 ? v1 + 5'sd1 : v1;
    end
  end

  // warped coordinates
  // row_start and second hold u = -10 and -9 of lane 0's row. A lane at u = 9 or 10 steps to u = -10 or -9
  // of the next row, which is the row after lane 0's row in both lanes.
  assign next_row_start_x = row_start_x + row_x;
  assign next_row_start_y = row_start_y + row_y;
  assign next_second_x = second_x + row_x;
  assign next_second_y = second_y + row_y;

  always_ff @(posedge clk) begin
    if (setup) begin
      x0 <= column_x - 32'sd10 * step_x;
      x1 <= column_x - 32'sd9 * step_x;
      y0 <= column_y - 32'sd10 * step_y;
      y1 <= column_y - 32'sd9 * step_y;
      row_start_x <= column_x - 32'sd10 * step_x;
      row_start_y <= column_y - 32'sd10 * step_y;
      second_x <= column_x - 32'sd9 * step_x;
      second_y <= column_y - 32'sd9 * step_y;
    end else if (advance) begin
      x0 <= wrap0 ? (u0[0] ? next_row_start_x : next_second_x) : x0 + (step_x <<< 1);
      x1 <= wrap1 ? (u1[0] ? next_row_start_x : next_second_x) : x1 + (step_x <<< 1);
      y0 <= wrap0 ? (u0[0] ? next_row_start_y : next_second_y) : y0 + (step_y <<< 1);
      y1 <= wrap1 ? (u1[0] ? next_row_start_y : next_second_y) : y1 + (step_y <<< 1);
      if (wrap0) begin
        row_start_x <= next_row_start_x;
        row_start_y <= next_row_start_y;
        second_x <= next_second_x;
        second_y <= next_second_y;
      end
    end
  end

  // stage 1 outputs
  assign s1_valid[0] = advance;
  assign s1_valid[1] = advance && !last;
  assign s1_x[0] = x0;
  assign s1_x[1] = x1;
  assign s1_y[0] = y0;
  assign s1_y[1] = y1;
  assign s1_u[0] = u0;
  assign s1_u[1] = u1;
  assign s1_v[0] = v0;
  assign s1_v[1] = v1;
  assign s1_slot = slot;
  assign s1_last = last;
  assign s1_first = cycle == 8'd0;
  assign s1_tword = cycle[7:1];
  assign s1_tbyte = {cycle[0], 1'b0};

endmodule
