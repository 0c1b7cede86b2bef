// Database lookup timing
// What the forward engine may rely on from the database: a request that is up
// while the database is ready is granted within 2 cycles, the result follows
// its grant by exactly 3 cycles, and ready stays high until the core reset.
// database_lookup.sv asserts these on the database, and decision_latency.sv
// assumes them.
module lookup_timing #(
  parameter bit CHECK = 1'b1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic lu_req,
  input  logic lu_grant,
  input  logic lu_valid,
  input  logic ready
);

  logic [1:0] starved;
  logic [2:0] granted;
  logic       ready_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      starved <= '0;
      granted <= '0;
      ready_seen <= 1'b0;
    end else begin
      starved <= (lu_req && ready && !lu_grant && starved != '1) ? starved + 2'd1 : 2'd0;
      granted <= {granted[1:0], lu_grant};
      ready_seen <= ready;
    end
  end

  always_comb begin
    if (rst_n) begin
      if (CHECK) begin
        assert (!lu_grant || lu_req);
        assert (starved < 2'd2);
        assert (lu_valid == granted[2]);
        assert (!ready_seen || ready);
      end else begin
        assume (!lu_grant || lu_req);
        assume (starved < 2'd2);
        assume (lu_valid == granted[2]);
        assume (!ready_seen || ready);
      end
    end
  end

endmodule
