// Broadcast hub for tile columns 2 x HUB and 2 x HUB + 1 (tiles 4 x HUB to 4 x HUB + 3).
// It registers the broadcast bus beside its tiles and passes it east, so hub k sees a beat k
// cycles after hub 0, and drives the tiles' clock enables and reset copies. It holds the four
// candidate FIFOs, the list manager and the list SRAM of its tiles. For the drain it answers a
// request three cycles after it arrives with an accumulator, a list word or the list header, and
// passes the words of the hubs west of it east unchanged.
module nfp_hub
  import nfp_pkg::*;
#(
  parameter int HUB = 0
) (
  input  logic                           clk,
  input  logic                           reset_n_in,
  input  logic                           scan_en,

  // broadcast bus from the west and to the east
  input  logic                           bus_valid_in,
  input  logic [1:0]                     bus_kind_in,
  input  logic [1:0]                     bus_comp_in,
  input  logic [$clog2(TILES)-1:0]       bus_tile_in,
  input  logic [SLOT_BITS-1:0]           bus_slot_in,
  input  logic [JB_DATA_BITS-1:0]        bus_data_in,
  input  logic                           wake_in,
  output logic                           bus_valid_out,
  output logic [1:0]                     bus_kind_out,
  output logic [1:0]                     bus_comp_out,
  output logic [$clog2(TILES)-1:0]       bus_tile_out,
  output logic [SLOT_BITS-1:0]           bus_slot_out,
  output logic [JB_DATA_BITS-1:0]        bus_data_out,
  output logic                           wake_out,

  // tile pins
  output logic [HUB_TILES-1:0]           tile_clk_en,
  output logic [HUB_TILES-1:0]           tile_reset_n,
  output logic [HUB_TILES-1:0]           jb_load,
  input  logic [HUB_TILES-1:0]           cand_valid,
  input  logic [HUB_TILES-1:0]           cand_end,
  input  logic [HUB_TILES-1:0][SLOT_BITS-1:0] cand_slot,
  input  logic [HUB_TILES-1:0][INDEX_BITS-1:0] cand_index,
  input  logic [HUB_TILES-1:0][CAND_FLAG_BITS-1:0] cand_flags,
  output logic [DRAIN_ADDR_BITS-1:0]     drain_addr,
  input  logic [HUB_TILES-1:0][63:0]      drain_data,

  output logic                           hold,

  // drain requests, broadcast from the drain
  input  logic                           request_valid,
  input  logic [1:0]                     request_hub,
  input  logic [1:0]                     request_tile,
  input  logic [1:0]                     request_kind,
  input  logic [LIST_ADDRESS_BITS-1:0]   request_address,
  input  logic                           sweep_clear_in,

  // SRAM shared with the neighbor hub, three slots only
  input  logic                           shared_turn,
  output logic                           shared_write,
  output logic                           shared_read,
  output logic [SRAM_ADDR_BITS-1:0]      shared_address,
  output logic [SRAM_DATA_BITS-1:0]      shared_write_data,
  input  logic [SRAM_DATA_BITS-1:0]      shared_read_data,

  // drain words, west to east
  input  logic                           word_valid_in,
  input  logic [63:0]                    word_in,
  output logic                           word_valid_out,
  output logic [63:0]                    word_out,

  output logic                           list_done,
  output logic                           list_overflow
);

  localparam int TILE_BITS = $clog2(TILES);
  localparam int COUNT_BITS = $clog2(LIST_ENTRIES + 1);
  localparam logic [1:0] REQUEST_ACCUMULATOR = 2'd0;
  localparam logic [1:0] REQUEST_HEADER = 2'd1;
  localparam logic [1:0] REQUEST_LIST = 2'd2;

  // reset stage and copies beside the tiles
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= reset_n_in;
    tile_reset_n <= {HUB_TILES{reset_n_in}};
  end

  // clock enables one cycle ahead of the first beat, forced on in reset
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      wake_out <= 1'b1;
      tile_clk_en <= '1;
    end else begin
      wake_out <= wake_in;
      tile_clk_en <= {HUB_TILES{wake_in}};
    end
  end

  // broadcast bus
  logic bus_clock;

  nfp_clock_gate u_bus_gate (
    .clk(clk),
    .enable(bus_valid_in || bus_valid_out || !reset_n),
    .scan_en(scan_en),
    .gated_clk(bus_clock)
  );

  always_ff @(posedge bus_clock) begin
    if (!reset_n) begin
      bus_valid_out <= 1'b0;
      jb_load <= '0;
    end else begin
      bus_valid_out <= bus_valid_in;
      for (int tile = 0; tile < HUB_TILES; tile++) begin
        jb_load[tile] <= bus_valid_in && (bus_kind_in == KIND_I)
                         && (bus_tile_in == TILE_BITS'(HUB_TILES * HUB + tile));
      end
    end
  end

  always_ff @(posedge bus_clock) begin
    bus_kind_out <= bus_kind_in;
    bus_comp_out <= bus_comp_in;
    bus_tile_out <= bus_tile_in;
    bus_slot_out <= bus_slot_in;
    bus_data_out <= bus_data_in;
  end

  // hub logic clock: on while the tiles are, until the lists are written, and for the end-of-sweep
  // clear, which arrives from the drain while the hub is idle and must reach the FIFOs and lists
  logic hub_clock;
  logic hub_busy;
  logic sweep_clear;

  nfp_clock_gate u_hub_gate (
    .clk(clk),
    .enable(wake_out || hub_busy || sweep_clear_in || sweep_clear || !reset_n),
    .scan_en(scan_en),
    .gated_clk(hub_clock)
  );

  // candidate FIFOs
  logic [HUB_TILES-1:0] fifo_pop;
  logic [HUB_TILES-1:0] fifo_not_empty;
  logic [HUB_TILES-1:0] fifo_drained;
  logic [HUB_TILES-1:0] fifo_near_full;
  logic [HUB_TILES-1:0][SLOT_INDEX_BITS-1:0] fifo_slot;
  logic [HUB_TILES-1:0][ENTRY_BITS-1:0] fifo_entry;

  for (genvar tile = 0; tile < HUB_TILES; tile++) begin : g_fifo
    nfp_cand_fifo u_fifo (
      .clk(hub_clock),
      .reset_n(reset_n),
      .scan_en(scan_en),
      .sweep_clear(sweep_clear),
      .cand_valid(cand_valid[tile]),
      .cand_end(cand_end[tile]),
      .cand_slot(cand_slot[tile]),
      .cand_index(cand_index[tile]),
      .cand_flags(cand_flags[tile]),
      .pop(fifo_pop[tile]),
      .not_empty(fifo_not_empty[tile]),
      .drained(fifo_drained[tile]),
      .head_slot(fifo_slot[tile]),
      .head_entry(fifo_entry[tile]),
      .near_full(fifo_near_full[tile])
    );
  end

  assign hold = |fifo_near_full;

  // list manager
  logic load_valid;
  logic [PARTICLE_BITS-1:0] load_particle;
  logic list_write;
  logic list_shared;
  logic [SRAM_ADDR_BITS-1:0] list_address;
  logic [SRAM_DATA_BITS-1:0] list_data;
  logic [PARTICLE_BITS-1:0] header_particle;
  logic [INDEX_BITS-1:0] header_index;
  logic [COUNT_BITS-1:0] header_count;
  logic header_overflow;
  logic list_busy;

  // i-particle index from beat 1 of an i record loaded into this hub
  assign load_valid = bus_valid_out && (bus_kind_out == KIND_I) && (bus_comp_out == 2'd1)
                      && (bus_tile_out[TILE_BITS-1:2] == 2'(HUB));
  assign load_particle = PARTICLE_BITS'(int'(bus_tile_out[1:0]) * I_SLOTS + int'(bus_slot_out));

  nfp_list_manager #(
    .SHARED_UPPER(1'(HUB % 2))
  ) u_list (
    .clk(hub_clock),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .sweep_clear(sweep_clear),
    .fifo_not_empty(fifo_not_empty),
    .fifo_drained(fifo_drained),
    .fifo_slot(fifo_slot),
    .fifo_entry(fifo_entry),
    .fifo_pop(fifo_pop),
    .load_valid(load_valid),
    .load_particle(load_particle),
    .load_index(bus_data_out[88 +: INDEX_BITS]),
    .shared_turn(shared_turn),
    .write_valid(list_write),
    .write_shared(list_shared),
    .write_address(list_address),
    .write_data(list_data),
    .header_particle(header_particle),
    .header_index(header_index),
    .header_count(header_count),
    .header_overflow(header_overflow),
    .busy(list_busy),
    .done(list_done),
    .overflow(list_overflow)
  );

  assign hub_busy = (|fifo_not_empty) || list_busy;

  // drain request pipeline: request, SRAM read, answer
  logic request_here;
  logic [1:0] stage1_kind;
  logic [1:0] stage1_tile;
  logic stage1_valid;
  logic [LIST_ADDRESS_BITS-1:0] stage1_address;
  logic stage2_valid;
  logic [1:0] stage2_kind;
  logic [1:0] stage2_tile;
  logic [1:0] request_kind_q;
  logic [1:0] request_tile_q;
  logic [LIST_ADDRESS_BITS-1:0] request_address_q;
  logic [INDEX_BITS-1:0] header_index_q;
  logic [COUNT_BITS-1:0] header_count_q;
  logic header_overflow_q;
  logic [SRAM_DATA_BITS-1:0] sram_read_data;
  logic sram_read;
  logic stage1_shared;
  logic stage2_shared;

  always_ff @(posedge hub_clock) begin
    if (!reset_n) begin
      request_here <= 1'b0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      sweep_clear <= 1'b0;
    end else begin
      request_here <= request_valid && (request_hub == 2'(HUB));
      stage1_valid <= request_here;
      stage2_valid <= stage1_valid;
      sweep_clear <= sweep_clear_in;
    end
  end

  always_ff @(posedge hub_clock) begin
    request_kind_q <= request_kind;
    request_tile_q <= request_tile;
    request_address_q <= request_address;
    stage1_kind <= request_kind_q;
    stage1_tile <= request_tile_q;
    stage1_address <= request_address_q;
    stage2_kind <= stage1_kind;
    stage2_tile <= stage1_tile;
    stage2_shared <= stage1_shared;
    header_index_q <= header_index;
    header_count_q <= header_count;
    header_overflow_q <= header_overflow;
  end

  assign drain_addr = request_address_q[DRAIN_ADDR_BITS-1:0];
  assign header_particle = stage1_address[PARTICLE_BITS-1:0];

  // lists of particles past the own SRAM's eight are read from the shared SRAM
  localparam int WORD_BITS = $clog2(LIST_WORDS);
  localparam int SHARED_PARTICLE_BITS = SRAM_ADDR_BITS - 1 - WORD_BITS;
  logic [PARTICLE_BITS-1:0] read_particle;
  logic [WORD_BITS-1:0] read_word;
  logic [SRAM_ADDR_BITS-1:0] shared_read_address;

  assign {read_particle, read_word} = stage1_address;
  assign stage1_shared = SHARED_LISTS && (read_particle >= PARTICLE_BITS'(OWN_PARTICLES));
  assign sram_read = stage1_valid && (stage1_kind == REQUEST_LIST) && !stage1_shared;
  assign shared_read = stage1_valid && (stage1_kind == REQUEST_LIST) && stage1_shared;
  assign shared_read_address = {1'(HUB % 2), SHARED_PARTICLE_BITS'(int'(read_particle) - OWN_PARTICLES),
                                read_word};
  assign shared_write = list_write && list_shared;
  assign shared_address = shared_read ? shared_read_address : list_address;
  assign shared_write_data = list_data;

  // list SRAM, written by the list manager during a sweep and read by the drain after it
  logic own_write;

  assign own_write = list_write && !list_shared;

  nfp_sram u_sram (
    .clk(clk),
    .enable(own_write || sram_read),
    .write(own_write),
    .address(own_write ? list_address : SRAM_ADDR_BITS'(stage1_address)),
    .write_data(list_data),
    .read_data(sram_read_data)
  );

  // drain words east, the header with index [19:0], count [38:32] and overflow [48]
  logic [63:0] answer;
  logic [63:0] header;

  always_comb begin
    header = '0;
    header[INDEX_BITS-1:0] = header_index_q;
    header[32 +: COUNT_BITS] = header_count_q;
    header[48] = header_overflow_q;
  end

  always_comb begin
    case (stage2_kind)
      REQUEST_ACCUMULATOR: answer = drain_data[stage2_tile];
      REQUEST_HEADER: answer = header;
      REQUEST_LIST: answer = stage2_shared ? shared_read_data : sram_read_data;
      default: answer = '0;
    endcase
  end

  always_ff @(posedge hub_clock) begin
    if (!reset_n) begin
      word_valid_out <= 1'b0;
    end else begin
      word_valid_out <= stage2_valid || word_valid_in;
    end
  end

  always_ff @(posedge hub_clock) begin
    word_out <= stage2_valid ? answer : word_in;
  end

  // Assertions hold from the first reset on. The flag's initial value serves simulation alone, and
  // synthesis drops the flag, which nothing but the assertions reads.
  bit checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      checks_on <= 1'b1;
    end
  end

  sram_port_free: assert property (@(posedge clk) disable iff (!checks_on || !reset_n)
    !(list_write && (sram_read || shared_read)));
  words_apart: assert property (@(posedge clk) disable iff (!checks_on || !reset_n) !(stage2_valid && word_valid_in));

endmodule
