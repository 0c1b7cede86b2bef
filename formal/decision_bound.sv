// Decision wait bound
// A bridge waits fewer than LIMIT cycles for its decision.
// decision_latency.sv asserts this, and word3_handover.sv assumes it.
module decision_bound #(
  parameter int LIMIT = 24,
  parameter bit CHECK = 1'b1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic decision_wait
);

  logic [6:0] waited;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waited <= '0;
    end else if (!decision_wait) begin
      waited <= '0;
    end else if (waited != '1) begin
      waited <= waited + 7'd1;
    end
  end

  always_comb begin
    if (CHECK) begin
      assert (waited < 7'(LIMIT));
    end else begin
      assume (waited < 7'(LIMIT));
    end
  end

endmodule
