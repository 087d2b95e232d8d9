`timescale 1ns/1ps

// Timing of each sweep at the tiles' pins, bound into RTL runs of tb/run.sh alone
//
// The sign-off runs of the bench see the ports only, because they also simulate netlists whose
// hierarchy differs from the RTL. This file is therefore not in the bench's file list of
// design.json. Its figures come from tb/run.sh and describe the RTL.
package nfp_tb_probe_pkg;

  bit tile_j_seen;
  real tile_first_j_ns;
  real tile_last_end_ns;
  int tile_end_markers;

  function automatic void clear_tiles();
    tile_j_seen = 1'b0;
    tile_first_j_ns = 0.0;
    tile_last_end_ns = 0.0;
    tile_end_markers = 0;
  endfunction

endpackage

// first j beat at the jb_ pins and the end marker at the cand_ pins of one tile
module nfp_tb_tile_probe (
  input logic       clk_core,
  input logic       rst_core_n,
  input logic       jb_valid,
  input logic [1:0] jb_kind,
  input logic [1:0] jb_comp,
  input logic       cand_valid,
  input logic       cand_end
);

  import nfp_tb_probe_pkg::*;

  always @(posedge clk_core) begin
    if (rst_core_n && jb_valid && jb_kind == nfp_pkg::KIND_J && jb_comp == 2'd0 && !tile_j_seen) begin
      tile_j_seen = 1'b1;
      tile_first_j_ns = $realtime;
    end
    if (rst_core_n && cand_valid && cand_end) begin
      tile_end_markers++;
      tile_last_end_ns = $realtime;
    end
  end

endmodule

// Records at the ports. Prints each sweep's figures once its last result beat is accepted.
module nfp_tb_port_probe (
  input logic         clk_core,
  input logic         rst_core_n,
  input logic [127:0] s_axis_tdata,
  input logic         s_axis_tvalid,
  input logic         s_axis_tlast,
  input logic         s_axis_tready,
  input logic         m_axis_tvalid,
  input logic         m_axis_tlast,
  input logic         m_axis_tready
);

  import nfp_tb_pkg::*;
  import nfp_tb_probe_pkg::*;

  nfp_record_parser parser = new();
  string test_name;
  real period_ns;
  bit report_on;
  int sweeps;
  real first_j_port_ns;
  bit results_pending;
  int results_due;
  int results_seen;
  int sweep_j_records;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "cases";
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0)
      period_ns = 1.0;
    report_on = test_name == "workload" || test_name == "clustered";
    sweeps = 0;
    results_pending = 1'b0;
    clear_tiles();
  end

  function automatic longint cycles(real from_ns, real to_ns);
    return longint'((to_ns - from_ns) / period_ns);
  endfunction

  task automatic report();
    longint pairs;
    longint window;
    longint fill;
    longint flush;
    pairs = longint'(results_due) * sweep_j_records;
    window = cycles(tile_first_j_ns, tile_last_end_ns);
    fill = cycles(first_j_port_ns, tile_first_j_ns);
    flush = cycles(tile_last_end_ns, $realtime);
    $display("tile window of sweep %0d: %0d pairs in %0d cycles from the first j beat at a tile's jb_ pins to the last of %0d end markers at the cand_ pins",
             sweeps, pairs, window, tile_end_markers);
    $display("FIGURE tile_pairs_per_kcycle %0d", window > 0 ? pairs * 1000 / window : 0);
    $display("FIGURE fill_cycles %0d", fill);
    $display("FIGURE flush_cycles %0d", flush);
  endtask

  always @(posedge clk_core) begin
    int events;
    if (!rst_core_n) begin
      parser.clear();
      results_pending = 1'b0;
      clear_tiles();
    end else begin
      if (s_axis_tvalid && s_axis_tready) begin
        events = parser.take({3'b000, s_axis_tlast, s_axis_tdata});
        if (events & EVENT_FIRST_J) begin
          first_j_port_ns = $realtime;
          clear_tiles();
        end
        if (events & EVENT_SWEEP_DONE) begin
          sweeps++;
          results_pending = parser.last_results > 0;
          results_due = parser.last_results;
          results_seen = 0;
          sweep_j_records = parser.last_j_records;
        end
      end
      if (m_axis_tvalid && m_axis_tready && m_axis_tlast && results_pending) begin
        results_seen++;
        if (results_seen == results_due) begin
          results_pending = 1'b0;
          if (report_on && sweep_j_records > 0)
            report();
        end
      end
    end
  end

endmodule

bind nfp_tile nfp_tb_tile_probe u_tile_probe (.*);
bind nfp_top nfp_tb_port_probe u_port_probe (.*);
