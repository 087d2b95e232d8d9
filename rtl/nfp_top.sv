// Neighbor force macro: sixteen tiles on a spine of ingress, hubs, list managers, SRAMs and drain.
// Records enter at the west, are broadcast east through the four hubs, and the tiles' candidates
// become neighbor lists in each hub's SRAM. After the end record the drain at the east reads the
// accumulators and lists out as result records. The register block runs on clk_reg.
module nfp_top
  import nfp_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   rst_core_n,
  input  logic                   clk_reg,
  input  logic                   rst_reg_n,

  input  logic [127:0]           s_axis_tdata,
  input  logic                   s_axis_tvalid,
  input  logic                   s_axis_tlast,
  output logic                   s_axis_tready,

  output logic [127:0]           m_axis_tdata,
  output logic                   m_axis_tvalid,
  output logic                   m_axis_tlast,
  input  logic                   m_axis_tready,

  input  logic                   reg_req,
  input  logic                   reg_we,
  input  logic [15:0]            reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_ack,
  output logic [31:0]            reg_rdata,

  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int TILE_BITS = $clog2(TILES);

  // port reset registers
  logic core_reset_n;
  logic register_reset_n;
  logic drain_reset_n;

  nfp_reset_stage u_core_reset (
    .clk(clk_core),
    .reset_n_in(rst_core_n),
    .reset_n_out(core_reset_n)
  );

  nfp_reset_stage u_register_reset (
    .clk(clk_reg),
    .reset_n_in(rst_reg_n),
    .reset_n_out(register_reset_n)
  );

  nfp_reset_stage u_drain_reset (
    .clk(clk_core),
    .reset_n_in(core_reset_n),
    .reset_n_out(drain_reset_n)
  );

  // register block and crossing
  logic core_running;
  logic acknowledge_toggle;
  logic [31:0] core_read_data;
  logic request_toggle;
  logic [1:0] request_operation;
  logic [1:0] request_select;
  logic [1:0] request_data;
  logic cfg_loaded;
  logic list_enable;
  logic [1:0] error_clear;
  logic [31:0] status;
  logic [31:0] sweeps;
  logic [31:0] j_records;
  logic [31:0] hold_cycles;

  nfp_regs u_regs (
    .clk(clk_reg),
    .reset_n(register_reset_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .core_reset_n(core_reset_n),
    .acknowledge_toggle(acknowledge_toggle),
    .core_read_data(core_read_data),
    .core_running(core_running),
    .request_toggle(request_toggle),
    .request_operation(request_operation),
    .request_select(request_select),
    .request_data(request_data)
  );

  nfp_crossing_core u_crossing (
    .clk(clk_core),
    .reset_n(core_reset_n),
    .register_reset_n(register_reset_n),
    .register_core_running(core_running),
    .request_toggle(request_toggle),
    .request_operation(request_operation),
    .request_select(request_select),
    .request_data(request_data),
    .acknowledge_toggle(acknowledge_toggle),
    .read_data(core_read_data),
    .status(status),
    .sweeps(sweeps),
    .j_records(j_records),
    .hold_cycles(hold_cycles),
    .cfg_loaded(cfg_loaded),
    .list_enable(list_enable),
    .error_clear(error_clear)
  );

  // ingress
  logic [HUBS-1:0] hub_hold;
  logic end_left;
  logic [LOAD_COUNT_BITS-1:0] loaded_count;
  logic sweep_done;
  logic protocol_error;
  logic nocfg_error;
  logic scale_valid;
  logic busy;
  logic sweep_start;
  logic j_record;
  logic hold_cycle;
  logic draining;
  logic sweep_overflow;

  // broadcast bus, index 0 from the ingress, index k + 1 from hub k
  logic bus_valid [HUBS+1];
  logic [1:0] bus_kind [HUBS+1];
  logic [1:0] bus_comp [HUBS+1];
  logic [TILE_BITS-1:0] bus_tile [HUBS+1];
  logic [SLOT_BITS-1:0] bus_slot [HUBS+1];
  logic [JB_DATA_BITS-1:0] bus_data [HUBS+1];
  logic wake [HUBS+1];

  nfp_ingress u_ingress (
    .clk(clk_core),
    .reset_n(core_reset_n),
    .port_reset_n(rst_core_n),
    .scan_en(scan_en),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .cfg_loaded(cfg_loaded),
    .hub_hold(hub_hold),
    .bus_valid(bus_valid[0]),
    .bus_kind(bus_kind[0]),
    .bus_comp(bus_comp[0]),
    .bus_tile(bus_tile[0]),
    .bus_slot(bus_slot[0]),
    .bus_data(bus_data[0]),
    .wake(wake[0]),
    .end_left(end_left),
    .loaded_count(loaded_count),
    .sweep_done(sweep_done),
    .protocol_error(protocol_error),
    .nocfg_error(nocfg_error),
    .scale_valid(scale_valid),
    .busy(busy),
    .sweep_start(sweep_start),
    .j_record(j_record),
    .hold_cycle(hold_cycle)
  );

  nfp_status u_status (
    .clk(clk_core),
    .reset_n(core_reset_n),
    .cfg_loaded(cfg_loaded),
    .scale_valid(scale_valid),
    .busy(busy),
    .draining(draining),
    .sweep_overflow(sweep_overflow),
    .protocol_error(protocol_error),
    .nocfg_error(nocfg_error),
    .sweep_start(sweep_start),
    .sweep_done(sweep_done),
    .j_record(j_record),
    .hold_cycle(hold_cycle),
    .error_clear(error_clear),
    .status(status),
    .sweeps(sweeps),
    .j_records(j_records),
    .hold_cycles(hold_cycles)
  );

  // drain request broadcast and word chain, index k + 1 from hub k
  logic request_valid;
  logic [1:0] request_hub;
  logic [1:0] request_tile;
  logic [1:0] request_kind;
  logic [LIST_ADDRESS_BITS-1:0] request_address;
  logic word_valid [HUBS+1];
  logic [63:0] word [HUBS+1];
  logic [HUBS-1:0] list_done;
  logic [HUBS-1:0] list_overflow;

  assign word_valid[0] = 1'b0;
  assign word[0] = '0;

  // SRAMs shared by hubs 0 and 1 and by hubs 2 and 3, three slots only
  logic [HUBS-1:0] shared_turn;
  logic [HUBS-1:0] shared_write;
  logic [HUBS-1:0] shared_read;
  logic [HUBS-1:0][SRAM_ADDR_BITS-1:0] shared_address;
  logic [HUBS-1:0][SRAM_DATA_BITS-1:0] shared_write_data;
  logic [HUBS-1:0][SRAM_DATA_BITS-1:0] shared_read_data;

  for (genvar pair = 0; pair < HUBS / 2; pair++) begin : g_shared
    if (SHARED_LISTS) begin : g_sram
      logic [SRAM_DATA_BITS-1:0] read_data;

      nfp_shared_sram u_shared (
        .clk(clk_core),
        .reset_n(core_reset_n),
        .turn(shared_turn[2*pair +: 2]),
        .write(shared_write[2*pair +: 2]),
        .read(shared_read[2*pair +: 2]),
        .address(shared_address[2*pair +: 2]),
        .write_data(shared_write_data[2*pair +: 2]),
        .read_data(read_data)
      );

      assign shared_read_data[2*pair] = read_data;
      assign shared_read_data[2*pair + 1] = read_data;
    end else begin : g_none
      assign shared_turn[2*pair +: 2] = '0;
      assign shared_read_data[2*pair] = '0;
      assign shared_read_data[2*pair + 1] = '0;
    end
  end

  // tile pins
  logic [TILES-1:0] tile_clk_en;
  logic [TILES-1:0] tile_reset_n;
  logic [TILES-1:0] jb_load;
  logic [TILES-1:0] cand_valid;
  logic [TILES-1:0] cand_end;
  logic [TILES-1:0][SLOT_BITS-1:0] cand_slot;
  logic [TILES-1:0][INDEX_BITS-1:0] cand_index;
  logic [TILES-1:0][CAND_FLAG_BITS-1:0] cand_flags;
  logic [HUBS-1:0][DRAIN_ADDR_BITS-1:0] drain_addr;
  logic [TILES-1:0][63:0] drain_data;

  for (genvar hub = 0; hub < HUBS; hub++) begin : g_hub
    nfp_hub #(
      .HUB(hub)
    ) u_hub (
      .clk(clk_core),
      .reset_n_in(core_reset_n),
      .scan_en(scan_en),
      .bus_valid_in(bus_valid[hub]),
      .bus_kind_in(bus_kind[hub]),
      .bus_comp_in(bus_comp[hub]),
      .bus_tile_in(bus_tile[hub]),
      .bus_slot_in(bus_slot[hub]),
      .bus_data_in(bus_data[hub]),
      .wake_in(wake[hub]),
      .bus_valid_out(bus_valid[hub+1]),
      .bus_kind_out(bus_kind[hub+1]),
      .bus_comp_out(bus_comp[hub+1]),
      .bus_tile_out(bus_tile[hub+1]),
      .bus_slot_out(bus_slot[hub+1]),
      .bus_data_out(bus_data[hub+1]),
      .wake_out(wake[hub+1]),
      .tile_clk_en(tile_clk_en[HUB_TILES*hub +: HUB_TILES]),
      .tile_reset_n(tile_reset_n[HUB_TILES*hub +: HUB_TILES]),
      .jb_load(jb_load[HUB_TILES*hub +: HUB_TILES]),
      .cand_valid(cand_valid[HUB_TILES*hub +: HUB_TILES]),
      .cand_end(cand_end[HUB_TILES*hub +: HUB_TILES]),
      .cand_slot(cand_slot[HUB_TILES*hub +: HUB_TILES]),
      .cand_index(cand_index[HUB_TILES*hub +: HUB_TILES]),
      .cand_flags(cand_flags[HUB_TILES*hub +: HUB_TILES]),
      .drain_addr(drain_addr[hub]),
      .drain_data(drain_data[HUB_TILES*hub +: HUB_TILES]),
      .hold(hub_hold[hub]),
      .request_valid(request_valid),
      .request_hub(request_hub),
      .request_tile(request_tile),
      .request_kind(request_kind),
      .request_address(request_address),
      .sweep_clear_in(sweep_done),
      .shared_turn(shared_turn[hub]),
      .shared_write(shared_write[hub]),
      .shared_read(shared_read[hub]),
      .shared_address(shared_address[hub]),
      .shared_write_data(shared_write_data[hub]),
      .shared_read_data(shared_read_data[hub]),
      .word_valid_in(word_valid[hub]),
      .word_in(word[hub]),
      .word_valid_out(word_valid[hub+1]),
      .word_out(word[hub+1]),
      .list_done(list_done[hub]),
      .list_overflow(list_overflow[hub])
    );
  end

  // tiles, t = 2 x column + row
  for (genvar tile = 0; tile < TILES; tile++) begin : g_tile
    localparam int HUB = tile / HUB_TILES;

    nfp_tile u_tile (
      .clk_core(clk_core),
      .clk_en(tile_clk_en[tile]),
      .rst_core_n(tile_reset_n[tile]),
      .jb_valid(bus_valid[HUB+1]),
      .jb_kind(bus_kind[HUB+1]),
      .jb_comp(bus_comp[HUB+1]),
      .jb_load(jb_load[tile]),
      .jb_slot(bus_slot[HUB+1]),
      .jb_data(bus_data[HUB+1]),
      .cand_valid(cand_valid[tile]),
      .cand_end(cand_end[tile]),
      .cand_slot(cand_slot[tile]),
      .cand_index(cand_index[tile]),
      .cand_flags(cand_flags[tile]),
      .drain_addr(drain_addr[HUB]),
      .drain_data(drain_data[tile]),
      .scan_en(scan_en),
      .scan_in(scan_in[SCAN_TILE_CHAINS*tile +: SCAN_TILE_CHAINS]),
      .scan_out(scan_out[SCAN_TILE_CHAINS*tile +: SCAN_TILE_CHAINS])
    );
  end

  // the top's own chains are stitched after synthesis
  assign scan_out[SCAN_CHAINS-1:TILES*SCAN_TILE_CHAINS] = '0;

  // drain
  nfp_drain u_drain (
    .clk(clk_core),
    .reset_n(drain_reset_n),
    .port_reset_n(rst_core_n),
    .scan_en(scan_en),
    .wake(wake[HUBS]),
    .end_left(end_left),
    .loaded_count(loaded_count),
    .list_done(list_done),
    .list_overflow(list_overflow),
    .list_enable(list_enable),
    .sweep_done(sweep_done),
    .draining(draining),
    .sweep_overflow(sweep_overflow),
    .request_valid(request_valid),
    .request_hub(request_hub),
    .request_tile(request_tile),
    .request_kind(request_kind),
    .request_address(request_address),
    .word_valid(word_valid[HUBS]),
    .word(word[HUBS]),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(m_axis_tready)
  );

endmodule
