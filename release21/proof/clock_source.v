module clock_source (
  input  wire run,
  output reg  clk
);

  initial clk = 1'b0;

  // one phase per solver step, or a pause where run is low
  always @($global_clock) begin
    if (run) begin
      clk <= !clk;
    end
  end

endmodule
