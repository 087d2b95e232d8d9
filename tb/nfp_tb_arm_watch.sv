`timescale 1ns/1ps

// When the bench's checks arm against each domain's first reset, bound in by tb/arm_sweep.sh alone

// A release-1.3 bench has one flag for both monitors: build with +define+SINGLE_ARM
`ifdef SINGLE_ARM
  `define CORE_ARMED nfp_tb.armed
  `define REG_ARMED nfp_tb.armed
`else
  `define CORE_ARMED nfp_tb.core_armed
  `define REG_ARMED nfp_tb.reg_armed
`endif

package nfp_tb_arm_watch_pkg;

  // clk_core edges at which a candidate FIFO scoreboard checked before the first compute reset
  int fifo_early_edges = 0;
  int fifos_watched = 0;

endpackage

module nfp_tb_arm_watch;

  import nfp_tb_arm_watch_pkg::*;

  // the bench drives rst_core_n and rst_reg_n to 1 at time 0, so their first falling edges are
  // the first resets that it drives
  realtime core_reset_ns = -1.0;
  realtime reg_reset_ns = -1.0;
  realtime core_armed_ns = -1.0;
  realtime reg_armed_ns = -1.0;
  int core_early_edges = 0;
  int reg_early_edges = 0;

  always @(negedge nfp_tb.rst_core_n)
    if (core_reset_ns < 0.0)
      core_reset_ns = $realtime;

  always @(negedge nfp_tb.rst_reg_n)
    if (reg_reset_ns < 0.0)
      reg_reset_ns = $realtime;

  // monitors sample at the rising edges, so an armed flag counts there
  always @(posedge nfp_tb.clk_core) begin
    if (`CORE_ARMED && core_armed_ns < 0.0)
      core_armed_ns = $realtime;
    if (`CORE_ARMED && core_reset_ns < 0.0)
      core_early_edges++;
  end

  always @(posedge nfp_tb.clk_reg) begin
    if (`REG_ARMED && reg_armed_ns < 0.0)
      reg_armed_ns = $realtime;
    if (`REG_ARMED && reg_reset_ns < 0.0)
      reg_early_edges++;
  end

  final begin
    $display("ARM compute first_reset_ns %0.3f first_checked_edge_ns %0.3f early_edges %0d",
             core_reset_ns, core_armed_ns, core_early_edges);
    $display("ARM register first_reset_ns %0.3f first_checked_edge_ns %0.3f early_edges %0d",
             reg_reset_ns, reg_armed_ns, reg_early_edges);
    $display("ARM fifo watched %0d early_edges %0d", fifos_watched, fifo_early_edges);
  end

endmodule

// one candidate FIFO scoreboard's checks against the first compute reset
module nfp_tb_arm_fifo_watch (
  input logic clk,
  input logic checks_on
);

  import nfp_tb_arm_watch_pkg::*;

  initial fifos_watched++;

  always @(posedge clk)
    if (checks_on && nfp_tb.u_arm_watch.core_reset_ns < 0.0)
      fifo_early_edges++;

endmodule

bind nfp_tb nfp_tb_arm_watch u_arm_watch ();
bind nfp_cand_fifo nfp_tb_arm_fifo_watch u_arm_fifo_watch (.clk(clk), .checks_on(u_fifo_check.checks_on));
