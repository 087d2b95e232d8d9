// Force and jerk accumulators, one 64-bit word a slot and component, and the drain read. Each
// result is converted to a fix64 addend and added in the same cycle, and each word has its own clock
// gate, so only the addressed word loads.
module nfp_tile_accumulator (
  input  logic                                 clk,
  input  logic                                 scan_en,
  input  logic                                 reset_n,
  input  logic                                 reset_active,
  input  logic [23:0]                          f,
  input  logic [19:0]                          k,
  input  logic                                 force_add,
  input  logic [nfp_pkg::SLOT_BITS-1:0]        force_slot,
  input  logic [1:0]                           force_comp,
  input  logic                                 jerk_add,
  input  logic [nfp_pkg::SLOT_BITS-1:0]        jerk_slot,
  input  logic [1:0]                           jerk_comp,
  input  logic                                 clear,
  input  logic [nfp_pkg::SLOT_BITS-1:0]        clear_slot,
  input  logic [nfp_pkg::DRAIN_ADDR_BITS-1:0]  drain_addr,
  output logic [63:0]                          drain_data
);

  import nfp_pkg::*;

  logic [63:0]                    force_addend;
  logic                           force_carry;
  logic [63:0]                    jerk_addend;
  logic                           jerk_carry;
  logic [I_SLOTS-1:0][2:0][63:0]  force_q;
  logic [I_SLOTS-1:0][2:0][63:0]  jerk_q;
  logic [63:0]                    force_current;
  logic [63:0]                    jerk_current;
  logic [63:0]                    force_sum;
  logic [63:0]                    jerk_sum;
  logic [DRAIN_ADDR_BITS-1:0]     drain_addr_q;
  logic [63:0]                    drain_selected;

  // fix64 addends
  nfp_fp_to_fix #(
    .FRACTION(15)
  ) u_force_convert (
    .value(f),
    .addend(force_addend),
    .carry(force_carry)
  );

  nfp_fp_to_fix #(
    .FRACTION(11)
  ) u_jerk_convert (
    .value(k),
    .addend(jerk_addend),
    .carry(jerk_carry)
  );

  // read, add
  always_comb begin
    force_current = force_q[0][0];
    jerk_current = jerk_q[0][0];
    for (int slot = 0; slot < I_SLOTS; slot++) begin
      for (int comp = 0; comp < 3; comp++) begin
        if (force_slot == SLOT_BITS'(slot) && force_comp == 2'(comp)) begin
          force_current = force_q[slot][comp];
        end
        if (jerk_slot == SLOT_BITS'(slot) && jerk_comp == 2'(comp)) begin
          jerk_current = jerk_q[slot][comp];
        end
      end
    end
  end

  assign force_sum = force_current + force_addend + {63'd0, force_carry};
  assign jerk_sum = jerk_current + jerk_addend + {63'd0, jerk_carry};

  // words
  for (genvar slot = 0; slot < I_SLOTS; slot++) begin : g_slot
    for (genvar comp = 0; comp < 3; comp++) begin : g_comp
      logic force_clk;
      logic jerk_clk;
      logic cleared;
      logic force_hit;
      logic jerk_hit;

      assign cleared = clear & (clear_slot == SLOT_BITS'(slot));
      assign force_hit = force_add & (force_slot == SLOT_BITS'(slot)) & (force_comp == 2'(comp));
      assign jerk_hit = jerk_add & (jerk_slot == SLOT_BITS'(slot)) & (jerk_comp == 2'(comp));

      nfp_clock_gate u_force_gate (
        .clk(clk),
        .enable(force_hit | cleared | reset_active),
        .scan_en(scan_en),
        .gated_clk(force_clk)
      );

      nfp_clock_gate u_jerk_gate (
        .clk(clk),
        .enable(jerk_hit | cleared | reset_active),
        .scan_en(scan_en),
        .gated_clk(jerk_clk)
      );

      always_ff @(posedge force_clk) begin
        if (!reset_n || cleared) begin
          force_q[slot][comp] <= '0;
        end else begin
          force_q[slot][comp] <= force_sum;
        end
      end

      always_ff @(posedge jerk_clk) begin
        if (!reset_n || cleared) begin
          jerk_q[slot][comp] <= '0;
        end else begin
          jerk_q[slot][comp] <= jerk_sum;
        end
      end
    end
  end

  // drain read: address registered at the port, word two cycles later
  always_comb begin
    drain_selected = '0;
    for (int slot = 0; slot < I_SLOTS; slot++) begin
      for (int comp = 0; comp < 3; comp++) begin
        if (drain_addr_q == {SLOT_BITS'(slot), 1'b0, 2'(comp)}) begin
          drain_selected = force_q[slot][comp];
        end
        if (drain_addr_q == {SLOT_BITS'(slot), 1'b1, 2'(comp)}) begin
          drain_selected = jerk_q[slot][comp];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    drain_addr_q <= drain_addr;
    drain_data <= drain_selected;
  end

endmodule
