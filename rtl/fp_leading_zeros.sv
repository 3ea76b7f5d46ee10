module fp_leading_zeros #(
  parameter int WIDTH = 76,
  parameter int LEVELS = $clog2(WIDTH + 1)
) (
  input  logic [WIDTH-1:0]  value,
  output logic [LEVELS-1:0] count
);

  // The value is padded below with ones, so a zero value counts exactly WIDTH. Level l of the
  // tree holds, for each group of 2^l bits, whether it has a one and the zeros above its first one.
  localparam int PADDED = 1 << LEVELS;

  genvar level;
  genvar node;

  generate
    for (level = 0; level <= LEVELS; level++) begin : g_level
      logic [(PADDED >> level)-1:0]         found;
      logic [(PADDED >> level)*LEVELS-1:0]  zeros;

      if (level == 0) begin : g_leaf
        assign found = {value, {(PADDED - WIDTH){1'b1}}};
        assign zeros = '0;
      end else begin : g_node
        for (node = 0; node < (PADDED >> level); node++) begin : g_pair
          logic                high;
          logic [LEVELS-1:0]   high_zeros;
          logic [LEVELS-1:0]   low_zeros;

          assign high = g_level[level-1].found[2*node+1];
          assign high_zeros = g_level[level-1].zeros[(2*node+1)*LEVELS +: LEVELS];
          assign low_zeros = g_level[level-1].zeros[2*node*LEVELS +: LEVELS];
          assign found[node] = high || g_level[level-1].found[2*node];
          assign zeros[node*LEVELS +: LEVELS] = high ? high_zeros : (low_zeros | LEVELS'(1 << (level - 1)));
        end
      end
    end
  endgenerate

  assign count = g_level[LEVELS].zeros[LEVELS-1:0];

endmodule
