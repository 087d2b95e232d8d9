// Four-state reset check of nfp_top: all-X start, both resets at their minimum length, no traffic
`timescale 1ns/1ps

module xprop_top_tb;

  import nfp_pkg::*;

  // minimum reset lengths of the specification
  localparam int CORE_RESET_CYCLES = 24;
  localparam int REG_RESET_CYCLES = 4;
  localparam int CORE_WATCH_CYCLES = 400;
  localparam int REG_WATCH_CYCLES = 80;
  localparam real CORE_PERIOD_NS = 1.0;
  localparam real REG_PERIOD_NS = 5.0;

  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_reg_n = 1'b1;
  logic s_axis_tready;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic reg_ack;

  nfp_top dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_reg(clk_reg),
    .rst_reg_n(rst_reg_n),
    .s_axis_tdata('0),
    .s_axis_tvalid(1'b0),
    .s_axis_tlast(1'b0),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(1'b1),
    .reg_req(1'b0),
    .reg_we(1'b0),
    .reg_addr('0),
    .reg_wdata('0),
    .reg_ack(reg_ack),
    .reg_rdata(),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out()
  );

  // the clk_reg edges stay clear of the clk_core edges
  always #(CORE_PERIOD_NS / 2) clk_core = ~clk_core;
  initial begin
    #0.3;
    forever #(REG_PERIOD_NS / 2) clk_reg = ~clk_reg;
  end

  // tile pins
  logic [TILES-1:0] cand_valid;
  logic [TILES-1:0] clk_en;
  for (genvar tile = 0; tile < TILES; tile++) begin : g_watch
    assign cand_valid[tile] = dut.g_tile[tile].u_tile.cand_valid;
    assign clk_en[tile] = dut.g_tile[tile].u_tile.clk_en;
  end

  // unknown samples of each watched signal
  bit watching_core;
  bit watching_reg;
  int core_samples;
  int reg_samples;
  int unknown_tready;
  int unknown_tvalid;
  int unknown_tlast;
  int unknown_ack;
  int unknown_cand_valid [TILES];
  int unknown_clk_en [TILES];

  always @(posedge clk_core) begin
    if (watching_core) begin
      core_samples++;
      if ($isunknown(s_axis_tready))
        unknown_tready++;
      if ($isunknown(m_axis_tvalid))
        unknown_tvalid++;
      if ($isunknown(m_axis_tlast))
        unknown_tlast++;
      for (int tile = 0; tile < TILES; tile++) begin
        if ($isunknown(cand_valid[tile]))
          unknown_cand_valid[tile]++;
        if ($isunknown(clk_en[tile]))
          unknown_clk_en[tile]++;
      end
    end
  end

  always @(posedge clk_reg) begin
    if (watching_reg) begin
      reg_samples++;
      if ($isunknown(reg_ack))
        unknown_ack++;
    end
  end

  function automatic void show(string name, int samples, int unknown);
    $display("XPROP %s samples %0d unknown %0d", name, samples, unknown);
    if (samples == 0 || unknown != 0)
      $error("%s unknown in %0d of %0d samples after reset", name, unknown, samples);
  endfunction

  // Both resets start together on their falling edges and each lasts its minimum length. The
  // watch starts at the first rising edge after each reset ends. The design's own assertions are
  // held off until then, because they fail on the X state before any reset.
  initial begin
    $assertoff;
    repeat (8)
      @(negedge clk_core);
    fork
      begin
        rst_core_n = 1'b0;
        repeat (CORE_RESET_CYCLES)
          @(negedge clk_core);
        rst_core_n = 1'b1;
        watching_core = 1'b1;
        $asserton;
        repeat (CORE_WATCH_CYCLES)
          @(negedge clk_core);
      end
      begin
        @(negedge clk_reg);
        rst_reg_n = 1'b0;
        repeat (REG_RESET_CYCLES)
          @(negedge clk_reg);
        rst_reg_n = 1'b1;
        watching_reg = 1'b1;
        repeat (REG_WATCH_CYCLES)
          @(negedge clk_reg);
      end
    join

    show("s_axis_tready", core_samples, unknown_tready);
    show("m_axis_tvalid", core_samples, unknown_tvalid);
    show("m_axis_tlast", core_samples, unknown_tlast);
    show("reg_ack", reg_samples, unknown_ack);
    for (int tile = 0; tile < TILES; tile++) begin
      show($sformatf("g_tile[%0d].cand_valid", tile), core_samples, unknown_cand_valid[tile]);
      show($sformatf("g_tile[%0d].clk_en", tile), core_samples, unknown_clk_en[tile]);
    end
    $display("XPROP DONE signals %0d", 4 + 2 * TILES);
    $finish;
  end

endmodule
