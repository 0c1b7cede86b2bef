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
  input  logic             fdb_learn_grant,
  input  logic             flush_busy,
  input  logic             flush_done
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

  // learn slots and their order
  localparam int ORDER_DEPTH = 6;
  logic [2:0]        learn_counted;
  logic [2:0]        learn_take;
  logic [1:0]        learn_index;
  logic [2:0]        learn_allowed;
  logic [2:0]        learn_keep;
  logic [2:0]        slot_load;
  logic [2:0]        slot_valid;
  logic [2:0][47:0]  slot_address;
  logic [ORDER_DEPTH-1:0][1:0] order_port;
  logic [ORDER_DEPTH-1:0][1:0] order_shifted;
  logic [2:0]        order_count;
  logic [2:0]        order_left;
  logic [2:0]        order_count_next;
  logic [2:0]        held_count;
  logic [1:0]        head;
  logic              head_ready;
  logic              order_push;
  logic              order_pop;
  logic              discard;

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

  // Every port keeps its oldest waiting learn in its slot and the next one in its
  // bridge. order_port lists the waiting learns by port in the order that they were
  // made, and its head is the request to the database.
  fwd_arbiter u_learn_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .open    (1'b1),
    .request (learn_req & ~learn_counted),
    .grant   (learn_take),
    .index   (learn_index)
  );

  for (genvar p = 0; p < PORTS; p++) begin : g_learn
    assign learn_allowed[p] = cfg_learn_en & cfg_port_en[p] & ~blocked[p] & ~learn_sa[p][40];
    assign learn_keep[p] = learn_take[p] & learn_allowed[p];
    assign slot_load[p] = learn_req[p] & (learn_counted[p] | learn_keep[p]) & ~slot_valid[p];
    assign learn_ack[p] = (learn_take[p] & ~learn_allowed[p]) | slot_load[p];
  end

  // count the learns made, and load a slot as soon as it is free
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      learn_counted <= '0;
      slot_valid <= '0;
      slot_address <= '0;
    end else begin
      learn_counted <= (learn_counted | learn_keep) & ~slot_load;
      for (int p = 0; p < PORTS; p++) begin
        if (slot_load[p]) begin
          slot_valid[p] <= 1'b1;
          slot_address[p] <= learn_sa[p];
        end else if (order_pop && head == 2'(p)) begin
          slot_valid[p] <= 1'b0;
        end
      end
    end
  end

  // The learns that waited through a flush are the held ones. A flush that is
  // requested before they are applied discards them, because it would clear them,
  // and so the waits of two flushes never add up.
  assign head = order_port[0];
  assign head_ready = (order_count != 3'd0) & slot_valid[head];
  assign discard = flush_busy & (held_count != 3'd0) & head_ready;
  assign order_push = |learn_keep;
  assign order_pop = fdb_learn_grant | discard;
  assign order_left = order_count - {2'b0, order_pop};
  assign order_count_next = order_left + {2'b0, order_push};

  always_comb begin
    for (int i = 0; i < ORDER_DEPTH; i++) begin
      order_shifted[i] = order_pop && i + 1 < ORDER_DEPTH ? order_port[(i + 1) % ORDER_DEPTH] : order_port[i];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order_port <= '0;
      order_count <= '0;
      held_count <= '0;
    end else begin
      for (int i = 0; i < ORDER_DEPTH; i++) begin
        order_port[i] <= order_push && order_left == 3'(i) ? learn_index : order_shifted[i];
      end
      order_count <= order_count_next;
      if (flush_done) begin
        held_count <= order_count_next;
      end else if (order_pop && held_count != 3'd0) begin
        held_count <= held_count - 3'd1;
      end
    end
  end

  assign fdb_learn_req = head_ready;
  assign fdb_learn_address = slot_address[head];
  assign fdb_learn_port = head;

  // keep the gated clock running while any register can change
  assign en = |lu_req | |learn_req | |hdr_w3_valid | fdb_lu_req | lookup_wait | (order_count != 3'd0) | |dec_valid | |prio_valid;

endmodule
