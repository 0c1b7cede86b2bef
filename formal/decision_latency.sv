// Decision latency proof
// Every port bridge gets its forwarding decision in fewer than DECISION_LIMIT
// cycles after it asks, which word3_handover.sv assumes for port B. The real
// forward engine runs from free inputs on clk_core, with its root gate left
// open, and each step of the solver is one clock cycle. Each bridge is
// reduced to the two registers that it sets when word 1 arrives, the lookup
// request and the wait for the decision, with the same updates as in the
// bridge. Word 1 may arrive in any cycle once the database is ready, since no
// MAC takes a frame before, but no sooner than 32 cycles after the last one.
// The database is replaced by free outputs that keep lookup_timing, which
// database_lookup.sv proves on it.
module decision_latency #(
  parameter int DECISION_LIMIT = 24
) (
  input  logic             clk_core,
  input  logic             rst_n,

  // bridges
  input  logic [2:0]       word1,
  input  logic [2:0][47:0] lu_da,
  input  logic [2:0]       hdr_w3_valid,
  input  logic [2:0][31:0] hdr_w3,
  input  logic [2:0]       learn_req,
  input  logic [2:0][47:0] learn_sa,

  // registers and ring manager
  input  logic [2:0]       cfg_port_en,
  input  logic [1:0]       cfg_role,
  input  logic             cfg_learn_en,
  input  logic [1:0]       ring_blocked,

  // database
  input  logic             fdb_lu_grant,
  input  logic             fdb_lu_valid,
  input  logic             fdb_lu_hit,
  input  logic [2:0]       fdb_lu_mask,
  input  logic             fdb_learn_grant,
  input  logic             fdb_flush_busy,
  input  logic             fdb_flush_done,
  input  logic             fdb_ready
);

  logic core_rst_n;

  // bridges and forward engine
  logic [2:0]       lu_req;
  logic [2:0]       decision_wait;
  logic [2:0]       lu_ack;
  logic [2:0]       dec_valid;
  logic [2:0][2:0]  dec_mask;
  logic [2:0][1:0]  dec_class;
  logic [2:0]       prio_valid;
  logic [2:0]       prio_high;
  logic [2:0]       learn_ack;

  // requests to the database
  logic        fdb_lu_req;
  logic [47:0] fdb_lu_address;
  logic        fdb_learn_req;
  logic [47:0] fdb_learn_address;
  logic [1:0]  fdb_learn_port;

  // start in reset
  start_in_reset u_start (
    .clk     (clk_core),
    .reset_n (rst_n)
  );

  assign core_rst_n = rst_n;

  // lookup request and decision wait of each bridge
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lu_req <= '0;
      decision_wait <= '0;
    end else begin
      for (int p = 0; p < 3; p++) begin
        if (lu_ack[p]) begin
          lu_req[p] <= 1'b0;
        end
        if (dec_valid[p]) begin
          decision_wait[p] <= 1'b0;
        end
        if (word1[p]) begin
          lu_req[p] <= 1'b1;
          decision_wait[p] <= 1'b1;
        end
      end
    end
  end

  forward_engine u_fwd (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .en                (),
    .cfg_port_en       (cfg_port_en),
    .cfg_role          (cfg_role),
    .cfg_learn_en      (cfg_learn_en),
    .ring_blocked      (ring_blocked),
    .lu_req            (lu_req),
    .lu_da             (lu_da),
    .lu_ack            (lu_ack),
    .dec_valid         (dec_valid),
    .dec_mask          (dec_mask),
    .dec_class         (dec_class),
    .hdr_w3_valid      (hdr_w3_valid),
    .hdr_w3            (hdr_w3),
    .prio_valid        (prio_valid),
    .prio_high         (prio_high),
    .learn_req         (learn_req),
    .learn_sa          (learn_sa),
    .learn_ack         (learn_ack),
    .fdb_lu_req        (fdb_lu_req),
    .fdb_lu_address    (fdb_lu_address),
    .fdb_lu_grant      (fdb_lu_grant),
    .fdb_lu_valid      (fdb_lu_valid),
    .fdb_lu_hit        (fdb_lu_hit),
    .fdb_lu_mask       (fdb_lu_mask),
    .fdb_learn_req     (fdb_learn_req),
    .fdb_learn_address (fdb_learn_address),
    .fdb_learn_port    (fdb_learn_port),
    .fdb_learn_grant   (fdb_learn_grant),
    .flush_busy        (fdb_flush_busy),
    .flush_done        (fdb_flush_done)
  );

  lookup_timing #(
    .CHECK (1'b0)
  ) u_timing (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .lu_req   (fdb_lu_req),
    .lu_grant (fdb_lu_grant),
    .lu_valid (fdb_lu_valid),
    .ready    (fdb_ready)
  );

  // Frames arrive only once the database is ready. Word 1 of a port comes at
  // most once in 32 cycles, which is safe because a frame with a word 1 takes
  // at least 13 bytes on the line and a byte takes 8 cycles.
  logic [2:0][6:0] since_word1;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      since_word1 <= '1;
    end else begin
      for (int p = 0; p < 3; p++) begin
        if (word1[p]) begin
          since_word1[p] <= '0;
        end else if (since_word1[p] != '1) begin
          since_word1[p] <= since_word1[p] + 7'd1;
        end
      end
    end
  end

  always_comb begin
    assume (!word1 || fdb_ready);
    for (int p = 0; p < 3; p++) begin
      assume (!word1[p] || since_word1[p] >= 7'd32);
    end
  end

  // No bridge waits DECISION_LIMIT cycles.
  for (genvar p = 0; p < 3; p++) begin : g_bound
    decision_bound #(
      .LIMIT (DECISION_LIMIT),
      .CHECK (1'b1)
    ) u_bound (
      .clk           (clk_core),
      .rst_n         (core_rst_n),
      .decision_wait (decision_wait[p])
    );
  end

endmodule
