module step_flop (
  input  wire d,
  output reg  q
);

  initial q = 1'b0;

  // the value of the solver step before
  always @($global_clock) begin
    q <= d;
  end

endmodule
