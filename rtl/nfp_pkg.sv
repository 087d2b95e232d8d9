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
  localparam int SCAN_TILE_CHAINS = 16;
  localparam int SCAN_TOP_CORE_CHAINS = 44;
  localparam int SCAN_TOP_REG_CHAINS = 2;
  localparam int SCAN_TOP_CHAINS = SCAN_TOP_CORE_CHAINS + SCAN_TOP_REG_CHAINS;
  localparam int SCAN_CHAINS = TILES * SCAN_TILE_CHAINS + SCAN_TOP_CHAINS;

  // tile pipeline bounds, cycles from a record's first beat at the jb_ pins
  // TILE_LATENCY: until its last candidate, end marker and accumulator update have left the tile.
  // CAND_LATENCY: until its last candidate is at the cand_ pins. Both bound the tile's own figures
  // for one to three slots.
  localparam int TILE_LATENCY = 32;
  localparam int CAND_LATENCY = 20;

  // top sizing
  localparam int HUB_TILES = TILES / HUBS;
  localparam int HUB_PARTICLES = HUB_TILES * I_SLOTS;
  localparam int PARTICLES = TILES * I_SLOTS;
  localparam int J_PERIOD = 3 * I_SLOTS;
  localparam int SLOT_INDEX_BITS = (I_SLOTS > 1) ? $clog2(I_SLOTS) : 1;
  localparam int PARTICLE_BITS = $clog2(HUB_PARTICLES);
  localparam int LOAD_COUNT_BITS = $clog2(PARTICLES + 1);

  // neighbor lists
  localparam int LIST_ENTRIES = 64;
  localparam int LIST_WORDS = LIST_ENTRIES / 2;
  localparam int ENTRY_BITS = INDEX_BITS + CAND_FLAG_BITS;
  localparam int SRAM_WORDS = 256;
  localparam int SRAM_ADDR_BITS = 8;
  localparam int SRAM_DATA_BITS = 64;
  localparam int LIST_ADDRESS_BITS = PARTICLE_BITS + $clog2(LIST_WORDS);

  // lists of a hub beyond its own SRAM go to an SRAM shared with the neighbor hub (three slots)
  localparam int OWN_PARTICLES = (HUB_PARTICLES * LIST_WORDS > SRAM_WORDS) ? SRAM_WORDS / LIST_WORDS
                                                                           : HUB_PARTICLES;
  localparam bit SHARED_LISTS = (OWN_PARTICLES < HUB_PARTICLES);

  // candidate FIFO: hold level and depth
  // A FIFO that reaches the hold level stops j issue one cycle later, and the last record started
  // before that reaches hub k's tiles 2 + k cycles after the crossing, so a tile can still deliver
  // candidates for CAND_LATENCY + HUBS + 2 cycles at one every three cycles. The FIFO holds the
  // hold level plus that many, and the end marker is kept as a flag beside it.
  localparam int CAND_HOLD_LEVEL = 2;
  localparam int CAND_IN_FLIGHT = (CAND_LATENCY + HUBS + 2 + 2) / 3;
  localparam int CAND_FIFO_DEPTH = CAND_HOLD_LEVEL + CAND_IN_FLIGHT;

endpackage
