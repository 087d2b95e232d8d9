// i-particle slots: position, velocity and index of each held particle, and its loaded flag
module nfp_tile_slots (
  input  logic                                 clk,
  input  logic                                 scan_en,
  input  logic                                 reset_n,
  input  logic                                 reset_active,
  input  logic                                 beat_i,
  input  logic                                 beat_end,
  input  logic [1:0]                           beat_comp,
  input  logic [nfp_pkg::SLOT_BITS-1:0]        beat_slot,
  input  logic [nfp_pkg::JB_DATA_BITS-1:0]     beat_data,
  output logic [nfp_pkg::I_SLOTS-1:0][2:0][63:0] position,
  output logic [nfp_pkg::I_SLOTS-1:0][2:0][23:0] velocity,
  output logic [nfp_pkg::I_SLOTS-1:0][nfp_pkg::INDEX_BITS-1:0] index,
  output logic [nfp_pkg::I_SLOTS-1:0]          loaded
);

  import nfp_pkg::*;

  logic [I_SLOTS-1:0][2:0][63:0] position_q;
  logic [I_SLOTS-1:0][2:0][23:0] velocity_q;
  logic [I_SLOTS-1:0][INDEX_BITS-1:0] index_q;
  logic [I_SLOTS-1:0]       loaded_q;

  for (genvar slot = 0; slot < I_SLOTS; slot++) begin : g_slot

    logic [2:0] comp_clk;
    logic       slot_beat;

    assign slot_beat = beat_i & (beat_slot == SLOT_BITS'(slot));

    // one gate a component
    for (genvar comp = 0; comp < 3; comp++) begin : g_comp
      nfp_clock_gate u_gate (
        .clk(clk),
        .enable((slot_beat & (beat_comp == 2'(comp))) | reset_active),
        .scan_en(scan_en),
        .gated_clk(comp_clk[comp])
      );

      always_ff @(posedge comp_clk[comp]) begin
        position_q[slot][comp] <= beat_data[63:0];
        velocity_q[slot][comp] <= beat_data[87:64];
      end
    end

    always_ff @(posedge comp_clk[1]) begin
      index_q[slot] <= beat_data[88 +: INDEX_BITS];
    end

    // loaded after the last beat, until the end record
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        loaded_q[slot] <= 1'b0;
      end else if (slot_beat & (beat_comp == 2'd2)) begin
        loaded_q[slot] <= 1'b1;
      end else if (beat_end) begin
        loaded_q[slot] <= 1'b0;
      end
    end

  end

  assign position = position_q;
  assign velocity = velocity_q;
  assign index = index_q;
  assign loaded = loaded_q;

endmodule
