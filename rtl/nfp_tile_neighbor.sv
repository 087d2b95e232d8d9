// Neighbor compare and the candidate port. The end marker takes the port in a cycle that no candidate
// uses: earlier j records start at least 3 x I_SLOTS cycles ahead of the end record, and the next
// sweep's records follow only after the drain.
module nfp_tile_neighbor (
  input  logic                                 clk,
  input  logic                                 scan_en,
  input  logic                                 reset_n,
  input  logic                                 reset_active,
  input  logic                                 compare,
  input  logic                                 end_fire,
  input  logic [23:0]                          s,
  input  logic [23:0]                          threshold,
  input  logic                                 active,
  input  logic [nfp_pkg::SLOT_BITS-1:0]        slot,
  input  logic [nfp_pkg::INDEX_BITS-1:0]       index,
  output logic                                 cand_valid,
  output logic                                 cand_end,
  output logic [nfp_pkg::SLOT_BITS-1:0]        cand_slot,
  output logic [nfp_pkg::INDEX_BITS-1:0]       cand_index,
  output logic [nfp_pkg::CAND_FLAG_BITS-1:0]   cand_flags
);

  import nfp_pkg::*;

  localparam logic [23:0] S_IN = 24'h3C23D7;

  // a < b on decoded values, so every zero code is 0
  function automatic logic less(input logic [23:0] a, input logic [23:0] b);
    logic a_zero;
    logic b_zero;
    logic a_negative;
    logic b_negative;
    a_zero = a[22:15] == 8'd0;
    b_zero = b[22:15] == 8'd0;
    a_negative = a[23] & ~a_zero;
    b_negative = b[23] & ~b_zero;
    if (a_zero && b_zero) begin
      return 1'b0;
    end else if (a_zero) begin
      return ~b_negative;
    end else if (b_zero) begin
      return a_negative;
    end else if (a_negative != b_negative) begin
      return a_negative;
    end else if (a_negative) begin
      return a[22:0] > b[22:0];
    end else begin
      return a[22:0] < b[22:0];
    end
  endfunction

  logic   candidate;
  logic   candidate_clk;

  assign candidate = compare & active & less(s, threshold);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cand_valid <= 1'b0;
      cand_end <= 1'b0;
    end else begin
      cand_valid <= candidate | end_fire;
      cand_end <= end_fire;
    end
  end

  nfp_clock_gate u_gate (
    .clk(clk),
    .enable(compare | reset_active),
    .scan_en(scan_en),
    .gated_clk(candidate_clk)
  );

  always_ff @(posedge candidate_clk) begin
    cand_slot <= slot;
    cand_index <= index;
    cand_flags <= {s[22:15] == 8'd0, less(s, S_IN)};
  end

  // Assertions hold from the first reset on. The flag's initial value serves simulation alone, and
  // synthesis drops the flag, which nothing but the assertions reads.
  bit checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      checks_on <= 1'b1;
    end
  end

  no_candidate_at_end_marker: assert property (@(posedge clk) disable iff (!checks_on || !reset_n) !(candidate && end_fire));

endmodule
