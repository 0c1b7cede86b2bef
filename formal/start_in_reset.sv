// Reset at the start of a proof
// Holds reset_n low until the first rising edge of clk.
module start_in_reset (
  input  logic clk,
  input  logic reset_n
);

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!reset_n);
    end
  end

endmodule
