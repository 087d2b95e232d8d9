// Difference stage: dx = x_j - x_i in fix64 as sign and magnitude, converted to fp24, and
// dv = v_j - v_i in fp24. Both are ready two cycles after the operands are selected.
module nfp_tile_difference (
  input  logic                                 clk,
  input  logic                                 scan_en,
  input  logic [1:0]                           stage_enable,
  input  logic [nfp_pkg::SLOT_BITS-1:0]        pair_slot,
  input  logic [1:0]                           pair_comp,
  input  logic [2:0][63:0]                     j_position,
  input  logic [2:0][23:0]                     j_velocity,
  input  logic [nfp_pkg::I_SLOTS-1:0][2:0][63:0] i_position,
  input  logic [nfp_pkg::I_SLOTS-1:0][2:0][23:0] i_velocity,
  output logic [23:0]                          dxf,
  output logic [23:0]                          dv
);

  import nfp_pkg::*;

  logic           difference_clk;
  logic [63:0]    x_j;
  logic [63:0]    x_i;
  logic [23:0]    v_j;
  logic [23:0]    v_i;
  logic [63:0]    forward;
  logic [63:0]    backward;
  logic [63:0]    difference_q;
  logic           negative_q;

  nfp_clock_gate u_gate (
    .clk(clk),
    .enable(stage_enable[0]),
    .scan_en(scan_en),
    .gated_clk(difference_clk)
  );

  // operand select
  always_comb begin
    x_j = j_position[0];
    v_j = j_velocity[0];
    x_i = i_position[0][0];
    v_i = i_velocity[0][0];
    for (int comp = 0; comp < 3; comp++) begin
      if (pair_comp == 2'(comp)) begin
        x_j = j_position[comp];
        v_j = j_velocity[comp];
      end
    end
    for (int slot = 0; slot < I_SLOTS; slot++) begin
      for (int comp = 0; comp < 3; comp++) begin
        if (pair_slot == SLOT_BITS'(slot) && pair_comp == 2'(comp)) begin
          x_i = i_position[slot][comp];
          v_i = i_velocity[slot][comp];
        end
      end
    end
  end

  // position difference, modulo 2^64, as magnitude and sign
  assign forward = x_j - x_i;
  assign backward = x_i - x_j;

  always_ff @(posedge difference_clk) begin
    difference_q <= forward[63] ? backward : forward;
    negative_q <= forward[63];
  end

  nfp_fp_from_integer #(
    .WIDTH(64),
    .FRACTION(15)
  ) u_convert (
    .clk(clk),
    .scan_en(scan_en),
    .enable(stage_enable[1]),
    .sign(negative_q),
    .magnitude(difference_q),
    .bias(10'sd95),
    .result(dxf)
  );

  // velocity difference
  nfp_fp_add #(
    .FRACTION(15),
    .POSITIVE(1'b0)
  ) u_velocity (
    .clk(clk),
    .scan_en(scan_en),
    .stage_enable(stage_enable),
    .a(v_j),
    .b({~v_i[23], v_i[22:0]}),
    .sum(dv)
  );

endmodule
