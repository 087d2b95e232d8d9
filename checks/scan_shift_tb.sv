// Scan shift through every chain of a placed netlist, from an all-X start
`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = nfp_pkg::SCAN_CHAINS;
`else
  localparam int CHAINS = nfp_pkg::SCAN_TILE_CHAINS;
`endif
  localparam int MAX_LENGTH = 1000;
  localparam int EXTRA = 64;
  localparam real PERIOD_NS = 10.0;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // device: shift mode, resets inactive, every other input at 0
`ifdef SCAN_TOP
  nfp_top dut (
    .clk_core(clk),
    .rst_core_n(1'b1),
    .clk_reg(clk),
    .rst_reg_n(1'b1),
    .s_axis_tdata('0),
    .s_axis_tvalid(1'b0),
    .s_axis_tlast(1'b0),
    .s_axis_tready(),
    .m_axis_tdata(),
    .m_axis_tvalid(),
    .m_axis_tlast(),
    .m_axis_tready(1'b0),
    .reg_req(1'b0),
    .reg_we(1'b0),
    .reg_addr('0),
    .reg_wdata('0),
    .reg_ack(),
    .reg_rdata(),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  nfp_tile dut (
    .clk_core(clk),
    .clk_en(1'b0),
    .rst_core_n(1'b1),
    .jb_valid(1'b0),
    .jb_kind('0),
    .jb_comp('0),
    .jb_load(1'b0),
    .jb_slot('0),
    .jb_data('0),
    .cand_valid(),
    .cand_end(),
    .cand_slot(),
    .cand_index(),
    .cand_flags(),
    .drain_addr('0),
    .drain_data(),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  always #(PERIOD_NS / 2) clk = ~clk;

  // expected chain lengths, one hex number a line
  int lengths [CHAINS];
  logic [31:0] length_words [CHAINS];

  // a non-repeating bit stream for each chain, so that a wrong length cannot match
  function automatic logic pattern(int chain, int cycle);
    logic [31:0] value;
    value = 32'(cycle) * 32'h9E3779B1 + 32'(chain) * 32'h85EBCA6B;
    value = value ^ (value >> 15);
    value = value * 32'h2C1B3C6D;
    value = value ^ (value >> 12);
    return value[7];
  endfunction

  int cycles;
  logic [CHAINS-1:0] seen [MAX_LENGTH + EXTRA];

  initial begin
    string file;
    int longest;
    int failures;

    if (!$value$plusargs("lengths=%s", file)) begin
      $display("SCAN ERROR no +lengths file");
      $fatal(1);
    end
    for (int chain = 0; chain < CHAINS; chain++)
      length_words[chain] = 'x;
    $readmemh(file, length_words);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(length_words[chain]) || length_words[chain] == 0 || length_words[chain] > MAX_LENGTH) begin
        $display("SCAN ERROR chain %0d has no usable expected length in %s", chain, file);
        $fatal(1);
      end
      lengths[chain] = length_words[chain];
      if (lengths[chain] > longest)
        longest = lengths[chain];
    end
    cycles = longest + EXTRA;

    // shift: new bits on the falling edge, outputs read after the rising edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern(chain, cycle);
      @(posedge clk);
      #1;
      seen[cycle] = scan_out;
    end

    // Every flop starts at X, so the first known output marks the chain's length. From then on the
    // output repeats the input stream, either as shifted in or inverted throughout.
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int measured;
      int straight;
      int inverted;
      measured = 0;
      for (int cycle = 0; cycle < cycles && measured == 0; cycle++) begin
        if (!$isunknown(seen[cycle][chain]))
          measured = cycle + 1;
      end
      straight = 0;
      inverted = 0;
      if (measured > 0) begin
        for (int cycle = measured - 1; cycle < cycles; cycle++) begin
          if (seen[cycle][chain] !== pattern(chain, cycle - measured + 1))
            straight++;
          if (seen[cycle][chain] !== !pattern(chain, cycle - measured + 1))
            inverted++;
        end
      end
      $display("SCAN CHAIN %0d expected %0d measured %0d compared %0d mismatches %0d inverted %0d",
               chain, lengths[chain], measured, measured > 0 ? cycles - measured + 1 : 0,
               straight < inverted ? straight : inverted, straight < inverted ? 0 : 1);
      if (measured != lengths[chain] || (straight != 0 && inverted != 0))
        failures++;
    end
    $display("SCAN DONE chains %0d failed %0d cycles %0d", CHAINS, failures, cycles);
    $finish;
  end

endmodule
