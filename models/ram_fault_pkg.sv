package ram_fault_pkg;

  // stuck-at fault for the macro models, set by the testbench
  bit          enable = 1'b0;
  string       target = "";
  int unsigned address = 0;
  int unsigned bit_index = 0;
  bit          stuck_value = 1'b0;

  function automatic bit path_matches(string path);
    int n;
    int m;
    n = path.len();
    m = target.len();
    if (!enable || m == 0 || m > n) begin
      return 1'b0;
    end
    for (int i = 0; i + m <= n; i++) begin
      if (path.substr(i, i + m - 1) == target) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

endpackage
