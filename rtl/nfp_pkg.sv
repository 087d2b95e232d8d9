package nfp_pkg;

  // sizing
  localparam int I_SLOTS = 2;
  localparam int TILES = 16;
  localparam int HUBS = 4;
  localparam int SLOT_BITS = 2;
  localparam int INDEX_BITS = 20;

  // record kinds
  localparam logic [1:0] KIND_I = 2'd0;
  localparam logic [1:0] KIND_J = 2'd1;
  localparam logic [1:0] KIND_END = 2'd2;
  localparam logic [1:0] KIND_CONFIG = 2'd3;

  // broadcast beat: position, velocity, extra field
  localparam int JB_DATA_BITS = 112;

  // candidate flags
  localparam int CAND_FLAG_BITS = 2;

  // drain address: slot, quantity, component
  localparam int DRAIN_ADDR_BITS = 5;

  // scan chains
  localparam int SCAN_TILE_CHAINS = 14;
  localparam int SCAN_TOP_CORE_CHAINS = 32;
  localparam int SCAN_TOP_REG_CHAINS = 2;
  localparam int SCAN_TOP_CHAINS = SCAN_TOP_CORE_CHAINS + SCAN_TOP_REG_CHAINS;
  localparam int SCAN_CHAINS = TILES * SCAN_TILE_CHAINS + SCAN_TOP_CHAINS;

endpackage
