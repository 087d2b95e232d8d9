// Neighbor force tile. Each j record from the broadcast bus is paired with every loaded i slot, one
// Cartesian component a cycle, through a fixed-latency pipeline with no stall: difference and
// conversion, component products, pair sums and scaling, neighbor compare, scalar unit, mass
// products, force and jerk terms, and the 64-bit accumulators. The stage offsets below count cycles
// from the difference stage of a pair's component 0, and the control chains time every stage.
module nfp_tile (
  input  logic                                   clk_core,
  input  logic                                   clk_en,
  input  logic                                   rst_core_n,
  input  logic                                   jb_valid,
  input  logic [1:0]                             jb_kind,
  input  logic [1:0]                             jb_comp,
  input  logic                                   jb_load,
  input  logic [nfp_pkg::SLOT_BITS-1:0]          jb_slot,
  input  logic [nfp_pkg::JB_DATA_BITS-1:0]       jb_data,
  output logic                                   cand_valid,
  output logic                                   cand_end,
  output logic [nfp_pkg::SLOT_BITS-1:0]          cand_slot,
  output logic [nfp_pkg::INDEX_BITS-1:0]         cand_index,
  output logic [nfp_pkg::CAND_FLAG_BITS-1:0]     cand_flags,
  input  logic [nfp_pkg::DRAIN_ADDR_BITS-1:0]    drain_addr,
  output logic [63:0]                            drain_data,
  input  logic                                   scan_en,
  input  logic [nfp_pkg::SCAN_TILE_CHAINS-1:0]   scan_in,
  output logic [nfp_pkg::SCAN_TILE_CHAINS-1:0]   scan_out
);

  import nfp_pkg::I_SLOTS;
  import nfp_pkg::SLOT_BITS;
  import nfp_pkg::INDEX_BITS;
  import nfp_pkg::JB_DATA_BITS;

  // stage offsets: the cycle, counted from a pair's difference stage, in which a value is ready
  localparam int DIFFERENCE = 0;    // operands, D
  localparam int PRODUCT = 2;       // dxf and dv, after C
  localparam int SQUARE = 3;        // p
  localparam int CROSS = 4;         // t
  localparam int SCALE = 8;         // r2
  localparam int NEIGHBOR = 10;     // s, N
  localparam int KERNEL = 10;       // K
  localparam int MG1 = 14;          // g1
  localparam int AB = 15;           // g0 and mg1
  localparam int FORCE = 16;        // a and b, F
  localparam int FORCE_ADD = 18;    // f, e and h, force A
  localparam int JERK_ADD = 20;     // k, jerk A
  localparam int LAST = JERK_ADD + 1;
  localparam int FILE_DEPTH = (FORCE - PRODUCT + 2) / 3;
  localparam int RECORD = 3 * I_SLOTS;

  // Latencies at the pins, counted from a record's first beat at the jb_ pins. A j record's first
  // pair starts three cycles after that beat, and slot n another 3n cycles later. CAND_LATENCY is
  // the cycle of the last slot's candidate at the cand_ pins, ACCUMULATE_LATENCY the first cycle in
  // which a drain read sees the record's last accumulator update. The end marker leaves after the
  // last update of every j record that started 3 x I_SLOTS cycles or more before the end record.
  localparam int PAIR_START = 3;
  localparam int CAND_LATENCY = PAIR_START + 3 * (I_SLOTS - 1) + NEIGHBOR + 1;
  localparam int ACCUMULATE_LATENCY = PAIR_START + 3 * (I_SLOTS - 1) + JERK_ADD + 2 + 1;
  localparam int END_LATENCY = ACCUMULATE_LATENCY - RECORD;
  localparam int TILE_LATENCY = (ACCUMULATE_LATENCY > END_LATENCY) ? ACCUMULATE_LATENCY : END_LATENCY;

  // pair chain stage that holds a pair at an offset
  function automatic int pair_stage(input int offset);
    return (offset - 1) / 3;
  endfunction

  // record chain stage that holds the record of a slot's pair at an offset
  function automatic int record_stage(input int offset, input int slot);
    return (offset + 3 * slot + 1) / RECORD;
  endfunction

  localparam int SLOT_LAST = pair_stage(JERK_ADD + 2);
  localparam int MASS_LAST = record_stage(AB, I_SLOTS - 1);
  localparam int INDEX_LAST = record_stage(NEIGHBOR, I_SLOTS - 1);

  logic                       reset_n_q;
  logic                       reset_active;
  logic                       clk_root;

  logic [JB_DATA_BITS-1:0]    beat_data;
  logic [1:0]                 beat_comp;
  logic [SLOT_BITS-1:0]       beat_slot;
  logic                       beat_j;
  logic                       beat_i;
  logic                       beat_end;
  logic                       beat_config;
  logic [SLOT_BITS-1:0]       pair_slot;
  logic [1:0]                 pair_comp;
  logic [LAST:0]              valid;
  logic [LAST:0]              first;
  logic [LAST:0]              valid_enable;
  logic [LAST:0]              first_enable;
  logic                       end_fire;

  logic                       config_clk;
  logic [23:0]                scale_q;
  logic [23:0]                threshold_q;

  logic [2:0][63:0]           j_position;
  logic [2:0][23:0]           j_velocity;
  logic [23:0]                j_mass;
  logic [INDEX_BITS-1:0]      j_index;
  logic [I_SLOTS-1:0][2:0][63:0] i_position;
  logic [I_SLOTS-1:0][2:0][23:0] i_velocity;
  logic [I_SLOTS-1:0][INDEX_BITS-1:0] i_index;
  logic [I_SLOTS-1:0]         i_loaded;

  logic [SLOT_BITS-1:0]       pair_slot_q [SLOT_LAST+1];
  logic                       pair_active [SLOT_LAST+1];
  logic [23:0]                record_mass [MASS_LAST+1];
  logic [INDEX_BITS-1:0]      record_index [INDEX_LAST+1];
  logic [SLOT_BITS-1:0]       neighbor_slot;
  logic [INDEX_BITS-1:0]      neighbor_index;
  logic [SLOT_BITS-1:0]       mass_slot;
  logic [23:0]                mass_mg1;
  logic [23:0]                mass_a;

  logic [23:0]                dxf;
  logic [23:0]                dv;
  logic [23:0]                p;
  logic [23:0]                t;
  logic [23:0]                s;
  logic [19:0]                q;
  logic [23:0]                g0;
  logic [19:0]                g1;
  logic [23:0]                a;
  logic [19:0]                b;
  logic [23:0]                dxf_read;
  logic [23:0]                dv_read;
  logic [23:0]                f;
  logic [19:0]                k;

  logic [1:0]                 write_comp;
  logic [1:0]                 read_comp;
  logic [1:0]                 force_comp;
  logic [1:0]                 jerk_comp;
  logic                       force_active;
  logic                       jerk_active;
  logic [SLOT_BITS-1:0]       force_slot;
  logic [SLOT_BITS-1:0]       jerk_slot;

  // reset stage and root clock gate
  always_ff @(posedge clk_core) begin
    reset_n_q <= rst_core_n;
  end

  assign reset_active = ~reset_n_q;

  nfp_clock_gate u_root_gate (
    .clk(clk_core),
    .enable(clk_en | reset_active),
    .scan_en(scan_en),
    .gated_clk(clk_root)
  );

  // scan chains are stitched by the flow
  assign scan_out = '0;

  // control, with the end marker delay less the two port registers
  nfp_tile_control #(
    .LAST(LAST),
    .END_DELAY(END_LATENCY - 2)
  ) u_control (
    .clk(clk_root),
    .reset_n(reset_n_q),
    .jb_valid(jb_valid),
    .jb_kind(jb_kind),
    .jb_comp(jb_comp),
    .jb_load(jb_load),
    .jb_slot(jb_slot),
    .jb_data(jb_data),
    .beat_data(beat_data),
    .beat_comp(beat_comp),
    .beat_slot(beat_slot),
    .beat_j(beat_j),
    .beat_i(beat_i),
    .beat_end(beat_end),
    .beat_config(beat_config),
    .pair_slot(pair_slot),
    .pair_comp(pair_comp),
    .valid(valid),
    .first(first),
    .end_fire(end_fire)
  );

  // every gate is on while the reset is asserted
  assign valid_enable = valid | {(LAST+1){reset_active}};
  assign first_enable = first | {(LAST+1){reset_active}};

  // component at a stage, from the component-0 flags
  assign write_comp = first[PRODUCT] ? 2'd0 : (first[PRODUCT+1] ? 2'd1 : 2'd2);
  assign read_comp = first[FORCE] ? 2'd0 : (first[FORCE+1] ? 2'd1 : 2'd2);
  assign force_comp = first[FORCE_ADD] ? 2'd0 : (first[FORCE_ADD+1] ? 2'd1 : 2'd2);
  assign jerk_comp = first[JERK_ADD] ? 2'd0 : (first[JERK_ADD+1] ? 2'd1 : 2'd2);

  // configuration
  nfp_clock_gate u_config_gate (
    .clk(clk_root),
    .enable(beat_config | reset_active),
    .scan_en(scan_en),
    .gated_clk(config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!reset_n_q) begin
      scale_q <= '0;
      threshold_q <= '0;
    end else begin
      scale_q <= beat_data[23:0];
      threshold_q <= beat_data[47:24];
    end
  end

  // operands
  nfp_tile_j_operand u_j_operand (
    .clk(clk_root),
    .scan_en(scan_en),
    .reset_active(reset_active),
    .beat_j(beat_j),
    .beat_comp(beat_comp),
    .beat_data(beat_data),
    .position(j_position),
    .velocity(j_velocity),
    .mass(j_mass),
    .index(j_index)
  );

  nfp_tile_slots u_slots (
    .clk(clk_root),
    .scan_en(scan_en),
    .reset_n(reset_n_q),
    .reset_active(reset_active),
    .beat_i(beat_i),
    .beat_end(beat_end),
    .beat_comp(beat_comp),
    .beat_slot(beat_slot),
    .beat_data(beat_data),
    .position(i_position),
    .velocity(i_velocity),
    .index(i_index),
    .loaded(i_loaded)
  );

  nfp_tile_pair #(
    .SLOT_LAST(SLOT_LAST),
    .MASS_LAST(MASS_LAST),
    .INDEX_LAST(INDEX_LAST),
    .FIRST_LAST(LAST)
  ) u_pair (
    .clk(clk_root),
    .scan_en(scan_en),
    .reset_active(reset_active),
    .first(first),
    .first_enable(first_enable),
    .pair_slot(pair_slot),
    .j_mass(j_mass),
    .j_index(j_index),
    .slot_index(i_index),
    .slot_loaded(i_loaded),
    .slot_q(pair_slot_q),
    .active_q(pair_active),
    .mass_q(record_mass),
    .index_q(record_index)
  );

  // record values of the pairs at the neighbor and mass stages
  assign neighbor_slot = pair_slot_q[pair_stage(NEIGHBOR)];
  assign mass_slot = pair_slot_q[pair_stage(MG1)];

  always_comb begin
    neighbor_index = record_index[record_stage(NEIGHBOR, 0)];
    mass_mg1 = record_mass[record_stage(MG1, 0)];
    mass_a = record_mass[record_stage(AB, 0)];
    for (int slot = 1; slot < I_SLOTS; slot++) begin
      if (neighbor_slot == SLOT_BITS'(slot)) begin
        neighbor_index = record_index[record_stage(NEIGHBOR, slot)];
      end
      if (mass_slot == SLOT_BITS'(slot)) begin
        mass_mg1 = record_mass[record_stage(MG1, slot)];
        mass_a = record_mass[record_stage(AB, slot)];
      end
    end
  end

  // D and C: dx, dxf, dv
  nfp_tile_difference u_difference (
    .clk(clk_root),
    .scan_en(scan_en),
    .stage_enable(valid_enable[DIFFERENCE+1:DIFFERENCE]),
    .pair_slot(pair_slot),
    .pair_comp(pair_comp),
    .j_position(j_position),
    .j_velocity(j_velocity),
    .i_position(i_position),
    .i_velocity(i_velocity),
    .dxf(dxf),
    .dv(dv)
  );

  // P: p, t
  nfp_tile_product u_product (
    .clk(clk_root),
    .scan_en(scan_en),
    .stage_enable(valid_enable[PRODUCT+1:PRODUCT]),
    .dxf(dxf),
    .dv(dv),
    .p(p),
    .t(t)
  );

  // S: r2, dd, s, q
  nfp_tile_sum u_sum (
    .clk(clk_root),
    .scan_en(scan_en),
    .p_first_enable(first_enable[SQUARE]),
    .p_last_enable(first_enable[SQUARE+2]),
    .t_first_enable(first_enable[CROSS]),
    .t_last_enable(first_enable[CROSS+2]),
    .select_first(first[SQUARE+1]),
    .r2_enable({first_enable[SQUARE+2] | first_enable[SQUARE+4], first_enable[SQUARE+1] | first_enable[SQUARE+3]}),
    .partial_enable(first_enable[CROSS+2:CROSS+1]),
    .dd_enable(first_enable[CROSS+4:CROSS+3]),
    .s_enable(first_enable[SCALE+1:SCALE]),
    .q_enable(first_enable[AB-3:AB-4]),
    .scale(scale_q),
    .p(p),
    .t(t),
    .s(s),
    .q(q)
  );

  // N: candidate
  nfp_tile_neighbor u_neighbor (
    .clk(clk_root),
    .scan_en(scan_en),
    .reset_n(reset_n_q),
    .reset_active(reset_active),
    .compare(first[NEIGHBOR]),
    .end_fire(end_fire),
    .s(s),
    .threshold(threshold_q),
    .active(pair_active[pair_stage(NEIGHBOR)]),
    .slot(neighbor_slot),
    .index(neighbor_index),
    .cand_valid(cand_valid),
    .cand_end(cand_end),
    .cand_slot(cand_slot),
    .cand_index(cand_index),
    .cand_flags(cand_flags)
  );

  // K: g1, then g0 a cycle later
  nfp_tile_kernel u_kernel (
    .clk(clk_root),
    .scan_en(scan_en),
    .start(first[KERNEL+2:KERNEL]),
    .start_enable(first_enable[KERNEL+4:KERNEL]),
    .s(s),
    .g0(g0),
    .g1(g1)
  );

  // M: a, b
  nfp_tile_mass u_mass (
    .clk(clk_root),
    .scan_en(scan_en),
    .mg1_enable(first_enable[MG1]),
    .ab_enable(first_enable[AB]),
    .mass_mg1(mass_mg1),
    .mass_a(mass_a),
    .g0(g0),
    .g1(g1),
    .q(q),
    .a(a),
    .b(b)
  );

  // dxf and dv wait for a and b
  nfp_tile_operand_file #(
    .DEPTH(FILE_DEPTH)
  ) u_operand_file (
    .clk(clk_root),
    .scan_en(scan_en),
    .reset_n(reset_n_q),
    .reset_active(reset_active),
    .write(valid[PRODUCT]),
    .write_comp(write_comp),
    .read(valid[FORCE]),
    .read_comp(read_comp),
    .dxf(dxf),
    .dv(dv),
    .dxf_read(dxf_read),
    .dv_read(dv_read)
  );

  // F: f, k
  nfp_tile_force u_force (
    .clk(clk_root),
    .scan_en(scan_en),
    .product_enable(valid_enable[FORCE+1:FORCE]),
    .sum_enable(valid_enable[FORCE_ADD+1:FORCE_ADD]),
    .a(a),
    .b(b),
    .dxf(dxf_read),
    .dv(dv_read),
    .f(f),
    .k(k)
  );

  // A: accumulators and drain
  always_comb begin
    force_active = pair_active[pair_stage(FORCE_ADD + 2)];
    force_slot = pair_slot_q[pair_stage(FORCE_ADD + 2)];
    jerk_active = pair_active[pair_stage(JERK_ADD + 2)];
    jerk_slot = pair_slot_q[pair_stage(JERK_ADD + 2)];
    if (first[FORCE_ADD]) begin
      force_active = pair_active[pair_stage(FORCE_ADD)];
      force_slot = pair_slot_q[pair_stage(FORCE_ADD)];
    end else if (first[FORCE_ADD+1]) begin
      force_active = pair_active[pair_stage(FORCE_ADD + 1)];
      force_slot = pair_slot_q[pair_stage(FORCE_ADD + 1)];
    end
    if (first[JERK_ADD]) begin
      jerk_active = pair_active[pair_stage(JERK_ADD)];
      jerk_slot = pair_slot_q[pair_stage(JERK_ADD)];
    end else if (first[JERK_ADD+1]) begin
      jerk_active = pair_active[pair_stage(JERK_ADD + 1)];
      jerk_slot = pair_slot_q[pair_stage(JERK_ADD + 1)];
    end
  end

  nfp_tile_accumulator u_accumulator (
    .clk(clk_root),
    .scan_en(scan_en),
    .reset_n(reset_n_q),
    .reset_active(reset_active),
    .f(f),
    .k(k),
    .force_add(valid[FORCE_ADD] & force_active),
    .force_slot(force_slot),
    .force_comp(force_comp),
    .jerk_add(valid[JERK_ADD] & jerk_active),
    .jerk_slot(jerk_slot),
    .jerk_comp(jerk_comp),
    .clear(beat_i),
    .clear_slot(beat_slot),
    .drain_addr(drain_addr),
    .drain_data(drain_data)
  );

endmodule
