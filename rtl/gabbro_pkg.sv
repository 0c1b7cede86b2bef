// Gabbro-MRP shared constants
package gabbro_pkg;

  // port numbers and masks
  localparam int PORT_A = 0;
  localparam int PORT_B = 1;
  localparam int PORT_H = 2;
  localparam int PORTS = 3;

  // frame buffer geometry
  localparam int CELLS = 128;
  localparam int CELL_BITS = 7;
  localparam int CELL_WORDS = 32;
  localparam int FRAME_CELLS = 12;
  localparam int MRP_RESERVE_CELLS = 8;
  localparam int MRP_RESERVE_DESCRIPTORS = 2;
  localparam int EGRESS_CELL_LIMIT = 48;

  // frame lengths in bytes, FCS included
  localparam int MIN_FRAME = 64;
  localparam int MAX_FRAME = 1522;
  localparam int MAX_STORED = 1518;

  // database geometry
  localparam int FDB_ROWS = 512;
  localparam int FDB_ROW_BITS = 9;
  localparam int FDB_WAYS = 4;

  // frame classes from the destination address
  localparam logic [1:0] CLASS_ORDINARY = 2'd0;
  localparam logic [1:0] CLASS_MRP_TEST = 2'd1;
  localparam logic [1:0] CLASS_MRP_CONTROL = 2'd2;

  localparam logic [47:0] MRP_TEST_DA = 48'h01154E000001;
  localparam logic [47:0] MRP_CONTROL_DA = 48'h01154E000002;

  // ring roles
  localparam logic [1:0] ROLE_OFF = 2'd0;
  localparam logic [1:0] ROLE_CLIENT = 2'd1;
  localparam logic [1:0] ROLE_MANAGER = 2'd2;

  // row of a MAC address
  function automatic logic [FDB_ROW_BITS-1:0] fdb_hash(input logic [47:0] address);
    fdb_hash = address[8:0] ^ address[17:9] ^ address[26:18] ^ address[35:27] ^ address[44:36] ^ {6'b0, address[47:45]};
  endfunction

endpackage
