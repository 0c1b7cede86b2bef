// Forward engine
module forward_engine
  import gabbro_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  output logic             en,

  input  logic [2:0]       cfg_port_en,
  input  logic [1:0]       cfg_role,
  input  logic             cfg_learn_en,
  input  logic [1:0]       ring_blocked,

  input  logic [2:0]       lu_req,
  input  logic [2:0][47:0] lu_da,
  output logic [2:0]       lu_ack,
  output logic [2:0]       dec_valid,
  output logic [2:0][2:0]  dec_mask,
  output logic [2:0][1:0]  dec_class,
  input  logic [2:0]       hdr_w3_valid,
  input  logic [2:0][31:0] hdr_w3,
  output logic [2:0]       prio_valid,
  output logic [2:0]       prio_high,
  input  logic [2:0]       learn_req,
  input  logic [2:0][47:0] learn_sa,
  output logic [2:0]       learn_ack,

  output logic             fdb_lu_req,
  output logic [47:0]      fdb_lu_address,
  input  logic             fdb_lu_grant,
  input  logic             fdb_lu_valid,
  input  logic             fdb_lu_hit,
  input  logic [2:0]       fdb_lu_mask,
  output logic             fdb_learn_req,
  output logic [47:0]      fdb_learn_address,
  output logic [1:0]       fdb_learn_port,
  input  logic             fdb_learn_grant
);

  // lookup arbitration
  logic        lookup_open;
  logic [1:0]  lookup_index;
  logic [47:0] lookup_da;
  logic [1:0]  lookup_da_class;
  logic        lookup_wait;
  logic [1:0]  lookup_port;
  logic [1:0]  lookup_class;

  // decision
  logic        ring_role;
  logic        mrp_frame;
  logic [2:0]  ingress;
  logic [2:0]  blocked;
  logic        ingress_open;
  logic [2:0]  reach;
  logic [2:0]  ordinary_mask;
  logic [2:0]  mrp_mask;
  logic [2:0]  decision_mask;
  logic [2:0]  decision_mask_q;
  logic [1:0]  decision_class_q;
  logic [2:0]  port_mrp;
  logic [2:0]  tagged_high;

  // learn arbitration and queue
  localparam int LEARN_DEPTH = 3;
  logic        learn_open;
  logic [1:0]  learn_index;
  logic [47:0] learn_address;
  logic        learn_allowed;
  logic        learn_push;
  logic        learn_pop;
  logic [LEARN_DEPTH-1:0]        learn_valid;
  logic [LEARN_DEPTH-1:0][49:0]  learn_entry;
  logic [LEARN_DEPTH-1:0]        shifted_valid;
  logic [LEARN_DEPTH-1:0][49:0]  shifted_entry;
  logic [LEARN_DEPTH-1:0]        learn_load;

  assign blocked = {1'b0, ring_blocked};

  // take one lookup at a time
  assign lookup_open = ~fdb_lu_req & (~lookup_wait | fdb_lu_valid);

  fwd_arbiter u_lookup_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .open    (lookup_open),
    .request (lu_req),
    .grant   (lu_ack),
    .index   (lookup_index)
  );

  assign lookup_da = ({48{lu_ack[0]}} & lu_da[0]) | ({48{lu_ack[1]}} & lu_da[1]) | ({48{lu_ack[2]}} & lu_da[2]);

  // class from the destination address
  always_comb begin
    if (lookup_da == MRP_TEST_DA) begin
      lookup_da_class = CLASS_MRP_TEST;
    end else if (lookup_da == MRP_CONTROL_DA) begin
      lookup_da_class = CLASS_MRP_CONTROL;
    end else begin
      lookup_da_class = CLASS_ORDINARY;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fdb_lu_req <= 1'b0;
      fdb_lu_address <= '0;
      lookup_wait <= 1'b0;
      lookup_port <= '0;
      lookup_class <= CLASS_ORDINARY;
    end else begin
      if (|lu_ack) begin
        fdb_lu_req <= 1'b1;
        fdb_lu_address <= lookup_da;
        lookup_port <= lookup_index;
        lookup_class <= lookup_da_class;
      end else if (fdb_lu_grant) begin
        fdb_lu_req <= 1'b0;
      end
      if (fdb_lu_grant) begin
        lookup_wait <= 1'b1;
      end else if (fdb_lu_valid) begin
        lookup_wait <= 1'b0;
      end
    end
  end

  // build the destination mask
  assign ring_role = (cfg_role == ROLE_CLIENT) | (cfg_role == ROLE_MANAGER);
  assign mrp_frame = ring_role & (lookup_class != CLASS_ORDINARY);
  assign ingress = 3'(1 << lookup_port);
  assign ingress_open = |(ingress & cfg_port_en & ~blocked);
  assign reach = fdb_lu_hit ? fdb_lu_mask : 3'b111;
  assign ordinary_mask = reach & ~ingress & cfg_port_en & ~blocked & {3{ingress_open}};

  // A client passes MRP frames to the other ring port even while that port
  // is blocked, and a manager consumes them.
  assign mrp_mask = {1'b0, ingress[0], ingress[1]} & cfg_port_en & {3{|(ingress & cfg_port_en)}} & {3{cfg_role == ROLE_CLIENT}};
  assign decision_mask = mrp_frame ? mrp_mask : ordinary_mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid <= '0;
      decision_mask_q <= '0;
      decision_class_q <= CLASS_ORDINARY;
      port_mrp <= '0;
    end else begin
      dec_valid <= 3'(1 << lookup_port) & {3{fdb_lu_valid}};
      if (fdb_lu_valid) begin
        decision_mask_q <= decision_mask;
        decision_class_q <= mrp_frame ? lookup_class : CLASS_ORDINARY;
        port_mrp[lookup_port] <= mrp_frame;
      end
    end
  end

  // One decision register serves all ports, since only one lookup is in
  // flight and the data is read only with its port's dec_valid.
  for (genvar p = 0; p < PORTS; p++) begin : g_decision
    assign dec_mask[p] = decision_mask_q;
    assign dec_class[p] = decision_class_q;
  end

  // queue priority from word 3
  for (genvar p = 0; p < PORTS; p++) begin : g_priority
    assign tagged_high[p] = (hdr_w3[p][7:0] == 8'h81) & (hdr_w3[p][15:8] == 8'h00) & hdr_w3[p][23];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prio_valid <= '0;
      prio_high <= '0;
    end else begin
      prio_valid <= hdr_w3_valid;
      for (int p = 0; p < PORTS; p++) begin
        if (hdr_w3_valid[p]) begin
          prio_high[p] <= port_mrp[p] | tagged_high[p];
        end
      end
    end
  end

  // Queue learns in the order taken. The database takes none during a flush, and a flush
  // of two passes outlasts the gap between two frames of one port.
  assign learn_open = ~learn_valid[LEARN_DEPTH-1] | fdb_learn_grant;

  fwd_arbiter u_learn_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .open    (learn_open),
    .request (learn_req),
    .grant   (learn_ack),
    .index   (learn_index)
  );

  assign learn_address = ({48{learn_ack[0]}} & learn_sa[0]) | ({48{learn_ack[1]}} & learn_sa[1]) | ({48{learn_ack[2]}} & learn_sa[2]);
  assign learn_allowed = cfg_learn_en & |(learn_ack & cfg_port_en & ~blocked) & ~learn_address[40];
  assign learn_push = |learn_ack & learn_allowed;
  assign learn_pop = fdb_learn_grant;

  // shift the queue on a grant, then fill the first free entry
  always_comb begin
    for (int i = 0; i < LEARN_DEPTH; i++) begin
      if (learn_pop) begin
        shifted_valid[i] = i + 1 < LEARN_DEPTH ? learn_valid[(i + 1) % LEARN_DEPTH] : 1'b0;
        shifted_entry[i] = learn_entry[(i + 1) % LEARN_DEPTH];
      end else begin
        shifted_valid[i] = learn_valid[i];
        shifted_entry[i] = learn_entry[i];
      end
      learn_load[i] = learn_push & ~shifted_valid[i] & (i == 0 || shifted_valid[(i + LEARN_DEPTH - 1) % LEARN_DEPTH]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      learn_valid <= '0;
      learn_entry <= '0;
    end else begin
      for (int i = 0; i < LEARN_DEPTH; i++) begin
        learn_valid[i] <= shifted_valid[i] | learn_load[i];
        if (learn_load[i]) begin
          learn_entry[i] <= {learn_index, learn_address};
        end else if (learn_pop) begin
          learn_entry[i] <= shifted_entry[i];
        end
      end
    end
  end

  assign fdb_learn_req = learn_valid[0];
  assign {fdb_learn_port, fdb_learn_address} = learn_entry[0];

  // keep the gated clock running while any register can change
  assign en = |lu_req | |learn_req | |hdr_w3_valid | fdb_lu_req | lookup_wait | fdb_learn_req | |dec_valid | |prio_valid;

endmodule
