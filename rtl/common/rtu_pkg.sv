// Ray traversal unit constants
package rtu_pkg;

  // ray and slot numbering
  localparam int SLOT_W = 8;
  localparam int SLOTS = 256;
  localparam int LANES = 4;
  localparam int RAYID_W = 10;

  // bundles
  localparam int TAG_W = 5;
  localparam int TAGS = 32;
  localparam int BIN_SLOTS = 16;

  // nodes and records
  localparam int NODE_W = 24;
  localparam int RAY_W = 256;
  localparam int RECORD_W = 256;
  localparam int HDR_W = 32;

  // results and retirements
  localparam int T_W = 32;
  localparam int PRIM_W = 32;
  localparam int STATUS_W = 2;

  // scan chains
  localparam int SLICE_CHAINS = 32;
  localparam int TOP_CORE_CHAINS = 12;
  localparam int RING_CHAINS = 1;
  localparam int TOP_CHAINS = LANES * SLICE_CHAINS + TOP_CORE_CHAINS + RING_CHAINS;

  // register ring
  localparam int RING_ADDR_W = 12;
  localparam int RING_DATA_W = 32;

endpackage
