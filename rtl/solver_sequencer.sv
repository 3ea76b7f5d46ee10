module solver_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  output logic [43:0] a_select,
  output logic        a_bypass,
  output logic        a_negate,
  output logic [43:0] b_select,
  output logic        b_bypass,
  output logic        b_root,
  output logic [43:0] c_select,
  output logic        c_bypass,
  output logic [43:0] result_write,
  output logic        delta_valid,
  output logic [2:0]  delta_index,
  output logic        finished,
  output logic        root_first,
  output logic [7:0]  root_write,
  output logic        root_valid,
  output logic [43:0] convert_select,
  output logic        convert_stage,
  output logic [43:0] convert_write
);

  // Entry (row, column) sits at 9j - j(j-1)/2 + row - j for column j, as in solver_registers.
  function automatic int diagonal(input int column);
    return 9 * column - column * (column - 1) / 2;
  endfunction

  function automatic logic [43:0] entry_select(input logic [3:0] row, input logic [2:0] column);
    logic [43:0] selected;
    selected = '0;
    for (int j = 0; j < 8; j++) begin
      for (int i = j; i < 9; i++) begin
        selected[diagonal(j) + i - j] = row == 4'(i) && column == 3'(j);
      end
    end
    return selected;
  endfunction

  localparam logic [1:0] FACTOR_SCALE = 2'd0;
  localparam logic [1:0] FACTOR_UPDATE = 2'd1;
  localparam logic [1:0] FACTOR_LAST = 2'd2;
  localparam logic [1:0] FACTOR_DONE = 2'd3;

  localparam logic [1:0] SCALE_SOLUTION = 2'd0;
  localparam logic [1:0] SCALE_COEFFICIENT = 2'd1;
  localparam logic [1:0] SCALE_DONE = 2'd2;

  logic        running;
  logic [43:0] ready;
  logic [127:0] ready_grid;

  logic        issue_valid;
  logic [3:0]  issue_row;
  logic [2:0]  issue_column;
  logic        issue_root;
  logic        issue_final;

  logic [4:1]  tag_valid;
  logic [3:0]  tag_row [4:1];
  logic [2:0]  tag_column [4:1];
  logic [4:1]  tag_root;
  logic [4:1]  tag_final;

  logic        root_start;
  logic [2:0]  root_column;
  logic [3:1]  root_tag_valid;
  logic [2:0]  root_tag_column [3:1];

  // scoreboard: ready means the entry can be read by an operation issued in the next cycle
  genvar grid_column;
  genvar grid_row;

  generate
    for (grid_row = 0; grid_row < 16; grid_row++) begin : g_grid_row
      for (grid_column = 0; grid_column < 8; grid_column++) begin : g_grid_column
        if (grid_row < 9 && grid_column <= grid_row) begin : g_used
          assign ready_grid[8*grid_row + grid_column] = ready[diagonal(grid_column) + grid_row - grid_column];
        end else begin : g_unused
          assign ready_grid[8*grid_row + grid_column] = 1'b0;
        end
      end
    end
  endgenerate

  // factorization stream: scale column m by its pivot, then update the trailing columns
  logic [1:0] factor_phase;
  logic [2:0] factor_column;
  logic [2:0] factor_target;
  logic [3:0] factor_row;

  logic       factor_valid;
  logic [3:0] factor_a_row;
  logic [2:0] factor_a_column;
  logic [3:0] factor_b_row;
  logic [2:0] factor_b_column;
  logic       factor_c_used;
  logic       factor_negate;
  logic       factor_root;
  logic       factor_final;
  logic       factor_ready;
  logic [3:0] factor_progress;

  always_comb begin
    factor_valid = factor_phase != FACTOR_DONE;
    factor_a_row = factor_row;
    factor_a_column = factor_column;
    factor_b_row = {1'b0, factor_column};
    factor_b_column = factor_column;
    factor_c_used = 1'b0;
    factor_negate = 1'b0;
    factor_root = 1'b0;
    factor_final = 1'b0;
    if (factor_phase == FACTOR_UPDATE) begin
      factor_b_row = {1'b0, factor_target};
      factor_c_used = 1'b1;
      factor_negate = 1'b1;
      factor_root = factor_row == {1'b0, factor_column} + 4'd1;
    end else if (factor_phase == FACTOR_LAST) begin
      factor_a_row = 4'd8;
      factor_final = 1'b1;
    end
  end

  assign factor_ready = ready_grid[{factor_a_row, factor_a_column}]
                     && ready_grid[{factor_b_row, factor_b_column}]
                     && (!factor_c_used || ready_grid[{factor_row, factor_target}]);

  // columns before factor_progress have had every update issued
  assign factor_progress = factor_phase == FACTOR_DONE ? 4'd8 : {1'b0, factor_column};

  // scaling stream: z = y * r for columns 0 to 6, then c[k][i] = L[k][i] * r[i] for k from 7 down
  logic [1:0] scale_phase;
  logic [2:0] scale_row;
  logic [2:0] scale_column;

  logic       scale_valid;
  logic [3:0] scale_a_row;
  logic       scale_ready;
  logic       scale_allowed;

  assign scale_valid = scale_phase != SCALE_DONE;
  assign scale_a_row = scale_phase == SCALE_SOLUTION ? 4'd8 : {1'b0, scale_row};
  assign scale_ready = ready_grid[{scale_a_row, scale_column}] && ready_grid[{1'b0, scale_column, scale_column}];

  // L[k][i] and y[i] are overwritten in place, so every update of column i must have been issued
  assign scale_allowed = factor_progress > {1'b0, scale_column};

  // substitution stream: d[i] -= c[k][i] * delta[k], k from 7 down, i from k-1 down
  logic       solve_valid;
  logic [2:0] solve_row;
  logic [2:0] solve_column;

  logic       solve_ready;
  logic       solve_allowed;
  logic       solve_final;

  assign solve_ready = ready_grid[{1'b0, solve_row, solve_column}]
                    && ready_grid[{4'd8, solve_row}]
                    && ready_grid[{4'd8, solve_column}];

  // The coefficient entry still holds L until the scaling stream has passed it in the same order.
  assign solve_allowed = factor_phase == FACTOR_DONE
                      && (scale_phase == SCALE_DONE
                          || (scale_phase == SCALE_COEFFICIENT
                              && (scale_row < solve_row || (scale_row == solve_row && scale_column < solve_column))));
  assign solve_final = solve_column == solve_row - 3'd1;

  // select the operation issued in the next cycle: factorization first, then substitution, then scaling
  logic       pick_factor;
  logic       pick_scale;
  logic       pick_solve;
  logic       pick;

  assign pick_factor = running && factor_valid && factor_ready;
  assign pick_solve = running && !pick_factor && solve_valid && solve_ready && solve_allowed;
  assign pick_scale = running && !pick_factor && !pick_solve && scale_valid && scale_ready && scale_allowed;
  assign pick = pick_factor || pick_scale || pick_solve;

  logic [3:0] next_a_row;
  logic [2:0] next_a_column;
  logic [3:0] next_b_row;
  logic [2:0] next_b_column;
  logic       next_c_used;
  logic [3:0] next_c_row;
  logic [2:0] next_c_column;
  logic       next_negative;
  logic       next_root;
  logic       next_final;
  logic [3:0] next_dest_row;
  logic [2:0] next_dest_column;
  logic       next_a_bypass;
  logic       next_b_bypass;
  logic       next_b_root;
  logic       next_c_bypass;

  always_comb begin
    next_a_row = factor_a_row;
    next_a_column = factor_a_column;
    next_b_row = factor_b_row;
    next_b_column = factor_b_column;
    next_c_used = factor_c_used;
    next_c_row = factor_row;
    next_c_column = factor_target;
    next_negative = factor_negate;
    next_root = factor_root;
    next_final = factor_final;
    if (pick_solve) begin
      next_a_row = {1'b0, solve_row};
      next_a_column = solve_column;
      next_b_row = 4'd8;
      next_b_column = solve_row;
      next_c_used = 1'b1;
      next_c_row = 4'd8;
      next_c_column = solve_column;
      next_negative = 1'b1;
      next_root = 1'b0;
      next_final = solve_final;
    end else if (pick_scale) begin
      next_a_row = scale_a_row;
      next_a_column = scale_column;
      next_b_row = {1'b0, scale_column};
      next_b_column = scale_column;
      next_c_used = 1'b0;
      next_negative = 1'b0;
      next_root = 1'b0;
      next_final = 1'b0;
    end
    next_dest_row = next_c_used ? next_c_row : next_a_row;
    next_dest_column = next_c_used ? next_c_column : next_a_column;
  end

  // a result leaves the multiply-add in the issue cycle of an operation selected now
  assign next_a_bypass = tag_valid[3] && tag_row[3] == next_a_row && tag_column[3] == next_a_column;
  assign next_b_bypass = tag_valid[3] && tag_row[3] == next_b_row && tag_column[3] == next_b_column;
  assign next_c_bypass = next_c_used && tag_valid[3] && tag_row[3] == next_c_row && tag_column[3] == next_c_column;
  assign next_b_root = root_tag_valid[2] && next_b_row == {1'b0, root_tag_column[2]} && next_b_column == root_tag_column[2];

  // issue register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= pick;
    end
  end

  always_ff @(posedge clk) begin
    a_select <= pick && !next_a_bypass ? entry_select(next_a_row, next_a_column) : '0;
    b_select <= pick && !next_b_bypass && !next_b_root ? entry_select(next_b_row, next_b_column) : '0;
    c_select <= pick && next_c_used && !next_c_bypass ? entry_select(next_c_row, next_c_column) : '0;
    a_bypass <= pick && next_a_bypass;
    b_bypass <= pick && next_b_bypass;
    b_root <= pick && next_b_root;
    c_bypass <= pick && next_c_bypass;
    a_negate <= next_negative;
    issue_row <= next_dest_row;
    issue_column <= next_dest_column;
    issue_root <= next_root;
    issue_final <= next_final;
  end

  // stream counters
  always_ff @(posedge clk) begin
    if (!rst_n || finished) begin
      factor_phase <= FACTOR_SCALE;
      factor_column <= 3'd0;
      factor_target <= 3'd1;
      factor_row <= 4'd1;
    end else if (pick_factor) begin
      case (factor_phase)
        FACTOR_SCALE: begin
          if (factor_row != 4'd8) begin
            factor_row <= factor_row + 4'd1;
          end else if (factor_column == 3'd7) begin
            factor_phase <= FACTOR_LAST;
          end else begin
            factor_phase <= FACTOR_UPDATE;
            factor_target <= factor_column + 3'd1;
            factor_row <= {1'b0, factor_column} + 4'd1;
          end
        end
        FACTOR_UPDATE: begin
          if (factor_row != 4'd8) begin
            factor_row <= factor_row + 4'd1;
          end else if (factor_target != 3'd7) begin
            factor_target <= factor_target + 3'd1;
            factor_row <= {1'b0, factor_target} + 4'd1;
          end else begin
            factor_phase <= FACTOR_SCALE;
            factor_column <= factor_column + 3'd1;
            factor_row <= {1'b0, factor_column} + 4'd2;
          end
        end
        default: begin
          factor_phase <= FACTOR_DONE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || finished) begin
      scale_phase <= SCALE_SOLUTION;
      scale_row <= 3'd7;
      scale_column <= 3'd0;
    end else if (pick_scale) begin
      if (scale_phase == SCALE_SOLUTION) begin
        if (scale_column == 3'd6) begin
          scale_phase <= SCALE_COEFFICIENT;
          scale_row <= 3'd7;
        end else begin
          scale_column <= scale_column + 3'd1;
        end
      end else if (scale_column != 3'd0) begin
        scale_column <= scale_column - 3'd1;
      end else if (scale_row == 3'd1) begin
        scale_phase <= SCALE_DONE;
      end else begin
        scale_row <= scale_row - 3'd1;
        scale_column <= scale_row - 3'd2;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || finished) begin
      solve_valid <= 1'b1;
      solve_row <= 3'd7;
      solve_column <= 3'd6;
    end else if (pick_solve) begin
      if (solve_column != 3'd0) begin
        solve_column <= solve_column - 3'd1;
      end else if (solve_row == 3'd1) begin
        solve_valid <= 1'b0;
      end else begin
        solve_row <= solve_row - 3'd1;
        solve_column <= solve_row - 3'd2;
      end
    end
  end

  // multiply-add pipeline tags: stage 1 to 3 inside the unit, stage 4 holds the result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[3:1], issue_valid};
    end
  end

  always_ff @(posedge clk) begin
    tag_row[1] <= issue_row;
    tag_column[1] <= issue_column;
    tag_root[1] <= issue_root;
    tag_final[1] <= issue_final;
    for (int stage = 2; stage <= 4; stage++) begin
      tag_row[stage] <= tag_row[stage-1];
      tag_column[stage] <= tag_column[stage-1];
      tag_root[stage] <= tag_root[stage-1];
      tag_final[stage] <= tag_final[stage-1];
    end
  end

  assign result_write = tag_valid[4] && !tag_root[4] ? entry_select(tag_row[4], tag_column[4]) : '0;
  assign delta_valid = tag_valid[4] && tag_final[4];
  assign delta_index = tag_column[4];
  assign finished = delta_valid && tag_column[4] == 3'd0;

  // reciprocal square root: the first pivot comes from conversion, the others from the last update
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      root_tag_valid <= '0;
    end else begin
      root_tag_valid <= {root_tag_valid[2:1], root_start};
    end
  end

  assign root_first = start;
  assign root_start = start || (tag_valid[4] && tag_root[4]);
  assign root_column = start ? 3'd0 : tag_column[4];

  always_ff @(posedge clk) begin
    root_tag_column[1] <= root_column;
    root_tag_column[2] <= root_tag_column[1];
    root_tag_column[3] <= root_tag_column[2];
  end

  assign root_write = root_tag_valid[3] ? 8'(1 << root_tag_column[3]) : '0;
  assign root_valid = root_tag_valid[3];

  // conversion of entries 1 to 43, one a cycle: select, convert, write
  logic       converting;
  logic [5:0] convert_index;
  logic       convert_active;
  logic [5:0] convert_stage_index;
  logic       convert_write_valid;
  logic [5:0] convert_write_index;

  assign convert_active = start || converting;
  assign convert_select = convert_active ? 44'(1) << convert_index : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      converting <= 1'b0;
      convert_index <= 6'd1;
      convert_stage <= 1'b0;
      convert_write_valid <= 1'b0;
    end else begin
      convert_stage <= convert_active;
      convert_write_valid <= convert_stage;
      if (convert_active) begin
        converting <= convert_index != 6'd43;
        convert_index <= convert_index == 6'd43 ? 6'd1 : convert_index + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    convert_stage_index <= convert_index;
    convert_write_index <= convert_stage_index;
  end

  assign convert_write = convert_write_valid ? 44'(1) << convert_write_index : '0;

  // scoreboard update
  logic [43:0] ready_set;
  logic [43:0] ready_clear;

  always_comb begin
    ready_set = convert_stage ? 44'(1) << convert_stage_index : '0;
    if (tag_valid[2] && !tag_root[2]) begin
      ready_set = ready_set | entry_select(tag_row[2], tag_column[2]);
    end
    if (root_tag_valid[1]) begin
      ready_set = ready_set | entry_select({1'b0, root_tag_column[1]}, root_tag_column[1]);
    end
    ready_clear = pick ? entry_select(next_dest_row, next_dest_column) : '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || finished) begin
      ready <= '0;
      running <= 1'b0;
    end else begin
      ready <= (ready & ~ready_clear) | ready_set;
      running <= running || start;
    end
  end

endmodule
