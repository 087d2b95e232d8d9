// Tile control: broadcast input registers, the pair sequencer and the valid chains that time every
// stage. A j record starts pairing once its index beat has been registered, and then presents slot
// 0 to I_SLOTS-1, one component a cycle. valid[k] and first[k] are the sequencer's valid and
// component-0 flags delayed by k cycles, so a stage k cycles after the difference stage reads its
// timing from index k.
module nfp_tile_control #(
  parameter int LAST = 21,
  parameter int END_DELAY = 21
) (
  input  logic                                 clk,
  input  logic                                 reset_n,
  input  logic                                 jb_valid,
  input  logic [1:0]                           jb_kind,
  input  logic [1:0]                           jb_comp,
  input  logic                                 jb_load,
  input  logic [nfp_pkg::SLOT_BITS-1:0]        jb_slot,
  input  logic [nfp_pkg::JB_DATA_BITS-1:0]     jb_data,
  output logic [nfp_pkg::JB_DATA_BITS-1:0]     beat_data,
  output logic [1:0]                           beat_comp,
  output logic [nfp_pkg::SLOT_BITS-1:0]        beat_slot,
  output logic                                 beat_j,
  output logic                                 beat_i,
  output logic                                 beat_end,
  output logic                                 beat_config,
  output logic [nfp_pkg::SLOT_BITS-1:0]        pair_slot,
  output logic [1:0]                           pair_comp,
  output logic [LAST:0]                        valid,
  output logic [LAST:0]                        first,
  output logic                                 end_fire
);

  import nfp_pkg::*;

  logic                   jb_valid_q;
  logic [1:0]             jb_kind_q;
  logic [1:0]             jb_comp_q;
  logic                   jb_load_q;
  logic [SLOT_BITS-1:0]   jb_slot_q;
  logic                   start;
  logic                   busy_q;
  logic [LAST:1]          valid_q;
  logic [LAST:1]          first_q;
  logic [5:0]             end_count_q;

  // input registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      jb_valid_q <= 1'b0;
    end else begin
      jb_valid_q <= jb_valid;
    end
  end

  always_ff @(posedge clk) begin
    jb_kind_q <= jb_kind;
    jb_comp_q <= jb_comp;
    jb_load_q <= jb_load;
    jb_slot_q <= jb_slot;
    beat_data <= jb_data;
  end

  // beat decode
  assign beat_comp = jb_comp_q;
  assign beat_slot = jb_slot_q;
  assign beat_j = jb_valid_q & (jb_kind_q == KIND_J);
  assign beat_i = jb_valid_q & (jb_kind_q == KIND_I) & jb_load_q;
  assign beat_end = jb_valid_q & (jb_kind_q == KIND_END) & (jb_comp_q == 2'd0);
  assign beat_config = jb_valid_q & (jb_kind_q == KIND_CONFIG) & (jb_comp_q == 2'd0);

  // pair sequencer
  assign start = beat_j & (jb_comp_q == 2'd1);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy_q <= 1'b0;
      pair_slot <= '0;
      pair_comp <= 2'd0;
    end else if (start) begin
      busy_q <= 1'b1;
      pair_slot <= '0;
      pair_comp <= 2'd0;
    end else if (busy_q) begin
      if (pair_comp == 2'd2) begin
        pair_comp <= 2'd0;
        pair_slot <= pair_slot + 1'b1;
        if (pair_slot == SLOT_BITS'(I_SLOTS - 1)) begin
          busy_q <= 1'b0;
        end
      end else begin
        pair_comp <= pair_comp + 2'd1;
      end
    end
  end

  // stage timing chains
  assign valid = {valid_q, busy_q};
  assign first = {first_q, busy_q & (pair_comp == 2'd0)};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_q <= '0;
      first_q <= '0;
    end else begin
      valid_q <= valid[LAST-1:0];
      first_q <= first[LAST-1:0];
    end
  end

  // end marker delay
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      end_count_q <= '0;
    end else if (beat_end) begin
      end_count_q <= 6'(END_DELAY);
    end else if (end_count_q != '0) begin
      end_count_q <= end_count_q - 6'd1;
    end
  end

  assign end_fire = end_count_q == 6'd1;

endmodule
