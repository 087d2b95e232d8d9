// Unit testbench of nfp_tile: stimulus, pair values, candidates and accumulators from the model
`timescale 1ns/1ps

module tile_tb;

  import nfp_pkg::*;

  localparam int MAX_CYCLES = 400000;
  localparam int MAX_PAIRS = 100000;
  localparam int MAX_CANDIDATES = 40000;
  localparam int MAX_DRAINS = 4000 * 32;
  localparam int PAIR_BITS = 741;
  localparam int REPORT_LIMIT = 20;

  logic                           clk_core = 1'b0;
  logic                           clk_en;
  logic                           rst_core_n;
  logic                           jb_valid;
  logic [1:0]                     jb_kind;
  logic [1:0]                     jb_comp;
  logic                           jb_load;
  logic [SLOT_BITS-1:0]           jb_slot;
  logic [JB_DATA_BITS-1:0]        jb_data;
  logic                           cand_valid;
  logic                           cand_end;
  logic [SLOT_BITS-1:0]           cand_slot;
  logic [INDEX_BITS-1:0]          cand_index;
  logic [CAND_FLAG_BITS-1:0]      cand_flags;
  logic [DRAIN_ADDR_BITS-1:0]     drain_addr;
  logic [63:0]                    drain_data;
  logic                           scan_en;
  logic [SCAN_TILE_CHAINS-1:0]    scan_in;
  logic [SCAN_TILE_CHAINS-1:0]    scan_out;

  nfp_tile dut (
    .clk_core(clk_core),
    .clk_en(clk_en),
    .rst_core_n(rst_core_n),
    .jb_valid(jb_valid),
    .jb_kind(jb_kind),
    .jb_comp(jb_comp),
    .jb_load(jb_load),
    .jb_slot(jb_slot),
    .jb_data(jb_data),
    .cand_valid(cand_valid),
    .cand_end(cand_end),
    .cand_slot(cand_slot),
    .cand_index(cand_index),
    .cand_flags(cand_flags),
    .drain_addr(drain_addr),
    .drain_data(drain_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #0.5 clk_core = ~clk_core;

  // vectors
  logic [121:0]             stimulus [MAX_CYCLES];
  logic [PAIR_BITS-1:0]     pairs [MAX_PAIRS];
  logic [63:0]              candidates [MAX_CANDIDATES];
  logic [63:0]              drains [MAX_DRAINS];
  int                       cycle_count;
  int                       pair_count;
  int                       candidate_count;
  int                       drain_count;

  // one pair's values
  typedef struct {
    logic         known;
    logic [23:0]  dxf [3];
    logic [23:0]  dv [3];
    logic [23:0]  p [3];
    logic [23:0]  t [3];
    logic [23:0]  r2;
    logic [23:0]  dd;
    logic [23:0]  s;
    logic [19:0]  q;
    logic [23:0]  g0;
    logic [19:0]  g1;
    logic [19:0]  mg1;
    logic [23:0]  a;
    logic [19:0]  b;
    logic [23:0]  f [3];
    logic [19:0]  e [3];
    logic [19:0]  h [3];
    logic [19:0]  k [3];
  } pair_t;

  function automatic pair_t unpack(input logic [PAIR_BITS-1:0] word);
    pair_t pair;
    int cursor;
    cursor = PAIR_BITS - 1;
    pair.known = word[cursor];
    cursor = cursor - 1;
    for (int c = 0; c < 3; c++) begin
      pair.dxf[c] = word[cursor -: 24];
      cursor -= 24;
    end
    for (int c = 0; c < 3; c++) begin
      pair.dv[c] = word[cursor -: 24];
      cursor -= 24;
    end
    for (int c = 0; c < 3; c++) begin
      pair.p[c] = word[cursor -: 24];
      cursor -= 24;
    end
    for (int c = 0; c < 3; c++) begin
      pair.t[c] = word[cursor -: 24];
      cursor -= 24;
    end
    pair.r2 = word[cursor -: 24];
    cursor -= 24;
    pair.dd = word[cursor -: 24];
    cursor -= 24;
    pair.s = word[cursor -: 24];
    cursor -= 24;
    pair.q = word[cursor -: 20];
    cursor -= 20;
    pair.g0 = word[cursor -: 24];
    cursor -= 24;
    pair.g1 = word[cursor -: 20];
    cursor -= 20;
    pair.mg1 = word[cursor -: 20];
    cursor -= 20;
    pair.a = word[cursor -: 24];
    cursor -= 24;
    pair.b = word[cursor -: 20];
    cursor -= 20;
    for (int c = 0; c < 3; c++) begin
      pair.f[c] = word[cursor -: 24];
      cursor -= 24;
    end
    for (int c = 0; c < 3; c++) begin
      pair.e[c] = word[cursor -: 20];
      cursor -= 20;
    end
    for (int c = 0; c < 3; c++) begin
      pair.h[c] = word[cursor -: 20];
      cursor -= 20;
    end
    for (int c = 0; c < 3; c++) begin
      pair.k[c] = word[cursor -: 20];
      cursor -= 20;
    end
    return pair;
  endfunction

  // checking
  int errors;
  int checks;
  int candidates_seen;
  int drains_checked;

  task automatic mismatch(input string what, input int pair, input int comp, input logic [63:0] got,
                          input logic [63:0] expected);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("MISMATCH %s pair %0d comp %0d: got %h expected %h at cycle %0d", what, pair, comp, got,
               expected, cycle);
    end
  endtask

  task automatic compare(input string what, input int pair, input int comp, input logic [63:0] got,
                         input logic [63:0] expected);
    checks++;
    if (got !== expected) begin
      mismatch(what, pair, comp, got, expected);
    end
  endtask

  // stage taps: offset from the pair start, and the pair each one is at
  localparam int TAPS = 13;
  localparam int TAP_DIFFERENCE = 0;
  localparam int TAP_SQUARE = 1;
  localparam int TAP_CROSS = 2;
  localparam int TAP_R2 = 3;
  localparam int TAP_DD = 4;
  localparam int TAP_S = 5;
  localparam int TAP_G1 = 6;
  localparam int TAP_G0 = 7;
  localparam int TAP_Q = 8;
  localparam int TAP_MG1 = 9;
  localparam int TAP_AB = 10;
  localparam int TAP_FORCE = 11;
  localparam int TAP_JERK = 12;
  localparam int TAP_OFFSET [TAPS] = '{2, 3, 4, 8, 9, 10, 14, 15, 15, 15, 16, 18, 20};
  localparam bit TAP_PER_COMP [TAPS] = '{1, 1, 1, 0, 0, 0, 0, 0, 0, 0, 0, 1, 1};

  int cycle;
  int started;
  int tap_pair [TAPS];
  int candidate_next;
  int drain_sweep;
  int drain_step;
  logic draining;

  task automatic check_tap(input int tap);
    int offset;
    int comp;
    int index;
    pair_t pair;
    offset = TAP_OFFSET[tap];
    if (TAP_PER_COMP[tap]) begin
      if (!dut.valid[offset]) begin
        return;
      end
      comp = dut.first[offset] ? 0 : (dut.first[offset+1] ? 1 : 2);
    end else begin
      if (!dut.first[offset]) begin
        return;
      end
      comp = 0;
    end
    index = tap_pair[tap];
    if (TAP_PER_COMP[tap] == 0 || comp == 2) begin
      tap_pair[tap]++;
    end
    if (index >= pair_count) begin
      mismatch("pair beyond the vectors", index, comp, 0, 0);
      return;
    end
    pair = unpack(pairs[index]);
    if (!pair.known) begin
      return;
    end
    case (tap)
      TAP_DIFFERENCE: begin
        compare("dxf", index, comp, dut.dxf, pair.dxf[comp]);
        compare("dv", index, comp, dut.dv, pair.dv[comp]);
      end
      TAP_SQUARE: compare("p", index, comp, dut.p, pair.p[comp]);
      TAP_CROSS: compare("t", index, comp, dut.t, pair.t[comp]);
      TAP_R2: compare("r2", index, comp, dut.u_sum.r2, pair.r2);
      TAP_DD: compare("dd", index, comp, dut.u_sum.dd, pair.dd);
      TAP_S: compare("s", index, comp, dut.s, pair.s);
      TAP_G1: compare("g1", index, comp, dut.g1, pair.g1);
      TAP_G0: compare("g0", index, comp, dut.g0, pair.g0);
      TAP_Q: compare("q", index, comp, dut.q, pair.q);
      TAP_MG1: compare("mg1", index, comp, dut.u_mass.mg1, pair.mg1);
      TAP_AB: begin
        compare("a", index, comp, dut.a, pair.a);
        compare("b", index, comp, dut.b, pair.b);
      end
      TAP_FORCE: begin
        compare("f", index, comp, dut.f, pair.f[comp]);
        compare("e", index, comp, dut.u_force.e, pair.e[comp]);
        compare("h", index, comp, dut.u_force.h, pair.h[comp]);
      end
      TAP_JERK: compare("k", index, comp, dut.k, pair.k[comp]);
      default: ;
    endcase
  endtask

  // candidates at the pins, each in its expected cycle
  task automatic check_candidates();
    logic [31:0] due;
    logic        expected_end;
    if (candidate_next < candidate_count) begin
      due = candidates[candidate_next][63:32];
    end else begin
      due = '1;
    end
    if (cand_valid === 1'b1) begin
      candidates_seen++;
      if (due != 32'(cycle)) begin
        mismatch("unexpected candidate", candidate_next, 0, {cand_end, cand_slot, cand_index, cand_flags}, due);
        return;
      end
      expected_end = candidates[candidate_next][28];
      compare("cand_end", candidate_next, 0, cand_end, expected_end);
      if (!expected_end) begin
        compare("cand_slot", candidate_next, 0, cand_slot, candidates[candidate_next][25:24]);
        compare("cand_index", candidate_next, 0, cand_index, candidates[candidate_next][23:4]);
        compare("cand_flags", candidate_next, 0, cand_flags, candidates[candidate_next][1:0]);
      end
      candidate_next++;
    end else if (cand_valid !== 1'b0 && cycle > 2) begin
      mismatch("cand_valid unknown", candidate_next, 0, 0, 0);
    end else if (due == 32'(cycle)) begin
      mismatch("missing candidate", candidate_next, 0, 0, candidates[candidate_next]);
      candidate_next++;
    end
  endtask

  // drain after each end marker: 32 addresses, data two cycles later
  localparam int LAST_WORD = 8 * (I_SLOTS - 1) + 6;

  logic [5:0] drain_address_delay [2];

  task automatic drive_drain();
    if (cand_valid === 1'b1 && cand_end === 1'b1) begin
      draining = 1'b1;
      drain_step = 0;
    end
    if (drain_address_delay[1][5]) begin
      if (drain_sweep < drain_count / 32) begin
        compare("drain", drain_sweep, int'(drain_address_delay[1][4:0]), drain_data,
                drains[drain_sweep * 32 + int'(drain_address_delay[1][4:0])]);
        drains_checked++;
      end
      if (drain_address_delay[1][4:0] == 5'(LAST_WORD - 1)) begin
        drain_sweep++;
      end
    end
    drain_address_delay[1] = drain_address_delay[0];
    if (draining) begin
      // the last word to be updated, jerk z of the last slot, is read first
      drain_addr = 5'(drain_step + LAST_WORD);
      drain_address_delay[0] = {1'b1, 5'(drain_step + LAST_WORD)};
      drain_step++;
      if (drain_step == 32) begin
        draining = 1'b0;
      end
    end else begin
      drain_address_delay[0] = '0;
    end
  endtask

  initial begin
    string directory;
    int sizes;
    int code;

    if (!$value$plusargs("vectors=%s", directory)) begin
      directory = "build/tile_rtl/vectors";
    end
    sizes = $fopen({directory, "/sizes.txt"}, "r");
    if (sizes == 0) begin
      $display("BENCH FAIL: no vectors in %s", directory);
      $finish;
    end
    code = $fscanf(sizes, "%d %d %d %d", cycle_count, pair_count, candidate_count, drain_count);
    $fclose(sizes);
    drain_count = drain_count * 32;
    $readmemh({directory, "/stimulus.hex"}, stimulus);
    $readmemh({directory, "/pairs.hex"}, pairs);
    $readmemh({directory, "/candidates.hex"}, candidates);
    $readmemh({directory, "/drains.hex"}, drains);

    errors = 0;
    checks = 0;
    started = 0;
    candidate_next = 0;
    candidates_seen = 0;
    drains_checked = 0;
    drain_sweep = 0;
    draining = 1'b0;
    drain_address_delay[0] = '0;
    drain_address_delay[1] = '0;
    for (int tap = 0; tap < TAPS; tap++) begin
      tap_pair[tap] = 0;
    end
    scan_en = 1'b0;
    scan_in = '0;
    drain_addr = '0;

    for (cycle = 0; cycle < cycle_count; cycle++) begin
      @(negedge clk_core);

      // outputs and stage values of this cycle
      if (cycle > 30) begin
        check_candidates();
        drive_drain();
        if (dut.first[0]) begin
          started++;
        end
        for (int tap = 0; tap < TAPS; tap++) begin
          check_tap(tap);
        end
      end
      if (dut.reset_n_q !== 1'b1) begin
        for (int tap = 0; tap < TAPS; tap++) begin
          tap_pair[tap] = started;
        end
      end

      // inputs for the next edge
      {rst_core_n, clk_en, jb_valid, jb_kind, jb_comp, jb_load, jb_slot, jb_data} =
        {~stimulus[cycle][121], stimulus[cycle][120:0]};
    end

    if (candidate_next != candidate_count) begin
      mismatch("candidates left", candidate_next, 0, 32'(candidate_count), 0);
    end
    if (drain_sweep != drain_count / 32) begin
      mismatch("sweeps not drained", drain_sweep, 0, 32'(drain_count / 32), 0);
    end
    $display("pairs started %0d, stage checks %0d, candidates %0d, drain words %0d", started, checks,
             candidates_seen, drains_checked);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d mismatches", errors);
    end
    $finish;
  end

endmodule
