// Database lookup timing proof
// Checks lookup_timing on the real database, with free requests from the
// forward engine, learn, flush and static requests and configuration, and free
// data from the ways.
module database_lookup (
  input  logic        por_n,
  input  logic        rst_n,
  input  logic        lu_req,
  input  logic [47:0] lu_address,
  input  logic        learn_req,
  input  logic [47:0] learn_address,
  input  logic [1:0]  learn_port,
  input  logic        flush_req,
  input  logic        static_req,
  input  logic [47:0] static_address,
  input  logic [2:0]  static_mask,
  input  logic        static_valid,
  input  logic        cfg_age_en,
  input  logic [31:0] cfg_age_period
);

  logic clk_core;
  logic core_rst_n;
  logic en_fdb;
  logic gclk_fdb;
  logic lu_grant;
  logic lu_valid;
  logic ready;

  proof_clocks u_clocks (
    .por_n        (por_n),
    .rst_n        (rst_n),
    .en_fdb       (en_fdb),
    .en_fwd       (1'b0),
    .en_port_rx   (3'b0),
    .en_port_tx   (3'b0),
    .en_mac_rx    (3'b0),
    .en_mac_tx    (3'b0),
    .clk_core     (clk_core),
    .core_rst_n   (core_rst_n),
    .rmii_rst_n   (),
    .clk_rmii     (),
    .ce_rmii      (),
    .ce_mii       (),
    .load_rmii    (),
    .load_mii     (),
    .gclk_fdb     (gclk_fdb),
    .gclk_fwd     (),
    .gclk_port_rx (),
    .gclk_port_tx (),
    .gclk_mac_rx  (),
    .gclk_mac_tx  ()
  );

  fdb u_fdb (
    .clk            (gclk_fdb),
    .clk_free       (clk_core),
    .rst_n          (core_rst_n),
    .en             (en_fdb),
    .cfg_age_en     (cfg_age_en),
    .cfg_age_period (cfg_age_period),
    .lu_req         (lu_req),
    .lu_address     (lu_address),
    .lu_grant       (lu_grant),
    .lu_valid       (lu_valid),
    .lu_hit         (),
    .lu_mask        (),
    .learn_req      (learn_req),
    .learn_address  (learn_address),
    .learn_port     (learn_port),
    .learn_grant    (),
    .learn_full     (),
    .flush_req      (flush_req),
    .flush_busy     (),
    .flush_done     (),
    .static_req     (static_req),
    .static_address (static_address),
    .static_mask    (static_mask),
    .static_valid   (static_valid),
    .static_busy    (),
    .static_fail    (),
    .ready          (ready)
  );

  lookup_timing #(
    .CHECK (1'b1)
  ) u_timing (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .lu_req   (lu_req),
    .lu_grant (lu_grant),
    .lu_valid (lu_valid),
    .ready    (ready)
  );

endmodule
