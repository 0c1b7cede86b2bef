// Port B word 3 hand-over proof
// Port B's bridge passes word 3 to the forward engine in the first cycle after
// its receive register takes it, and never in a cycle in which the MAC hands
// over the next word (ce && mac_rx_valid). This harness proves that the second
// case can't arise: whenever the bridge is in a frame, decided, word 3 not yet
// passed and word 3 in its register, no word is being handed over. The real
// reset unit, clock unit, RMII MAC and bridge run from free line and reset
// inputs. The forward engine is replaced by free inputs, with one assumption
// that decision_latency.sv proves: the bridge waits fewer than DECISION_LIMIT
// cycles for a decision. The proof starts in power-on reset.
module word3_handover #(
  parameter int DECISION_LIMIT = 24
) (
  input  logic        por_n,
  input  logic        rst_n,
  input  logic [1:0]  rxd,
  input  logic        crs_dv,
  input  logic        rx_er,
  input  logic        ready,
  input  logic        lu_ack,
  input  logic        dec_valid,
  input  logic [2:0]  dec_mask,
  input  logic [1:0]  dec_class,
  input  logic        prio_valid,
  input  logic        prio_high,
  input  logic        learn_ack,
  input  logic        admit_grant,
  input  logic        admit_deny,
  input  logic [6:0]  admit_cell,
  input  logic [2:0]  admit_direct,
  input  logic        write_grant,
  input  logic        queue_head_valid,
  input  logic        queue_head_high,
  input  logic [6:0]  queue_head_cell,
  input  logic        egress_start,
  input  logic        read_issue,
  input  logic        read_valid,
  input  logic [31:0] read_data,
  input  logic        read_last,
  input  logic [1:0]  read_nbytes,
  input  logic        read_bad
);

  import gabbro_pkg::*;

  // resets and clocks
  logic       clk_core;
  logic       core_rst_n;
  logic       rmii_rst_n;
  logic       clk_rmii;
  logic       ce_rmii;
  logic       load_rmii;
  logic [2:0] en_port_rx;
  logic [2:0] en_port_tx;
  logic [2:0] en_mac_rx;
  logic [2:0] en_mac_tx;
  logic [2:0] gclk_port_rx;
  logic [2:0] gclk_port_tx;
  logic [2:0] gclk_mac_rx;
  logic [2:0] gclk_mac_tx;

  // MAC to bridge
  logic        mac_rx_enable;
  logic [31:0] mac_rx_word;
  logic        mac_rx_valid;
  logic        mac_rx_sof;
  logic        mac_rx_eof;
  logic [1:0]  mac_rx_nbytes;
  logic        mac_rx_fcs_ok;
  logic        mac_rx_er_seen;
  logic        mac_rx_active;
  logic [31:0] mac_tx_word;
  logic        mac_tx_valid;
  logic        mac_tx_last;
  logic [1:0]  mac_tx_nbytes;
  logic        mac_tx_stomp;
  logic        mac_tx_take;
  logic        mac_tx_busy;
  logic [1:0]  txd;
  logic        tx_en;

  // bridge outputs
  logic        lu_req;
  logic        hdr_w3_valid;

  proof_clocks u_clocks (
    .por_n        (por_n),
    .rst_n        (rst_n),
    .en_fdb       (1'b0),
    .en_fwd       (1'b0),
    .en_port_rx   (en_port_rx),
    .en_port_tx   (en_port_tx),
    .en_mac_rx    (en_mac_rx),
    .en_mac_tx    (en_mac_tx),
    .clk_core     (clk_core),
    .core_rst_n   (core_rst_n),
    .rmii_rst_n   (rmii_rst_n),
    .clk_rmii     (clk_rmii),
    .ce_rmii      (ce_rmii),
    .ce_mii       (),
    .load_rmii    (load_rmii),
    .load_mii     (),
    .gclk_fdb     (),
    .gclk_fwd     (),
    .gclk_port_rx (gclk_port_rx),
    .gclk_port_tx (gclk_port_tx),
    .gclk_mac_rx  (gclk_mac_rx),
    .gclk_mac_tx  (gclk_mac_tx)
  );

  assign en_port_rx[0] = 1'b0;
  assign en_port_rx[2] = 1'b0;
  assign en_port_tx[0] = 1'b0;
  assign en_port_tx[2] = 1'b0;
  assign en_mac_rx[0] = 1'b0;
  assign en_mac_rx[2] = 1'b0;
  assign en_mac_tx[0] = 1'b0;
  assign en_mac_tx[2] = 1'b0;

  rmii_mac u_mac_b (
    .clk        (clk_rmii),
    .clk_rx     (gclk_mac_rx[PORT_B]),
    .clk_tx     (gclk_mac_tx[PORT_B]),
    .rst_n      (rmii_rst_n),
    .rxd        (rxd),
    .crs_dv     (crs_dv),
    .rx_er      (rx_er),
    .txd        (txd),
    .tx_en      (tx_en),
    .rx_enable  (mac_rx_enable),
    .rx_word    (mac_rx_word),
    .rx_valid   (mac_rx_valid),
    .rx_sof     (mac_rx_sof),
    .rx_eof     (mac_rx_eof),
    .rx_nbytes  (mac_rx_nbytes),
    .rx_fcs_ok  (mac_rx_fcs_ok),
    .rx_er_seen (mac_rx_er_seen),
    .rx_active  (mac_rx_active),
    .tx_word    (mac_tx_word),
    .tx_valid   (mac_tx_valid),
    .tx_last    (mac_tx_last),
    .tx_nbytes  (mac_tx_nbytes),
    .tx_stomp   (mac_tx_stomp),
    .tx_take    (mac_tx_take),
    .tx_busy    (mac_tx_busy),
    .en_rx      (en_mac_rx[PORT_B]),
    .en_tx      (en_mac_tx[PORT_B])
  );

  port_bridge #(
    .PORT (PORT_B)
  ) u_port_b (
    .clk_rx          (gclk_port_rx[PORT_B]),
    .clk_tx          (gclk_port_tx[PORT_B]),
    .rst_n           (core_rst_n),
    .ce              (ce_rmii),
    .load            (load_rmii),
    .ready           (ready),
    .en_rx           (en_port_rx[PORT_B]),
    .en_tx           (en_port_tx[PORT_B]),
    .mac_rx_enable   (mac_rx_enable),
    .mac_rx_word     (mac_rx_word),
    .mac_rx_valid    (mac_rx_valid),
    .mac_rx_sof      (mac_rx_sof),
    .mac_rx_eof      (mac_rx_eof),
    .mac_rx_nbytes   (mac_rx_nbytes),
    .mac_rx_fcs_ok   (mac_rx_fcs_ok),
    .mac_rx_er_seen  (mac_rx_er_seen),
    .mac_rx_active   (mac_rx_active),
    .mac_tx_word     (mac_tx_word),
    .mac_tx_valid    (mac_tx_valid),
    .mac_tx_last     (mac_tx_last),
    .mac_tx_nbytes   (mac_tx_nbytes),
    .mac_tx_stomp    (mac_tx_stomp),
    .mac_tx_take     (mac_tx_take),
    .lu_req          (lu_req),
    .lu_da           (),
    .lu_ack          (lu_ack),
    .dec_valid       (dec_valid),
    .dec_mask        (dec_mask),
    .dec_class       (dec_class),
    .hdr_w3_valid    (hdr_w3_valid),
    .hdr_w3          (),
    .prio_valid      (prio_valid),
    .prio_high       (prio_high),
    .learn_req       (),
    .learn_sa        (),
    .learn_ack       (learn_ack),
    .admit_req       (),
    .admit_mask      (),
    .admit_mrp       (),
    .admit_grant     (admit_grant),
    .admit_deny      (admit_deny),
    .admit_cell      (admit_cell),
    .admit_direct    (admit_direct),
    .write_req       (),
    .write_data      (),
    .write_last      (),
    .write_nbytes    (),
    .write_bad       (),
    .write_grant     (write_grant),
    .enq_port        (),
    .enq_high        (),
    .enq_release     (),
    .enq_cell        (),
    .queue_head_valid(queue_head_valid),
    .queue_head_high (queue_head_high),
    .queue_head_cell (queue_head_cell),
    .deq_high        (),
    .deq_low         (),
    .egress_start    (egress_start),
    .egress_idle     (),
    .read_start      (),
    .read_start_cell (),
    .read_req        (),
    .read_issue      (read_issue),
    .read_valid      (read_valid),
    .read_data       (read_data),
    .read_last       (read_last),
    .read_nbytes     (read_nbytes),
    .read_bad        (read_bad),
    .ring_rx_valid   (),
    .ring_rx_index   (),
    .ring_rx_word    (),
    .ring_rx_end     (),
    .ring_rx_good    (),
    .st_rx_frame     (),
    .st_rx_octets    (),
    .st_rx_error     (),
    .st_rx_drop      (),
    .drop_event      (),
    .st_tx_frame     (),
    .st_tx_octets    ()
  );

  // Keep the database ready flag as the design does: it rises once after the
  // init pass and falls only with the core reset.
  logic ready_seen;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ready_seen <= 1'b0;
    end else begin
      ready_seen <= ready;
    end
  end

  always_comb begin
    if (core_rst_n && ready_seen) begin
      assume (ready);
    end
  end

  // Let the forward engine acknowledge only a request that is up, and
  // decide within DECISION_LIMIT cycles.
  always_comb begin
    assume (!lu_ack || lu_req);
  end

  decision_bound #(
    .LIMIT (DECISION_LIMIT),
    .CHECK (1'b0)
  ) u_bound (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .decision_wait (u_port_b.decision_wait)
  );

  // No word is handed over while word 3 waits to be passed.
  always_comb begin
    if (core_rst_n) begin
      assert (!(u_port_b.in_frame && u_port_b.decided && !u_port_b.w3_sent && u_port_b.rx_index == 9'd3
                && ce_rmii && mac_rx_valid));
    end
  end

endmodule
