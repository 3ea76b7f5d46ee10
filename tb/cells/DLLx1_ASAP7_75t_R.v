module DLLx1_ASAP7_75t_R (
  output reg Q,
  input      CLK,
  input      D
);

  always @(CLK or D) begin
    if (!CLK) begin
      Q = D;
    end
  end

endmodule
