// Gabbro-MRP top level
module gabbro_mrp #(
  parameter int QUEUE_DEPTH = 21
) (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        por_n,

  output logic        rmii_a_ref_clk,
  input  logic [1:0]  rmii_a_rxd,
  input  logic        rmii_a_crs_dv,
  input  logic        rmii_a_rx_er,
  output logic [1:0]  rmii_a_txd,
  output logic        rmii_a_tx_en,

  output logic        rmii_b_ref_clk,
  input  logic [1:0]  rmii_b_rxd,
  input  logic        rmii_b_crs_dv,
  input  logic        rmii_b_rx_er,
  output logic [1:0]  rmii_b_txd,
  output logic        rmii_b_tx_en,

  output logic        mii_tx_clk,
  output logic        mii_rx_clk,
  input  logic [3:0]  mii_txd,
  input  logic        mii_tx_en,
  input  logic        mii_tx_er,
  output logic [3:0]  mii_rxd,
  output logic        mii_rx_dv,
  output logic        mii_rx_er,

  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,

  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  import gabbro_pkg::*;

  // chains are stitched after synthesis
  assign scan_out = 8'b0;

  // clocks and resets
  logic clk_rmii;
  logic clk_mii;
  logic clk_apb;
  logic ce_rmii;
  logic ce_mii;
  logic load_rmii;
  logic load_mii;
  logic por_core_n;
  logic core_rst_n;
  logic rmii_rst_n;
  logic mii_rst_n;
  logic apb_rst_n;

  // root gate enables and gated clocks
  logic en_fbuf;
  logic en_fdb;
  logic en_fwd;
  logic [2:0] en_queue;
  logic en_stats;
  logic en_regs;
  logic en_ring_builder;
  logic [2:0] en_port_rx;
  logic [2:0] en_port_tx;
  logic [2:0] en_mac_rx;
  logic [2:0] en_mac_tx;
  logic en_apb;
  logic gclk_fbuf;
  logic gclk_fdb;
  logic gclk_fwd;
  logic [2:0] gclk_queue;
  logic gclk_stats;
  logic gclk_regs;
  logic gclk_ring_builder;
  logic [2:0] gclk_port_rx;
  logic [2:0] gclk_port_tx;
  logic [2:0] gclk_mac_rx;
  logic [2:0] gclk_mac_tx;
  logic gclk_apb;

  // MAC word interfaces, MAC side on the divided clocks
  logic [2:0]       mac_rx_enable;
  logic [2:0][31:0] mac_rx_word;
  logic [2:0]       mac_rx_valid;
  logic [2:0]       mac_rx_sof;
  logic [2:0]       mac_rx_eof;
  logic [2:0][1:0]  mac_rx_nbytes;
  logic [2:0]       mac_rx_fcs_ok;
  logic [2:0]       mac_rx_er_seen;
  logic [2:0]       mac_rx_active;
  logic [2:0][31:0] mac_tx_word;
  logic [2:0]       mac_tx_valid;
  logic [2:0]       mac_tx_last;
  logic [2:0][1:0]  mac_tx_nbytes;
  logic [2:0]       mac_tx_stomp;
  logic [2:0]       mac_tx_take;
  logic [2:0]       mac_tx_busy;

  // lookup, priority and learning between bridges and the forward engine
  logic [2:0]       lu_req;
  logic [2:0][47:0] lu_da;
  logic [2:0]       lu_ack;
  logic [2:0]       dec_valid;
  logic [2:0][2:0]  dec_mask;
  logic [2:0][1:0]  dec_class;
  logic [2:0]       hdr_w3_valid;
  logic [2:0][31:0] hdr_w3;
  logic [2:0]       prio_valid;
  logic [2:0]       prio_high;
  logic [2:0]       learn_req;
  logic [2:0][47:0] learn_sa;
  logic [2:0]       learn_ack;

  // forward engine and database
  logic             fdb_lu_req;
  logic [47:0]      fdb_lu_address;
  logic             fdb_lu_grant;
  logic             fdb_lu_valid;
  logic             fdb_lu_hit;
  logic [2:0]       fdb_lu_mask;
  logic             fdb_learn_req;
  logic [47:0]      fdb_learn_address;
  logic [1:0]       fdb_learn_port;
  logic             fdb_learn_grant;
  logic             fdb_ready;
  logic             fdb_flush_busy;
  logic             fdb_flush_done;
  logic             fdb_learn_full;
  logic             flush_req_ring;
  logic             flush_req_reg;

  // frame buffer, queues and egress
  logic [7:0]       free_cells;
  logic [2:0]       drop_event;

  // cell writes and admission between the bridges and the frame buffer
  logic [2:0]       write_req;
  logic [2:0][31:0] write_data;
  logic [2:0]       write_last;
  logic [2:0][1:0]  write_nbytes;
  logic [2:0]       write_bad;
  logic [2:0]       write_grant;
  logic [2:0]       admit_req;
  logic [2:0][2:0]  admit_mask;
  logic [2:0]       admit_mrp;
  logic [2:0]       admit_grant;
  logic [2:0]       admit_deny;
  logic [6:0]       admit_cell;
  logic [2:0]       admit_direct;

  // descriptors for the egress queues, one row for each bridge and one for the ring writer
  logic [3:0][2:0]  enq_port;
  logic [3:0]       enq_high;
  logic [3:0]       enq_release;
  logic [3:0][6:0]  enq_cell;
  logic [2:0]       reserve_high;
  logic [2:0]       reserve_low;
  logic [2:0]       queue_empty;
  logic [2:0]       queue_room_low;
  logic [2:0]       queue_room_high;
  logic [2:0]       queue_room_spare;
  logic [2:0]       queue_head_valid;
  logic [2:0]       queue_head_high;
  logic [2:0][6:0]  queue_head_cell;
  logic [2:0]       deq_high;
  logic [2:0]       deq_low;

  // egress readers in the frame buffer
  logic [2:0]       egress_idle;
  logic [2:0]       egress_start;
  logic [2:0]       read_start;
  logic [2:0][6:0]  read_start_cell;
  logic [2:0]       read_req;
  logic [2:0]       read_issue;
  logic [2:0]       read_valid;
  logic [2:0][31:0] read_data;
  logic [2:0]       read_last;
  logic [2:0][1:0]  read_nbytes;
  logic [2:0]       read_bad;

  // ring writer descriptors always take the high queue
  assign enq_high[3] = 1'b1;
  assign enq_release[3] = 1'b0;

  // ring manager
  logic [1:0]       ring_blocked;
  logic             ring_closed;
  logic             rm_tx_req;
  logic [1:0]       rm_tx_mask;
  logic [3:0]       rm_tx_index;
  logic [31:0]      rm_tx_word;
  logic             rm_tx_done;
  logic             rm_tx_refused;
  logic [1:0]       ring_rx_valid;
  logic [1:0][8:0]  ring_rx_index;
  logic [1:0][31:0] ring_rx_word;
  logic [1:0]       ring_rx_end;
  logic [1:0]       ring_rx_good;
  logic             ev_ring_open;
  logic             ev_ring_closed;
  logic             ev_tc_rx;
  logic             cnt_test_tx;
  logic             cnt_loss_a;
  logic             cnt_loss_b;
  logic             cnt_tc_tx;
  logic             cnt_tc_rx;
  logic             cnt_ring_open;

  // statistics events
  logic [2:0]       st_rx_frame;
  logic [2:0][10:0] st_rx_octets;
  logic [2:0]       st_rx_error;
  logic [2:0]       st_rx_drop;
  logic [2:0]       st_tx_frame;
  logic [2:0][10:0] st_tx_octets;
  logic [5:0]       st_addr;
  logic             st_read;
  logic [31:0]      st_rdata;

  // register access from the APB bridge, core side
  logic             reg_access;
  logic             reg_write;
  logic [9:0]       reg_addr;
  logic [31:0]      reg_wdata;
  logic             reg_resp;
  logic [31:0]      reg_rdata;
  logic             reg_err;
  logic             irq_core;

  // configuration
  logic [2:0]       cfg_port_en;
  logic [1:0]       cfg_role;
  logic             cfg_learn_en;
  logic             cfg_age_en;
  logic [31:0]      cfg_age_period;
  logic [23:0]      cfg_test_interval;
  logic [3:0]       cfg_test_max;
  logic [15:0]      cfg_prio;
  logic [47:0]      cfg_mac;
  logic             static_req;
  logic [47:0]      static_address;
  logic [2:0]       static_mask;
  logic             static_valid;
  logic             static_busy;
  logic             static_fail;

  // clock generation and root gates
  clock_unit u_clocks (
    .clk_core          (clk_core),
    .pclk              (pclk),
    .por_core_n        (por_core_n),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .clk_rmii          (clk_rmii),
    .clk_mii           (clk_mii),
    .clk_apb           (clk_apb),
    .rmii_a_ref_clk    (rmii_a_ref_clk),
    .rmii_b_ref_clk    (rmii_b_ref_clk),
    .mii_tx_clk        (mii_tx_clk),
    .mii_rx_clk        (mii_rx_clk),
    .ce_rmii           (ce_rmii),
    .ce_mii            (ce_mii),
    .load_rmii         (load_rmii),
    .load_mii          (load_mii),
    .en_fbuf           (en_fbuf),
    .en_fdb            (en_fdb),
    .en_fwd            (en_fwd),
    .en_queue          (en_queue),
    .en_stats          (en_stats),
    .en_regs           (en_regs),
    .en_ring_builder   (en_ring_builder),
    .en_port_rx        (en_port_rx),
    .en_port_tx        (en_port_tx),
    .en_mac_rx         (en_mac_rx),
    .en_mac_tx         (en_mac_tx),
    .en_apb            (en_apb),
    .gclk_fbuf         (gclk_fbuf),
    .gclk_fdb          (gclk_fdb),
    .gclk_fwd          (gclk_fwd),
    .gclk_queue        (gclk_queue),
    .gclk_stats        (gclk_stats),
    .gclk_regs         (gclk_regs),
    .gclk_ring_builder (gclk_ring_builder),
    .gclk_port_rx      (gclk_port_rx),
    .gclk_port_tx      (gclk_port_tx),
    .gclk_mac_rx       (gclk_mac_rx),
    .gclk_mac_tx       (gclk_mac_tx),
    .gclk_apb          (gclk_apb)
  );

  reset_unit u_resets (
    .clk_core   (clk_core),
    .clk_rmii   (clk_rmii),
    .clk_mii    (clk_mii),
    .clk_apb    (clk_apb),
    .por_n      (por_n),
    .rst_n      (rst_n),
    .presetn    (presetn),
    .scan_mode  (scan_mode),
    .por_core_n (por_core_n),
    .core_rst_n (core_rst_n),
    .rmii_rst_n (rmii_rst_n),
    .mii_rst_n  (mii_rst_n),
    .apb_rst_n  (apb_rst_n)
  );

  // ring port MACs
  rmii_mac u_mac_a (
    .clk           (clk_rmii),
    .clk_rx        (gclk_mac_rx[PORT_A]),
    .clk_tx        (gclk_mac_tx[PORT_A]),
    .rst_n         (rmii_rst_n),
    .rxd           (rmii_a_rxd),
    .crs_dv        (rmii_a_crs_dv),
    .rx_er         (rmii_a_rx_er),
    .txd           (rmii_a_txd),
    .tx_en         (rmii_a_tx_en),
    .rx_enable     (mac_rx_enable[PORT_A]),
    .rx_word       (mac_rx_word[PORT_A]),
    .rx_valid      (mac_rx_valid[PORT_A]),
    .rx_sof        (mac_rx_sof[PORT_A]),
    .rx_eof        (mac_rx_eof[PORT_A]),
    .rx_nbytes     (mac_rx_nbytes[PORT_A]),
    .rx_fcs_ok     (mac_rx_fcs_ok[PORT_A]),
    .rx_er_seen    (mac_rx_er_seen[PORT_A]),
    .rx_active     (mac_rx_active[PORT_A]),
    .tx_word       (mac_tx_word[PORT_A]),
    .tx_valid      (mac_tx_valid[PORT_A]),
    .tx_last       (mac_tx_last[PORT_A]),
    .tx_nbytes     (mac_tx_nbytes[PORT_A]),
    .tx_stomp      (mac_tx_stomp[PORT_A]),
    .tx_take       (mac_tx_take[PORT_A]),
    .tx_busy       (mac_tx_busy[PORT_A]),
    .en_rx         (en_mac_rx[PORT_A]),
    .en_tx         (en_mac_tx[PORT_A])
  );

  rmii_mac u_mac_b (
    .clk           (clk_rmii),
    .clk_rx        (gclk_mac_rx[PORT_B]),
    .clk_tx        (gclk_mac_tx[PORT_B]),
    .rst_n         (rmii_rst_n),
    .rxd           (rmii_b_rxd),
    .crs_dv        (rmii_b_crs_dv),
    .rx_er         (rmii_b_rx_er),
    .txd           (rmii_b_txd),
    .tx_en         (rmii_b_tx_en),
    .rx_enable     (mac_rx_enable[PORT_B]),
    .rx_word       (mac_rx_word[PORT_B]),
    .rx_valid      (mac_rx_valid[PORT_B]),
    .rx_sof        (mac_rx_sof[PORT_B]),
    .rx_eof        (mac_rx_eof[PORT_B]),
    .rx_nbytes     (mac_rx_nbytes[PORT_B]),
    .rx_fcs_ok     (mac_rx_fcs_ok[PORT_B]),
    .rx_er_seen    (mac_rx_er_seen[PORT_B]),
    .rx_active     (mac_rx_active[PORT_B]),
    .tx_word       (mac_tx_word[PORT_B]),
    .tx_valid      (mac_tx_valid[PORT_B]),
    .tx_last       (mac_tx_last[PORT_B]),
    .tx_nbytes     (mac_tx_nbytes[PORT_B]),
    .tx_stomp      (mac_tx_stomp[PORT_B]),
    .tx_take       (mac_tx_take[PORT_B]),
    .tx_busy       (mac_tx_busy[PORT_B]),
    .en_rx         (en_mac_rx[PORT_B]),
    .en_tx         (en_mac_tx[PORT_B])
  );

  // host port MAC, PHY side of MII
  mii_mac u_mac_h (
    .clk           (clk_mii),
    .clk_rx        (gclk_mac_rx[PORT_H]),
    .clk_tx        (gclk_mac_tx[PORT_H]),
    .rst_n         (mii_rst_n),
    .in_data       (mii_txd),
    .in_en         (mii_tx_en),
    .in_er         (mii_tx_er),
    .out_data      (mii_rxd),
    .out_dv        (mii_rx_dv),
    .out_er        (mii_rx_er),
    .rx_enable     (mac_rx_enable[PORT_H]),
    .rx_word       (mac_rx_word[PORT_H]),
    .rx_valid      (mac_rx_valid[PORT_H]),
    .rx_sof        (mac_rx_sof[PORT_H]),
    .rx_eof        (mac_rx_eof[PORT_H]),
    .rx_nbytes     (mac_rx_nbytes[PORT_H]),
    .rx_fcs_ok     (mac_rx_fcs_ok[PORT_H]),
    .rx_er_seen    (mac_rx_er_seen[PORT_H]),
    .rx_active     (mac_rx_active[PORT_H]),
    .tx_word       (mac_tx_word[PORT_H]),
    .tx_valid      (mac_tx_valid[PORT_H]),
    .tx_last       (mac_tx_last[PORT_H]),
    .tx_nbytes     (mac_tx_nbytes[PORT_H]),
    .tx_stomp      (mac_tx_stomp[PORT_H]),
    .tx_take       (mac_tx_take[PORT_H]),
    .tx_busy       (mac_tx_busy[PORT_H]),
    .en_rx         (en_mac_rx[PORT_H]),
    .en_tx         (en_mac_tx[PORT_H])
  );

  // port A bridge
  port_bridge #(
    .PORT (PORT_A)
  ) u_port_a (
    .clk_rx           (gclk_port_rx[PORT_A]),
    .clk_tx           (gclk_port_tx[PORT_A]),
    .rst_n            (core_rst_n),
    .ce               (ce_rmii),
    .load             (load_rmii),
    .ready            (fdb_ready),
    .en_rx            (en_port_rx[PORT_A]),
    .en_tx            (en_port_tx[PORT_A]),
    .mac_rx_enable    (mac_rx_enable[PORT_A]),
    .mac_rx_word      (mac_rx_word[PORT_A]),
    .mac_rx_valid     (mac_rx_valid[PORT_A]),
    .mac_rx_sof       (mac_rx_sof[PORT_A]),
    .mac_rx_eof       (mac_rx_eof[PORT_A]),
    .mac_rx_nbytes    (mac_rx_nbytes[PORT_A]),
    .mac_rx_fcs_ok    (mac_rx_fcs_ok[PORT_A]),
    .mac_rx_er_seen   (mac_rx_er_seen[PORT_A]),
    .mac_rx_active    (mac_rx_active[PORT_A]),
    .mac_tx_word      (mac_tx_word[PORT_A]),
    .mac_tx_valid     (mac_tx_valid[PORT_A]),
    .mac_tx_last      (mac_tx_last[PORT_A]),
    .mac_tx_nbytes    (mac_tx_nbytes[PORT_A]),
    .mac_tx_stomp     (mac_tx_stomp[PORT_A]),
    .mac_tx_take      (mac_tx_take[PORT_A]),
    .lu_req           (lu_req[PORT_A]),
    .lu_da            (lu_da[PORT_A]),
    .lu_ack           (lu_ack[PORT_A]),
    .dec_valid        (dec_valid[PORT_A]),
    .dec_mask         (dec_mask[PORT_A]),
    .dec_class        (dec_class[PORT_A]),
    .hdr_w3_valid     (hdr_w3_valid[PORT_A]),
    .hdr_w3           (hdr_w3[PORT_A]),
    .prio_valid       (prio_valid[PORT_A]),
    .prio_high        (prio_high[PORT_A]),
    .learn_req        (learn_req[PORT_A]),
    .learn_sa         (learn_sa[PORT_A]),
    .learn_ack        (learn_ack[PORT_A]),
    .admit_req        (admit_req[PORT_A]),
    .admit_mask       (admit_mask[PORT_A]),
    .admit_mrp        (admit_mrp[PORT_A]),
    .admit_grant      (admit_grant[PORT_A]),
    .admit_deny       (admit_deny[PORT_A]),
    .admit_cell       (admit_cell),
    .admit_direct     (admit_direct),
    .write_req        (write_req[PORT_A]),
    .write_data       (write_data[PORT_A]),
    .write_last       (write_last[PORT_A]),
    .write_nbytes     (write_nbytes[PORT_A]),
    .write_bad        (write_bad[PORT_A]),
    .write_grant      (write_grant[PORT_A]),
    .enq_port         (enq_port[PORT_A]),
    .enq_high         (enq_high[PORT_A]),
    .enq_release      (enq_release[PORT_A]),
    .enq_cell         (enq_cell[PORT_A]),
    .queue_head_valid (queue_head_valid[PORT_A]),
    .queue_head_high  (queue_head_high[PORT_A]),
    .queue_head_cell  (queue_head_cell[PORT_A]),
    .deq_high         (deq_high[PORT_A]),
    .deq_low          (deq_low[PORT_A]),
    .egress_start     (egress_start[PORT_A]),
    .egress_idle      (egress_idle[PORT_A]),
    .read_start       (read_start[PORT_A]),
    .read_start_cell  (read_start_cell[PORT_A]),
    .read_req         (read_req[PORT_A]),
    .read_issue       (read_issue[PORT_A]),
    .read_valid       (read_valid[PORT_A]),
    .read_data        (read_data[PORT_A]),
    .read_last        (read_last[PORT_A]),
    .read_nbytes      (read_nbytes[PORT_A]),
    .read_bad         (read_bad[PORT_A]),
    .ring_rx_valid    (ring_rx_valid[PORT_A]),
    .ring_rx_index    (ring_rx_index[PORT_A]),
    .ring_rx_word     (ring_rx_word[PORT_A]),
    .ring_rx_end      (ring_rx_end[PORT_A]),
    .ring_rx_good     (ring_rx_good[PORT_A]),
    .st_rx_frame      (st_rx_frame[PORT_A]),
    .st_rx_octets     (st_rx_octets[PORT_A]),
    .st_rx_error      (st_rx_error[PORT_A]),
    .st_rx_drop       (st_rx_drop[PORT_A]),
    .drop_event       (drop_event[PORT_A]),
    .st_tx_frame      (st_tx_frame[PORT_A]),
    .st_tx_octets     (st_tx_octets[PORT_A])
  );

  // port B bridge
  port_bridge #(
    .PORT (PORT_B)
  ) u_port_b (
    .clk_rx           (gclk_port_rx[PORT_B]),
    .clk_tx           (gclk_port_tx[PORT_B]),
    .rst_n            (core_rst_n),
    .ce               (ce_rmii),
    .load             (load_rmii),
    .ready            (fdb_ready),
    .en_rx            (en_port_rx[PORT_B]),
    .en_tx            (en_port_tx[PORT_B]),
    .mac_rx_enable    (mac_rx_enable[PORT_B]),
    .mac_rx_word      (mac_rx_word[PORT_B]),
    .mac_rx_valid     (mac_rx_valid[PORT_B]),
    .mac_rx_sof       (mac_rx_sof[PORT_B]),
    .mac_rx_eof       (mac_rx_eof[PORT_B]),
    .mac_rx_nbytes    (mac_rx_nbytes[PORT_B]),
    .mac_rx_fcs_ok    (mac_rx_fcs_ok[PORT_B]),
    .mac_rx_er_seen   (mac_rx_er_seen[PORT_B]),
    .mac_rx_active    (mac_rx_active[PORT_B]),
    .mac_tx_word      (mac_tx_word[PORT_B]),
    .mac_tx_valid     (mac_tx_valid[PORT_B]),
    .mac_tx_last      (mac_tx_last[PORT_B]),
    .mac_tx_nbytes    (mac_tx_nbytes[PORT_B]),
    .mac_tx_stomp     (mac_tx_stomp[PORT_B]),
    .mac_tx_take      (mac_tx_take[PORT_B]),
    .lu_req           (lu_req[PORT_B]),
    .lu_da            (lu_da[PORT_B]),
    .lu_ack           (lu_ack[PORT_B]),
    .dec_valid        (dec_valid[PORT_B]),
    .dec_mask         (dec_mask[PORT_B]),
    .dec_class        (dec_class[PORT_B]),
    .hdr_w3_valid     (hdr_w3_valid[PORT_B]),
    .hdr_w3           (hdr_w3[PORT_B]),
    .prio_valid       (prio_valid[PORT_B]),
    .prio_high        (prio_high[PORT_B]),
    .learn_req        (learn_req[PORT_B]),
    .learn_sa         (learn_sa[PORT_B]),
    .learn_ack        (learn_ack[PORT_B]),
    .admit_req        (admit_req[PORT_B]),
    .admit_mask       (admit_mask[PORT_B]),
    .admit_mrp        (admit_mrp[PORT_B]),
    .admit_grant      (admit_grant[PORT_B]),
    .admit_deny       (admit_deny[PORT_B]),
    .admit_cell       (admit_cell),
    .admit_direct     (admit_direct),
    .write_req        (write_req[PORT_B]),
    .write_data       (write_data[PORT_B]),
    .write_last       (write_last[PORT_B]),
    .write_nbytes     (write_nbytes[PORT_B]),
    .write_bad        (write_bad[PORT_B]),
    .write_grant      (write_grant[PORT_B]),
    .enq_port         (enq_port[PORT_B]),
    .enq_high         (enq_high[PORT_B]),
    .enq_release      (enq_release[PORT_B]),
    .enq_cell         (enq_cell[PORT_B]),
    .queue_head_valid (queue_head_valid[PORT_B]),
    .queue_head_high  (queue_head_high[PORT_B]),
    .queue_head_cell  (queue_head_cell[PORT_B]),
    .deq_high         (deq_high[PORT_B]),
    .deq_low          (deq_low[PORT_B]),
    .egress_start     (egress_start[PORT_B]),
    .egress_idle      (egress_idle[PORT_B]),
    .read_start       (read_start[PORT_B]),
    .read_start_cell  (read_start_cell[PORT_B]),
    .read_req         (read_req[PORT_B]),
    .read_issue       (read_issue[PORT_B]),
    .read_valid       (read_valid[PORT_B]),
    .read_data        (read_data[PORT_B]),
    .read_last        (read_last[PORT_B]),
    .read_nbytes      (read_nbytes[PORT_B]),
    .read_bad         (read_bad[PORT_B]),
    .ring_rx_valid    (ring_rx_valid[PORT_B]),
    .ring_rx_index    (ring_rx_index[PORT_B]),
    .ring_rx_word     (ring_rx_word[PORT_B]),
    .ring_rx_end      (ring_rx_end[PORT_B]),
    .ring_rx_good     (ring_rx_good[PORT_B]),
    .st_rx_frame      (st_rx_frame[PORT_B]),
    .st_rx_octets     (st_rx_octets[PORT_B]),
    .st_rx_error      (st_rx_error[PORT_B]),
    .st_rx_drop       (st_rx_drop[PORT_B]),
    .drop_event       (drop_event[PORT_B]),
    .st_tx_frame      (st_tx_frame[PORT_B]),
    .st_tx_octets     (st_tx_octets[PORT_B])
  );

  // port H bridge
  port_bridge #(
    .PORT (PORT_H)
  ) u_port_h (
    .clk_rx           (gclk_port_rx[PORT_H]),
    .clk_tx           (gclk_port_tx[PORT_H]),
    .rst_n            (core_rst_n),
    .ce               (ce_mii),
    .load             (load_mii),
    .ready            (fdb_ready),
    .en_rx            (en_port_rx[PORT_H]),
    .en_tx            (en_port_tx[PORT_H]),
    .mac_rx_enable    (mac_rx_enable[PORT_H]),
    .mac_rx_word      (mac_rx_word[PORT_H]),
    .mac_rx_valid     (mac_rx_valid[PORT_H]),
    .mac_rx_sof       (mac_rx_sof[PORT_H]),
    .mac_rx_eof       (mac_rx_eof[PORT_H]),
    .mac_rx_nbytes    (mac_rx_nbytes[PORT_H]),
    .mac_rx_fcs_ok    (mac_rx_fcs_ok[PORT_H]),
    .mac_rx_er_seen   (mac_rx_er_seen[PORT_H]),
    .mac_rx_active    (mac_rx_active[PORT_H]),
    .mac_tx_word      (mac_tx_word[PORT_H]),
    .mac_tx_valid     (mac_tx_valid[PORT_H]),
    .mac_tx_last      (mac_tx_last[PORT_H]),
    .mac_tx_nbytes    (mac_tx_nbytes[PORT_H]),
    .mac_tx_stomp     (mac_tx_stomp[PORT_H]),
    .mac_tx_take      (mac_tx_take[PORT_H]),
    .lu_req           (lu_req[PORT_H]),
    .lu_da            (lu_da[PORT_H]),
    .lu_ack           (lu_ack[PORT_H]),
    .dec_valid        (dec_valid[PORT_H]),
    .dec_mask         (dec_mask[PORT_H]),
    .dec_class        (dec_class[PORT_H]),
    .hdr_w3_valid     (hdr_w3_valid[PORT_H]),
    .hdr_w3           (hdr_w3[PORT_H]),
    .prio_valid       (prio_valid[PORT_H]),
    .prio_high        (prio_high[PORT_H]),
    .learn_req        (learn_req[PORT_H]),
    .learn_sa         (learn_sa[PORT_H]),
    .learn_ack        (learn_ack[PORT_H]),
    .admit_req        (admit_req[PORT_H]),
    .admit_mask       (admit_mask[PORT_H]),
    .admit_mrp        (admit_mrp[PORT_H]),
    .admit_grant      (admit_grant[PORT_H]),
    .admit_deny       (admit_deny[PORT_H]),
    .admit_cell       (admit_cell),
    .admit_direct     (admit_direct),
    .write_req        (write_req[PORT_H]),
    .write_data       (write_data[PORT_H]),
    .write_last       (write_last[PORT_H]),
    .write_nbytes     (write_nbytes[PORT_H]),
    .write_bad        (write_bad[PORT_H]),
    .write_grant      (write_grant[PORT_H]),
    .enq_port         (enq_port[PORT_H]),
    .enq_high         (enq_high[PORT_H]),
    .enq_release      (enq_release[PORT_H]),
    .enq_cell         (enq_cell[PORT_H]),
    .queue_head_valid (queue_head_valid[PORT_H]),
    .queue_head_high  (queue_head_high[PORT_H]),
    .queue_head_cell  (queue_head_cell[PORT_H]),
    .deq_high         (deq_high[PORT_H]),
    .deq_low          (deq_low[PORT_H]),
    .egress_start     (egress_start[PORT_H]),
    .egress_idle      (egress_idle[PORT_H]),
    .read_start       (read_start[PORT_H]),
    .read_start_cell  (read_start_cell[PORT_H]),
    .read_req         (read_req[PORT_H]),
    .read_issue       (read_issue[PORT_H]),
    .read_valid       (read_valid[PORT_H]),
    .read_data        (read_data[PORT_H]),
    .read_last        (read_last[PORT_H]),
    .read_nbytes      (read_nbytes[PORT_H]),
    .read_bad         (read_bad[PORT_H]),
    .ring_rx_valid    (),
    .ring_rx_index    (),
    .ring_rx_word     (),
    .ring_rx_end      (),
    .ring_rx_good     (),
    .st_rx_frame      (st_rx_frame[PORT_H]),
    .st_rx_octets     (st_rx_octets[PORT_H]),
    .st_rx_error      (st_rx_error[PORT_H]),
    .st_rx_drop       (st_rx_drop[PORT_H]),
    .drop_event       (drop_event[PORT_H]),
    .st_tx_frame      (st_tx_frame[PORT_H]),
    .st_tx_octets     (st_tx_octets[PORT_H])
  );

  // frame buffer with its four banks, free list and ring writer
  frame_buffer u_fbuf (
    .clk              (gclk_fbuf),
    .rst_n            (core_rst_n),
    .en               (en_fbuf),
    .write_req        (write_req),
    .write_data       (write_data),
    .write_last       (write_last),
    .write_nbytes     (write_nbytes),
    .write_bad        (write_bad),
    .write_grant      (write_grant),
    .admit_req        (admit_req),
    .admit_mask       (admit_mask),
    .admit_mrp        (admit_mrp),
    .admit_grant      (admit_grant),
    .admit_deny       (admit_deny),
    .admit_cell       (admit_cell),
    .admit_direct     (admit_direct),
    .reserve_high     (reserve_high),
    .reserve_low      (reserve_low),
    .queue_empty      (queue_empty),
    .queue_room_low   (queue_room_low),
    .queue_room_high  (queue_room_high),
    .queue_room_spare (queue_room_spare),
    .ring_enq         (enq_port[3]),
    .ring_enq_cell    (enq_cell[3]),
    .egress_idle      (egress_idle),
    .egress_start     (egress_start),
    .read_start       (read_start),
    .read_start_cell  (read_start_cell),
    .read_req         (read_req),
    .read_issue       (read_issue),
    .read_valid       (read_valid),
    .read_data        (read_data),
    .read_last        (read_last),
    .read_nbytes      (read_nbytes),
    .read_bad         (read_bad),
    .rm_tx_req        (rm_tx_req),
    .rm_tx_mask       (rm_tx_mask),
    .rm_tx_index      (rm_tx_index),
    .rm_tx_word       (rm_tx_word),
    .rm_tx_done       (rm_tx_done),
    .rm_tx_refused    (rm_tx_refused),
    .free_cells       (free_cells)
  );

  // port A egress queue
  egress_queue #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_queue_a (
    .clk          (gclk_queue[PORT_A]),
    .rst_n        (core_rst_n),
    .en           (en_queue[PORT_A]),
    .reserve_high (reserve_high[PORT_A]),
    .reserve_low  (reserve_low[PORT_A]),
    .enq_valid    ({enq_port[3][PORT_A], enq_port[2][PORT_A], enq_port[1][PORT_A], enq_port[0][PORT_A]}),
    .enq_high     (enq_high),
    .enq_release  (enq_release),
    .enq_cell     (enq_cell),
    .head_valid   (queue_head_valid[PORT_A]),
    .head_high    (queue_head_high[PORT_A]),
    .head_cell    (queue_head_cell[PORT_A]),
    .deq_high     (deq_high[PORT_A]),
    .deq_low      (deq_low[PORT_A]),
    .empty        (queue_empty[PORT_A]),
    .room_low     (queue_room_low[PORT_A]),
    .room_high    (queue_room_high[PORT_A]),
    .room_spare   (queue_room_spare[PORT_A])
  );

  // port B egress queue
  egress_queue #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_queue_b (
    .clk          (gclk_queue[PORT_B]),
    .rst_n        (core_rst_n),
    .en           (en_queue[PORT_B]),
    .reserve_high (reserve_high[PORT_B]),
    .reserve_low  (reserve_low[PORT_B]),
    .enq_valid    ({enq_port[3][PORT_B], enq_port[2][PORT_B], enq_port[1][PORT_B], enq_port[0][PORT_B]}),
    .enq_high     (enq_high),
    .enq_release  (enq_release),
    .enq_cell     (enq_cell),
    .head_valid   (queue_head_valid[PORT_B]),
    .head_high    (queue_head_high[PORT_B]),
    .head_cell    (queue_head_cell[PORT_B]),
    .deq_high     (deq_high[PORT_B]),
    .deq_low      (deq_low[PORT_B]),
    .empty        (queue_empty[PORT_B]),
    .room_low     (queue_room_low[PORT_B]),
    .room_high    (queue_room_high[PORT_B]),
    .room_spare   (queue_room_spare[PORT_B])
  );

  // port H egress queue
  egress_queue #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_queue_h (
    .clk          (gclk_queue[PORT_H]),
    .rst_n        (core_rst_n),
    .en           (en_queue[PORT_H]),
    .reserve_high (reserve_high[PORT_H]),
    .reserve_low  (reserve_low[PORT_H]),
    .enq_valid    ({enq_port[3][PORT_H], enq_port[2][PORT_H], enq_port[1][PORT_H], enq_port[0][PORT_H]}),
    .enq_high     (enq_high),
    .enq_release  (enq_release),
    .enq_cell     (enq_cell),
    .head_valid   (queue_head_valid[PORT_H]),
    .head_high    (queue_head_high[PORT_H]),
    .head_cell    (queue_head_cell[PORT_H]),
    .deq_high     (deq_high[PORT_H]),
    .deq_low      (deq_low[PORT_H]),
    .empty        (queue_empty[PORT_H]),
    .room_low     (queue_room_low[PORT_H]),
    .room_high    (queue_room_high[PORT_H]),
    .room_spare   (queue_room_spare[PORT_H])
  );

  // forwarding decision
  forward_engine u_fwd (
    .clk               (gclk_fwd),
    .rst_n             (core_rst_n),
    .en                (en_fwd),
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

  // filtering database
  fdb u_fdb (
    .clk               (gclk_fdb),
    .clk_free          (clk_core),
    .rst_n             (core_rst_n),
    .en                (en_fdb),
    .cfg_age_en        (cfg_age_en),
    .cfg_age_period    (cfg_age_period),
    .lu_req            (fdb_lu_req),
    .lu_address        (fdb_lu_address),
    .lu_grant          (fdb_lu_grant),
    .lu_valid          (fdb_lu_valid),
    .lu_hit            (fdb_lu_hit),
    .lu_mask           (fdb_lu_mask),
    .learn_req         (fdb_learn_req),
    .learn_address     (fdb_learn_address),
    .learn_port        (fdb_learn_port),
    .learn_grant       (fdb_learn_grant),
    .learn_full        (fdb_learn_full),
    .flush_req         (flush_req_ring | flush_req_reg),
    .flush_busy        (fdb_flush_busy),
    .flush_done        (fdb_flush_done),
    .static_req        (static_req),
    .static_address    (static_address),
    .static_mask       (static_mask),
    .static_valid      (static_valid),
    .static_busy       (static_busy),
    .static_fail       (static_fail),
    .ready             (fdb_ready)
  );

  // ring manager
  ring_manager u_ring (
    .clk               (clk_core),
    .clk_builder       (gclk_ring_builder),
    .rst_n             (core_rst_n),
    .en_builder        (en_ring_builder),
    .ready             (fdb_ready),
    .cfg_role          (cfg_role),
    .cfg_port_en       (cfg_port_en),
    .cfg_test_interval (cfg_test_interval),
    .cfg_test_max      (cfg_test_max),
    .cfg_prio          (cfg_prio),
    .cfg_mac           (cfg_mac),
    .ring_blocked      (ring_blocked),
    .ring_closed       (ring_closed),
    .flush_req         (flush_req_ring),
    .rm_tx_req         (rm_tx_req),
    .rm_tx_mask        (rm_tx_mask),
    .rm_tx_index       (rm_tx_index),
    .rm_tx_word        (rm_tx_word),
    .rm_tx_done        (rm_tx_done),
    .rm_tx_refused     (rm_tx_refused),
    .rm_tx_room        (queue_room_high[1:0]),
    .ring_rx_valid     (ring_rx_valid),
    .ring_rx_index     (ring_rx_index),
    .ring_rx_word      (ring_rx_word),
    .ring_rx_end       (ring_rx_end),
    .ring_rx_good      (ring_rx_good),
    .ev_ring_open      (ev_ring_open),
    .ev_ring_closed    (ev_ring_closed),
    .ev_tc_rx          (ev_tc_rx),
    .cnt_test_tx       (cnt_test_tx),
    .cnt_loss_a        (cnt_loss_a),
    .cnt_loss_b        (cnt_loss_b),
    .cnt_tc_tx         (cnt_tc_tx),
    .cnt_tc_rx         (cnt_tc_rx),
    .cnt_ring_open     (cnt_ring_open)
  );

  // counters
  statistics u_stats (
    .clk           (gclk_stats),
    .rst_n         (core_rst_n),
    .en            (en_stats),
    .rx_frame      (st_rx_frame),
    .rx_octets     (st_rx_octets),
    .rx_error      (st_rx_error),
    .rx_drop       (st_rx_drop),
    .tx_frame      (st_tx_frame),
    .tx_octets     (st_tx_octets),
    .test_tx       (cnt_test_tx),
    .loss_a        (cnt_loss_a),
    .loss_b        (cnt_loss_b),
    .tc_tx         (cnt_tc_tx),
    .tc_rx         (cnt_tc_rx),
    .ring_open     (cnt_ring_open),
    .learn_full    (fdb_learn_full),
    .read          (st_read),
    .addr          (st_addr),
    .rdata         (st_rdata)
  );

  // APB slave and handshake to the core
  apb_bridge u_apb (
    .pclk          (clk_apb),
    .gclk          (gclk_apb),
    .apb_rst_n     (apb_rst_n),
    .clk_core      (clk_core),
    .core_rst_n    (core_rst_n),
    .en_apb        (en_apb),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .irq           (irq),
    .irq_core      (irq_core),
    .reg_access    (reg_access),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_resp      (reg_resp),
    .reg_rdata     (reg_rdata),
    .reg_err       (reg_err)
  );

  // configuration and status registers
  register_file u_regs (
    .clk               (gclk_regs),
    .clk_free          (clk_core),
    .rst_n             (core_rst_n),
    .en                (en_regs),
    .reg_access        (reg_access),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_resp          (reg_resp),
    .reg_rdata         (reg_rdata),
    .reg_err           (reg_err),
    .irq_core          (irq_core),
    .st_read           (st_read),
    .st_addr           (st_addr),
    .st_rdata          (st_rdata),
    .cfg_port_en       (cfg_port_en),
    .cfg_role          (cfg_role),
    .cfg_learn_en      (cfg_learn_en),
    .cfg_age_en        (cfg_age_en),
    .cfg_age_period    (cfg_age_period),
    .cfg_test_interval (cfg_test_interval),
    .cfg_test_max      (cfg_test_max),
    .cfg_prio          (cfg_prio),
    .cfg_mac           (cfg_mac),
    .flush_req         (flush_req_reg),
    .static_req        (static_req),
    .static_address    (static_address),
    .static_mask       (static_mask),
    .static_valid      (static_valid),
    .static_busy       (static_busy),
    .static_fail       (static_fail),
    .ready             (fdb_ready),
    .ring_closed       (ring_closed),
    .ring_blocked      (ring_blocked),
    .flush_busy        (fdb_flush_busy),
    .free_cells        (free_cells),
    .ev_ring_open      (ev_ring_open),
    .ev_ring_closed    (ev_ring_closed),
    .ev_flush_done     (fdb_flush_done),
    .ev_tc_rx          (ev_tc_rx),
    .ev_drop           (|drop_event)
  );

endmodule
