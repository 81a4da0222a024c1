// Free-running clock for the proofs, with one edge at every solver step.
module formal_clock (
  output reg clk
);

  always @($global_clock) begin
    clk <= !clk;
  end

endmodule
