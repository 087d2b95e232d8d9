`timescale 1ns/1ps

// Stall, FIFO checks and counter deposit of the directed runs, bound into RTL runs of tb/run.sh alone
//
// The sign-off runs of the bench also simulate netlists and may reach no further than the ports,
// so this file is not in the bench's file list of design.json.
package nfp_tb_directed_pkg;

  // candidate FIFO sizes of the specification (Top section)
  localparam int SPEC_FIFO_DEPTH = 11;
  localparam int SPEC_NEAR_FULL_LEVEL = 2;

  // Once the ingress holds, the port can still take what fits in its two-entry skid buffer and its
  // three-beat record buffer, and the three beats that a record in issue frees.
  localparam int HOLD_PORT_BEATS = 2 + 3 + 3;

  localparam int FIFOS = 16;

  // the compute reset's distribution takes at most 8 cycles
  localparam int RESET_REACH_CYCLES = 8;

  int fifos_attached = 0;
  int fifo_level [FIFOS];

endpackage

// Scoreboard of one candidate FIFO: every candidate leaves once, in order and unchanged, and the
// FIFO never holds more than the specified depth.
module nfp_tb_fifo_check
  import nfp_pkg::*;
(
  input logic                       clk,
  input logic                       reset_n,
  input logic                       sweep_clear,
  input logic                       push,
  input logic                       pop,
  input logic [$clog2(CAND_FIFO_DEPTH + 1)-1:0] count,
  input logic [SLOT_BITS-1:0]       cand_slot,
  input logic [INDEX_BITS-1:0]      cand_index,
  input logic [CAND_FLAG_BITS-1:0]  cand_flags,
  input logic [SLOT_INDEX_BITS-1:0] head_slot,
  input logic [ENTRY_BITS-1:0]      head_entry
);

  import nfp_tb_pkg::*;
  import nfp_tb_directed_pkg::*;

  typedef struct packed {
    logic [SLOT_BITS-1:0] slot;
    logic [CAND_FLAG_BITS-1:0] flags;
    logic [INDEX_BITS-1:0] index;
  } candidate_t;

  candidate_t held [$];
  int id;
  bit checks_on;

  initial begin
    id = fifos_attached;
    fifos_attached++;
    fifo_level[id] = 0;
    checks_on = 1'b0;
  end

  always @(posedge clk) begin
    candidate_t item;
    // The checks arm only once the bench's first compute reset has reached this FIFO, since a
    // random start can hold reset_n low, or pulse it, before any reset is driven.
    if (!reset_n) begin
      held.delete();
      if (nfp_tb.core_armed && !nfp_tb.rst_core_n && nfp_tb.core_low_run >= RESET_REACH_CYCLES)
        checks_on = 1'b1;
    end else if (checks_on) begin
      // occupancy before this edge
      if (int'(count) != held.size())
        nfp_tb.fail($sformatf("%m: FIFO level %0d, but %0d candidates pushed and not popped", count, held.size()));

      if (pop) begin
        if (held.size() == 0) begin
          nfp_tb.fail($sformatf("%m: pop with no candidate held"));
        end else begin
          item = held.pop_front();
          if (int'(head_slot) != int'(item.slot) || head_entry != {item.flags, item.index})
            nfp_tb.fail($sformatf("%m: popped slot %0d entry %06h, expected slot %0d entry %06h", head_slot,
                                  head_entry, item.slot, {item.flags, item.index}));
          fifo_pops++;
        end
      end
      if (push) begin
        held.push_back('{slot: cand_slot, flags: cand_flags, index: cand_index});
        fifo_pushes++;
      end

      if (held.size() > SPEC_FIFO_DEPTH)
        nfp_tb.fail($sformatf("%m: FIFO overflow, %0d candidates held against the specified depth of %0d",
                              held.size(), SPEC_FIFO_DEPTH));
      if (held.size() > fifo_peak_level)
        fifo_peak_level = held.size();

      if (sweep_clear && held.size() != 0)
        nfp_tb.fail($sformatf("%m: %0d candidates left at the end of the sweep", held.size()));
    end
    fifo_level[id] = held.size();
  end

endmodule

// Stall of one list manager. Its write-queue room is held at 0, so it takes nothing from its
// FIFOs, as it would behind an SRAM write port that takes no word. The words already in its lanes
// and queue still reach the SRAM.
module nfp_tb_list_stall #(
  parameter int HUB = 0
) (
  input logic clk
);

  import nfp_tb_pkg::*;

  always @(negedge clk) begin
    if (stall_request && stall_hub == HUB) begin
      stall_request = 1'b0;
      force u_list.room = 1'b0;
      $display("list manager of hub %0d stalled at %0.3f ns for %0d cycles", HUB, $realtime, stall_cycles);
      repeat (stall_cycles)
        @(negedge clk);
      release u_list.room;
      stalls_done++;
      $display("list manager of hub %0d released at %0.3f ns", HUB, $realtime);
    end
  end

endmodule

// Port behaviour while a FIFO is near full, and the SWEEPS deposit.
module nfp_tb_hold_check (
  input logic clk_core,
  input logic rst_core_n,
  input logic s_axis_tvalid,
  input logic s_axis_tready
);

  import nfp_tb_pkg::*;
  import nfp_tb_directed_pkg::*;

  bit near_full;
  bit stretch;
  int stretch_beats;

  initial begin
    probe_attached = 1'b1;
    near_full = 1'b0;
    stretch = 1'b0;
    stretch_beats = 0;
    clear_probe_figures();
  end

  // FIFO levels settle after the rising edge, so the state of the cycle is read at the falling edge
  always @(negedge clk_core) begin
    near_full = 1'b0;
    for (int fifo = 0; fifo < FIFOS; fifo++)
      if (fifo_level[fifo] >= SPEC_NEAR_FULL_LEVEL)
        near_full = 1'b1;

    if (deposit_request) begin
      deposit_request = 1'b0;
      u_status.sweeps = deposit_value;
      $display("SWEEPS deposited as %08h at %0.3f ns", deposit_value, $realtime);
    end
  end

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      stretch = 1'b0;
    end else if (near_full) begin
      if (!stretch) begin
        stretch = 1'b1;
        stretch_beats = 0;
      end
      fifo_near_full_cycles++;
      if (s_axis_tvalid && s_axis_tready) begin
        stretch_beats++;
        if (stretch_beats > port_beats_peak)
          port_beats_peak = stretch_beats;
        if (stretch_beats > HOLD_PORT_BEATS)
          nfp_tb.fail($sformatf("s_axis took %0d beats while a candidate FIFO was near full, %0d fit the ingress buffers",
                                stretch_beats, HOLD_PORT_BEATS));
      end
    end else begin
      stretch = 1'b0;
    end
  end

endmodule

bind nfp_cand_fifo nfp_tb_fifo_check u_fifo_check (.*);
bind nfp_hub nfp_tb_list_stall #(.HUB(HUB)) u_list_stall (.clk(clk));
bind nfp_top nfp_tb_hold_check u_hold_check (.*);
