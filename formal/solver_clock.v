// Root clock for multiclock proofs
// One edge of clk for every step of the solver.
module solver_clock (
  output reg clk
);
  initial clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end
endmodule
