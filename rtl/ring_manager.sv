// MRP ring manager
module ring_manager (
  input  logic             clk,
  input  logic             clk_builder,
  input  logic             rst_n,
  output logic             en_builder,
  input  logic             ready,
  input  logic [1:0]       cfg_role,
  input  logic [2:0]       cfg_port_en,
  input  logic [23:0]      cfg_test_interval,
  input  logic [3:0]       cfg_test_max,
  input  logic [15:0]      cfg_prio,
  input  logic [47:0]      cfg_mac,
  output logic [1:0]       ring_blocked,
  output logic             ring_closed,
  output logic             flush_req,
  output logic             rm_tx_req,
  output logic [1:0]       rm_tx_mask,
  input  logic [3:0]       rm_tx_index,
  output logic [31:0]      rm_tx_word,
  input  logic             rm_tx_done,
  input  logic             rm_tx_refused,
  input  logic [1:0]       rm_tx_room,
  input  logic [1:0]       ring_rx_valid,
  input  logic [1:0][8:0]  ring_rx_index,
  input  logic [1:0][31:0] ring_rx_word,
  input  logic [1:0]       ring_rx_end,
  input  logic [1:0]       ring_rx_good,
  output logic             ev_ring_open,
  output logic             ev_ring_closed,
  output logic             ev_tc_rx,
  output logic             cnt_test_tx,
  output logic             cnt_loss_a,
  output logic             cnt_loss_b,
  output logic             cnt_tc_tx,
  output logic             cnt_tc_rx,
  output logic             cnt_ring_open
);

  import gabbro_pkg::*;

  logic        manager;
  logic        client;
  logic        active;
  logic [1:0]  own_test;
  logic [1:0]  topology_change;
  logic [23:0] round_timer;
  logic [23:0] round_length;
  logic        round_first;
  logic        round_end;
  logic        round_start;
  logic [1:0]  returned;
  logic [1:0]  return_now;
  logic [1:0]  round_returned;
  logic        neither;
  logic [3:0]  streak;
  logic [3:0]  streak_next;
  logic        closed;
  logic        close_now;
  logic        open_now;
  logic [1:0]  tc_now;
  logic        tc_extra;
  logic        ev_open;
  logic        ev_closed;
  logic        ev_tc;
  logic        loss_a;
  logic        loss_b;
  logic        builder_busy;

  // decode the role
  assign manager = (cfg_role == ROLE_MANAGER);
  assign client = (cfg_role == ROLE_CLIENT);
  assign active = manager & ready;

  // parse received frames
  // A test frame returning on port A was sent on port B and carries port role 1.
  mrp_frame_parser u_parse_a (
    .clk             (clk_builder),
    .rst_n           (rst_n),
    .valid           (ring_rx_valid[PORT_A]),
    .index           (ring_rx_index[PORT_A]),
    .word            (ring_rx_word[PORT_A]),
    .mac             (cfg_mac),
    .sender_role     (1'b1),
    .own_test        (own_test[PORT_A]),
    .topology_change (topology_change[PORT_A])
  );

  mrp_frame_parser u_parse_b (
    .clk             (clk_builder),
    .rst_n           (rst_n),
    .valid           (ring_rx_valid[PORT_B]),
    .index           (ring_rx_index[PORT_B]),
    .word            (ring_rx_word[PORT_B]),
    .mac             (cfg_mac),
    .sender_role     (1'b0),
    .own_test        (own_test[PORT_B]),
    .topology_change (topology_change[PORT_B])
  );

  // run the round timer
  // The timer rests at 0 while the manager is idle, and the first round starts in the first ready cycle.
  assign round_length = (cfg_test_interval[23:11] == 13'd0) ? 24'd2048 : cfg_test_interval;
  assign round_first = active & (round_timer == 24'd0);
  assign round_end = active & (round_timer == 24'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_timer <= 24'd0;
    end else if (!active) begin
      round_timer <= 24'd0;
    end else if (round_first | round_end) begin
      round_timer <= round_length;
    end else begin
      round_timer <= round_timer - 24'd1;
    end
  end

  // detect returning test frames
  assign return_now[PORT_A] = active & ring_rx_end[PORT_B] & ring_rx_good[PORT_B] & own_test[PORT_B];
  assign return_now[PORT_B] = active & ring_rx_end[PORT_A] & ring_rx_good[PORT_A] & own_test[PORT_A];
  assign round_returned = returned | return_now;
  assign neither = (round_returned == 2'b00);
  assign streak_next = ~neither ? 4'd0 : (streak == 4'd15) ? streak : streak + 4'd1;

  // change the ring state
  assign close_now = ~closed & (|return_now);
  assign open_now = closed & round_end & neither & (streak_next >= cfg_test_max);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      returned <= 2'b00;
      streak <= 4'd0;
      closed <= 1'b0;
    end else if (!active) begin
      returned <= 2'b00;
      streak <= 4'd0;
      closed <= 1'b0;
    end else begin
      returned <= (round_first | round_end) ? 2'b00 : round_returned;
      if (round_end) begin
        streak <= streak_next;
      end
      if (close_now) begin
        closed <= 1'b1;
      end else if (open_now) begin
        closed <= 1'b0;
      end
    end
  end

  assign ring_closed = closed;
  assign ring_blocked = {closed, 1'b0};

  // take topology changes on a client
  assign tc_now[PORT_A] = client & ring_rx_end[PORT_A] & ring_rx_good[PORT_A] & topology_change[PORT_A];
  assign tc_now[PORT_B] = client & ring_rx_end[PORT_B] & ring_rx_good[PORT_B] & topology_change[PORT_B];

  // register event pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_start <= 1'b0;
      loss_a <= 1'b0;
      loss_b <= 1'b0;
      ev_open <= 1'b0;
      ev_closed <= 1'b0;
      ev_tc <= 1'b0;
      tc_extra <= 1'b0;
      flush_req <= 1'b0;
    end else begin
      round_start <= round_first | round_end;
      loss_a <= round_end & ~round_returned[PORT_A];
      loss_b <= round_end & ~round_returned[PORT_B];
      ev_open <= open_now;
      ev_closed <= close_now;
      ev_tc <= (|tc_now) | tc_extra;
      tc_extra <= &tc_now;
      flush_req <= close_now | open_now | (|tc_now);
    end
  end

  assign ev_ring_open = ev_open;
  assign ev_ring_closed = ev_closed;
  assign ev_tc_rx = ev_tc;
  assign cnt_loss_a = loss_a;
  assign cnt_loss_b = loss_b;
  assign cnt_tc_rx = ev_tc;
  assign cnt_ring_open = ev_open;

  // build frames on the gated clock
  mrp_frame_builder u_builder (
    .clk         (clk_builder),
    .rst_n       (rst_n),
    .manager     (manager),
    .port_en     (cfg_port_en[1:0]),
    .ring_closed (closed),
    .round_start (round_start),
    .ring_change (ev_open | ev_closed),
    .ring_open   (ev_open),
    .mac         (cfg_mac),
    .prio        (cfg_prio),
    .busy        (builder_busy),
    .tx_req      (rm_tx_req),
    .tx_mask     (rm_tx_mask),
    .tx_index    (rm_tx_index),
    .tx_word     (rm_tx_word),
    .tx_done     (rm_tx_done),
    .tx_refused  (rm_tx_refused),
    .tx_room     (rm_tx_room),
    .test_sent   (cnt_test_tx),
    .tc_sent     (cnt_tc_tx)
  );

  // open the builder gate
  assign en_builder = (|ring_rx_valid) | round_start | ev_open | ev_closed | builder_busy;

endmodule
