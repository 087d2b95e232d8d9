// j operand register: the current j record, held for its pairs with every slot
module nfp_tile_j_operand (
  input  logic                                 clk,
  input  logic                                 scan_en,
  input  logic                                 reset_active,
  input  logic                                 beat_j,
  input  logic [1:0]                           beat_comp,
  input  logic [nfp_pkg::JB_DATA_BITS-1:0]     beat_data,
  output logic [2:0][63:0]                     position,
  output logic [2:0][23:0]                     velocity,
  output logic [23:0]                          mass,
  output logic [nfp_pkg::INDEX_BITS-1:0]       index
);

  logic [2:0]                     comp_clk;
  logic [2:0][63:0]               position_q;
  logic [2:0][23:0]               velocity_q;
  logic [23:0]                    mass_q;
  logic [nfp_pkg::INDEX_BITS-1:0] index_q;

  // one gate a component
  for (genvar comp = 0; comp < 3; comp++) begin : g_comp
    nfp_clock_gate u_gate (
      .clk(clk),
      .enable((beat_j & (beat_comp == 2'(comp))) | reset_active),
      .scan_en(scan_en),
      .gated_clk(comp_clk[comp])
    );

    always_ff @(posedge comp_clk[comp]) begin
      position_q[comp] <= beat_data[63:0];
      velocity_q[comp] <= beat_data[87:64];
    end
  end

  // mass in beat 0, index in beat 1
  always_ff @(posedge comp_clk[0]) begin
    mass_q <= beat_data[111:88];
  end

  always_ff @(posedge comp_clk[1]) begin
    index_q <= beat_data[88 +: nfp_pkg::INDEX_BITS];
  end

  assign position = position_q;
  assign velocity = velocity_q;
  assign mass = mass_q;
  assign index = index_q;

endmodule
