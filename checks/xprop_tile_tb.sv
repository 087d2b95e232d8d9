// Four-state reset check of nfp_tile alone: all-X start, reset at the core minimum, clock enable off
`timescale 1ns/1ps

module xprop_tile_tb;

  import nfp_pkg::*;

  localparam int CORE_RESET_CYCLES = 24;
  localparam int WATCH_CYCLES = 400;
  localparam real PERIOD_NS = 1.0;

  logic clk_core = 1'b0;
  logic rst_core_n = 1'b1;
  logic cand_valid;
  logic cand_end;

  nfp_tile dut (
    .clk_core(clk_core),
    .clk_en(1'b0),
    .rst_core_n(rst_core_n),
    .jb_valid(1'b0),
    .jb_kind('0),
    .jb_comp('0),
    .jb_load(1'b0),
    .jb_slot('0),
    .jb_data('0),
    .cand_valid(cand_valid),
    .cand_end(cand_end),
    .cand_slot(),
    .cand_index(),
    .cand_flags(),
    .drain_addr('0),
    .drain_data(),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out()
  );

  always #(PERIOD_NS / 2) clk_core = ~clk_core;

  bit watching;
  int samples;
  int unknown_valid;
  int unknown_end;

  always @(posedge clk_core) begin
    if (watching) begin
      samples++;
      if ($isunknown(cand_valid))
        unknown_valid++;
      if ($isunknown(cand_end))
        unknown_end++;
    end
  end

  function automatic void show(string name, int unknown);
    $display("XPROP %s samples %0d unknown %0d", name, samples, unknown);
    if (samples == 0 || unknown != 0)
      $error("%s unknown in %0d of %0d samples after reset", name, unknown, samples);
  endfunction

  // The design's own assertions fail on the X state before any reset, so they start after it.
  initial begin
    $assertoff;
    repeat (8)
      @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (CORE_RESET_CYCLES)
      @(negedge clk_core);
    rst_core_n = 1'b1;
    watching = 1'b1;
    $asserton;
    repeat (WATCH_CYCLES)
      @(negedge clk_core);
    show("cand_valid", unknown_valid);
    show("cand_end", unknown_end);
    $display("XPROP DONE signals 2");
    $finish;
  end

endmodule
