// Candidate FIFO beside one tile's cand_ pins, one clock gate an entry
module nfp_cand_fifo
  import nfp_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       scan_en,
  input  logic                       sweep_clear,

  // tile side
  input  logic                       cand_valid,
  input  logic                       cand_end,
  input  logic [SLOT_BITS-1:0]       cand_slot,
  input  logic [INDEX_BITS-1:0]      cand_index,
  input  logic [CAND_FLAG_BITS-1:0]  cand_flags,

  // list manager side
  input  logic                       pop,
  output logic                       not_empty,
  output logic                       drained,
  output logic [SLOT_INDEX_BITS-1:0] head_slot,
  output logic [ENTRY_BITS-1:0]      head_entry,
  output logic                       near_full
);

  localparam int DEPTH = CAND_FIFO_DEPTH;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int WORD_BITS = SLOT_INDEX_BITS + ENTRY_BITS;

  logic [WORD_BITS-1:0] words [2**POINTER_BITS];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] count_next;
  logic push;
  logic end_seen;

  assign push = cand_valid && !cand_end;

  // storage
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_clock;
    logic [WORD_BITS-1:0] word;

    nfp_clock_gate u_gate (
      .clk(clk),
      .enable((push && (write_pointer == POINTER_BITS'(entry))) || !reset_n),
      .scan_en(scan_en),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      word <= {cand_slot[SLOT_INDEX_BITS-1:0], cand_flags, cand_index};
    end

    assign words[entry] = word;
  end

  // pointer values past the depth never occur
  for (genvar entry = DEPTH; entry < 2**POINTER_BITS; entry++) begin : g_unused
    assign words[entry] = '0;
  end

  // pointers, level and end marker
  assign count_next = count + COUNT_BITS'(push) - COUNT_BITS'(pop);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      not_empty <= 1'b0;
      near_full <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count_next;
      not_empty <= (count_next != '0);
      near_full <= (count_next >= COUNT_BITS'(CAND_HOLD_LEVEL));
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || sweep_clear) begin
      end_seen <= 1'b0;
    end else if (cand_valid && cand_end) begin
      end_seen <= 1'b1;
    end
  end

  // the end marker follows the tile's last candidate
  assign drained = end_seen && !not_empty;
  assign {head_slot, head_entry} = words[read_pointer];

  // Assertions hold from the first reset on. The flag's initial value serves simulation alone, and
  // synthesis drops the flag, which nothing but the assertions reads.
  bit checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      checks_on <= 1'b1;
    end
  end

  // the hold must keep the FIFO from overflowing
  no_overflow: assert property (@(posedge clk) disable iff (!checks_on || !reset_n)
    push |-> (count != COUNT_BITS'(DEPTH)) || pop);
  no_underflow: assert property (@(posedge clk) disable iff (!checks_on || !reset_n)
    pop |-> not_empty);

endmodule
