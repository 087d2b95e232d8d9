// Pair and record attributes on their way down the pipeline. Slot and whether the pair counts are
// taken when a pair starts, and stage k holds them from 3k + 1 to 3k + 3 cycles after the start,
// since pairs start at least three cycles apart. Mass and j index belong to the record: stage r
// takes them from the stage before when the record's slot-0 pair is R r - 2 cycles old (R = 3 x
// I_SLOTS) and holds them for the next R cycles. Stage 0 is the j operand register itself.
module nfp_tile_pair #(
  parameter int SLOT_LAST = 7,
  parameter int MASS_LAST = 3,
  parameter int INDEX_LAST = 2,
  parameter int FIRST_LAST = 21
) (
  input  logic                                 clk,
  input  logic                                 scan_en,
  input  logic                                 reset_active,
  input  logic [FIRST_LAST:0]                  first,
  input  logic [FIRST_LAST:0]                  first_enable,
  input  logic [nfp_pkg::SLOT_BITS-1:0]        pair_slot,
  input  logic [23:0]                          j_mass,
  input  logic [nfp_pkg::INDEX_BITS-1:0]       j_index,
  input  logic [nfp_pkg::I_SLOTS-1:0][nfp_pkg::INDEX_BITS-1:0] slot_index,
  input  logic [nfp_pkg::I_SLOTS-1:0]          slot_loaded,
  output logic [nfp_pkg::SLOT_BITS-1:0]        slot_q [SLOT_LAST+1],
  output logic                                 active_q [SLOT_LAST+1],
  output logic [23:0]                          mass_q [MASS_LAST+1],
  output logic [nfp_pkg::INDEX_BITS-1:0]       index_q [INDEX_LAST+1]
);

  import nfp_pkg::*;

  localparam int RECORD = 3 * I_SLOTS;
  localparam int RECORD_LAST = (MASS_LAST > INDEX_LAST) ? MASS_LAST : INDEX_LAST;

  logic [SLOT_LAST:0]     pair_clk;
  logic [RECORD_LAST:1]   record_clk;
  logic                   loaded;
  logic [INDEX_BITS-1:0]  own_index;

  // pairs
  for (genvar stage = 0; stage <= SLOT_LAST; stage++) begin : g_pair_gate
    nfp_clock_gate u_gate (
      .clk(clk),
      .enable(first_enable[3*stage]),
      .scan_en(scan_en),
      .gated_clk(pair_clk[stage])
    );
  end

  // a pair counts when its slot is loaded and the particle is not the slot's own
  always_comb begin
    loaded = 1'b0;
    own_index = '0;
    for (int slot = 0; slot < I_SLOTS; slot++) begin
      if (pair_slot == SLOT_BITS'(slot)) begin
        loaded = slot_loaded[slot];
        own_index = slot_index[slot];
      end
    end
  end

  always_ff @(posedge pair_clk[0]) begin
    slot_q[0] <= pair_slot;
    active_q[0] <= loaded & (j_index != own_index);
  end

  for (genvar stage = 1; stage <= SLOT_LAST; stage++) begin : g_pair
    always_ff @(posedge pair_clk[stage]) begin
      slot_q[stage] <= slot_q[stage-1];
      active_q[stage] <= active_q[stage-1];
    end
  end

  // records
  assign mass_q[0] = j_mass;
  assign index_q[0] = j_index;

  for (genvar stage = 1; stage <= RECORD_LAST; stage++) begin : g_record
    localparam int OFFSET = RECORD * stage - 2;

    nfp_clock_gate u_gate (
      .clk(clk),
      .enable((first[OFFSET] & (slot_q[(OFFSET - 1) / 3] == '0)) | reset_active),
      .scan_en(scan_en),
      .gated_clk(record_clk[stage])
    );

    if (stage <= MASS_LAST) begin : g_mass
      always_ff @(posedge record_clk[stage]) begin
        mass_q[stage] <= mass_q[stage-1];
      end
    end

    if (stage <= INDEX_LAST) begin : g_index
      always_ff @(posedge record_clk[stage]) begin
        index_q[stage] <= index_q[stage-1];
      end
    end
  end

endmodule
