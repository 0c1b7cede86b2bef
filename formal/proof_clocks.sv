// Clocks and resets for proofs
// The real reset unit and clock unit, with root gates, from one clock edge for
// every step of the solver. The proof starts in power-on reset.
module proof_clocks (
  input  logic       por_n,
  input  logic       rst_n,
  input  logic       en_fdb,
  input  logic       en_fwd,
  input  logic [2:0] en_port_rx,
  input  logic [2:0] en_port_tx,
  input  logic [2:0] en_mac_rx,
  input  logic [2:0] en_mac_tx,
  output logic       clk_core,
  output logic       core_rst_n,
  output logic       rmii_rst_n,
  output logic       clk_rmii,
  output logic       ce_rmii,
  output logic       ce_mii,
  output logic       load_rmii,
  output logic       load_mii,
  output logic       gclk_fdb,
  output logic       gclk_fwd,
  output logic [2:0] gclk_port_rx,
  output logic [2:0] gclk_port_tx,
  output logic [2:0] gclk_mac_rx,
  output logic [2:0] gclk_mac_tx
);

  logic por_core_n;
  logic mii_rst_n;
  logic apb_rst_n;
  logic clk_mii;
  logic clk_apb;

  solver_clock u_solver_clock (
    .clk (clk_core)
  );

  reset_unit u_resets (
    .clk_core   (clk_core),
    .clk_rmii   (clk_rmii),
    .clk_mii    (clk_mii),
    .clk_apb    (clk_apb),
    .por_n      (por_n),
    .rst_n      (rst_n),
    .presetn    (1'b1),
    .scan_mode  (1'b0),
    .por_core_n (por_core_n),
    .core_rst_n (core_rst_n),
    .rmii_rst_n (rmii_rst_n),
    .mii_rst_n  (mii_rst_n),
    .apb_rst_n  (apb_rst_n)
  );

  clock_unit u_clocks (
    .clk_core          (clk_core),
    .pclk              (1'b0),
    .por_core_n        (por_core_n),
    .scan_mode         (1'b0),
    .scan_en           (1'b0),
    .clk_rmii          (clk_rmii),
    .clk_mii           (clk_mii),
    .clk_apb           (clk_apb),
    .rmii_a_ref_clk    (),
    .rmii_b_ref_clk    (),
    .mii_tx_clk        (),
    .mii_rx_clk        (),
    .ce_rmii           (ce_rmii),
    .ce_mii            (ce_mii),
    .load_rmii         (load_rmii),
    .load_mii          (load_mii),
    .en_fbuf           (1'b0),
    .en_fdb            (en_fdb),
    .en_fwd            (en_fwd),
    .en_queue          (3'b0),
    .en_stats          (1'b0),
    .en_regs           (1'b0),
    .en_ring_builder   (1'b0),
    .en_port_rx        (en_port_rx),
    .en_port_tx        (en_port_tx),
    .en_mac_rx         (en_mac_rx),
    .en_mac_tx         (en_mac_tx),
    .en_apb            (1'b0),
    .gclk_fbuf         (),
    .gclk_fdb          (gclk_fdb),
    .gclk_fwd          (gclk_fwd),
    .gclk_queue        (),
    .gclk_stats        (),
    .gclk_regs         (),
    .gclk_ring_builder (),
    .gclk_port_rx      (gclk_port_rx),
    .gclk_port_tx      (gclk_port_tx),
    .gclk_mac_rx       (gclk_mac_rx),
    .gclk_mac_tx       (gclk_mac_tx),
    .gclk_apb          ()
  );

  // start in power-on reset
  start_in_reset u_start (
    .clk     (clk_core),
    .reset_n (por_n)
  );

endmodule
