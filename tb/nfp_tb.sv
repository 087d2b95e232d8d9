`timescale 1ns/1ps

// Self-checking top-level testbench of nfp_top
module nfp_tb;

  import nfp_tb_pkg::*;

  // register map
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0004;
  localparam logic [15:0] ADDR_SCRATCH = 16'h0008;
  localparam logic [15:0] ADDR_STATUS = 16'h0010;
  localparam logic [15:0] ADDR_SWEEPS = 16'h0014;
  localparam logic [15:0] ADDR_J_RECORDS = 16'h0018;
  localparam logic [15:0] ADDR_HOLD_CYCLES = 16'h001C;
  localparam logic [15:0] ADDR_ERR_CLEAR = 16'h0020;

  localparam logic [31:0] ID_VALUE = 32'h4E465003;
  localparam logic [31:0] CTRL_RESET = 32'h1;

  localparam logic [31:0] STATUS_CFG_LOADED = 32'h001;
  localparam logic [31:0] STATUS_SCALE_VALID = 32'h002;
  localparam logic [31:0] STATUS_BUSY = 32'h004;
  localparam logic [31:0] STATUS_DRAINING = 32'h008;
  localparam logic [31:0] STATUS_PROTOCOL_ERR = 32'h100;
  localparam logic [31:0] STATUS_NOCFG_ERR = 32'h200;
  localparam logic [31:0] STATUS_OVERFLOW = 32'h400;

  // minimum reset lengths of the specification
  localparam int CORE_RESET_CYCLES = 24;
  localparam int REG_RESET_CYCLES = 4;

  // The port register and the output register each take a cycle to pass a reset to a port, so
  // the quiet checks start at the third clock edge of a reset.
  localparam int RESET_LATENCY = 2;

  // the core reset's distribution takes at most 8 cycles
  localparam int RELEASE_QUIET_CYCLES = 8;

  localparam real REG_PERIOD_NS = 5.0;
  localparam int REG_TIMEOUT = 100;
  localparam int SPEC_PAIRS_PER_KCYCLE = 5300;
  localparam int IDLE_CYCLES = 2200;
  localparam int ERROR_LIMIT = 20;

  // ports
  logic clk_core;
  logic rst_core_n;
  logic clk_reg;
  logic rst_reg_n;
  logic [127:0] s_axis_tdata;
  logic s_axis_tvalid;
  logic s_axis_tlast;
  logic s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic m_axis_tready;
  logic reg_req;
  logic reg_we;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en;
  logic [nfp_pkg::SCAN_CHAINS-1:0] scan_in;
  logic [nfp_pkg::SCAN_CHAINS-1:0] scan_out;

  nfp_top dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_reg       (clk_reg),
    .rst_reg_n     (rst_reg_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // settings
  string test_name;
  string case_folder;
  int unsigned seed;
  real core_period_ns;
  real reg_phase_ns;
  int watchdog_cycles;

  // bench state
  int errors;
  bit core_armed;
  bit reg_armed;
  longint cycle;
  longint reg_cycle;

  // stream source and sink
  beat_t send_queue[$];
  beat_t expect_queue[$];
  bit source_probe;
  bit source_hold;
  bit source_taken;
  bit source_offer;
  int source_gap_percent;
  bit sink_hold;
  int sink_ready_percent;
  nfp_record_parser parser;
  int drain_records;
  longint accepted_beats;
  longint result_beats;
  longint result_records;
  int result_beat_in_record;
  longint first_j_cycle;
  longint end_cycle;
  real first_j_ns;
  real end_ns;
  bit expect_overflow;

  // paced window of the j phase
  bit offer_held;
  bit window_open;
  int window_position;
  longint window_start_cycle;
  int window_start_j;
  longint window_span;
  longint window_pairs;
  nfp_case cases[string];

  // reset histories, in clock edges
  int core_low_run;
  int core_high_run;
  int core_last_run;
  int reg_low_run;
  int reg_high_run;
  int reg_last_run;

  // previous samples for the stream and register rules
  bit m_hold_due;
  logic [128:0] m_held;
  bit s_hold_due;
  logic [128:0] s_held;
  logic reg_req_prev;
  logic reg_ack_prev;
  logic [31:0] reg_rdata_prev;
  bit reg_rules_due;

  // register port ownership
  int reg_takeovers;
  bit reg_busy;

  // -------------------------------------------------------------------------
  // reports

  function automatic void fail(string message);
    errors++;
    $display("BENCH ERROR test=%s cycle %0d (%0.3f ns): %s", test_name, cycle, $realtime, message);
  endfunction

  function automatic string hex_beat(logic [128:0] beat);
    return $sformatf("last %0d data %032h", beat[128], beat[127:0]);
  endfunction

  function automatic string core_reset_place();
    if (core_low_run > 0)
      return $sformatf("at clock edge %0d of a compute reset", core_low_run + 1);
    return $sformatf("%0d cycles after a compute reset of %0d cycles ended", core_high_run, core_last_run);
  endfunction

  task automatic finish_bench();
    if (errors == 0) begin
      $display("test %s: %0d stream beats in, %0d result beats out, %0d clk_core cycles", test_name,
               accepted_beats, result_beats, cycle);
      $display("BENCH PASS");
    end else begin
      $display("test %s: %0d errors", test_name, errors);
      $display("BENCH FAIL");
    end
    $finish(0);
  endtask

  // -------------------------------------------------------------------------
  // clocks, started once the settings are read

  // Cleared at its declaration, before any initial block, so that a random start can't run the
  // clocks before their periods are read.
  bit clocks_on = 1'b0;

  initial begin
    wait (clocks_on);
    forever begin
      #(core_period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  // clk_reg runs at a seed-dependent phase that never meets a clk_core edge
  initial begin
    wait (clocks_on);
    #(reg_phase_ns);
    forever begin
      clk_reg = ~clk_reg;
      #(REG_PERIOD_NS / 2.0);
    end
  end

  // -------------------------------------------------------------------------
  // compute-domain monitor: sampled at the rising edge of clk_core

  always @(posedge clk_core) begin
    int events;
    bit quiet;
    beat_t beat;
    logic [128:0] seen;

    cycle++;

    if (core_armed) begin
      quiet = core_low_run >= RESET_LATENCY ||
              (core_last_run >= RESET_LATENCY && core_high_run > 0 && core_high_run < RELEASE_QUIET_CYCLES);

      // no transfer while the compute domain is in reset
      if (quiet) begin
        s_axis_quiet: assert (!s_axis_tready)
          else fail({"s_axis_tready is 1 ", core_reset_place()});
        m_axis_quiet: assert (!m_axis_tvalid)
          else fail({"m_axis_tvalid is 1 ", core_reset_place()});
      end

      // a source never withdraws a beat and holds it stable
      if (m_hold_due) begin
        m_axis_held: assert (m_axis_tvalid && {m_axis_tlast, m_axis_tdata} == m_held)
          else fail($sformatf("m_axis beat withdrawn or changed while not accepted: held %s, now valid %0d %s",
                              hex_beat(m_held), m_axis_tvalid, hex_beat({m_axis_tlast, m_axis_tdata})));
      end
      if (s_hold_due && !source_probe) begin
        s_axis_held: assert (s_axis_tvalid && {s_axis_tlast, s_axis_tdata} == s_held)
          else fail("bench withdrew or changed an s_axis beat");
      end

      // A beat that waits for s_axis_tready finds the ingress buffers full, so its acceptance follows
      // the issue of an earlier record by a fixed number of cycles.
      if (s_axis_tvalid && !s_axis_tready && rst_core_n && !quiet && !source_probe)
        offer_held = 1'b1;

      // stream in
      if (s_axis_tvalid && s_axis_tready && rst_core_n && !quiet) begin
        bit paced;
        int position;
        logic [3:0] kind;
        int i_before;
        int j_before;
        paced = offer_held;
        offer_held = 1'b0;
        position = parser.position;
        kind = position == 0 ? s_axis_tdata[115:112] : parser.kind;
        i_before = parser.i_records;
        j_before = parser.j_records;
        accepted_beats++;
        source_taken = 1'b1;
        if (drain_records > 0)
          fail($sformatf("s_axis beat accepted while %0d result records of the sweep are still due", drain_records));
        if (send_queue.size() == 0) begin
          fail("s_axis beat accepted with nothing offered");
        end else begin
          beat = send_queue.pop_front();
          if (beat[128:0] != {s_axis_tlast, s_axis_tdata})
            fail("bench accepted beat differs from its queue");
        end
        events = parser.take({3'b000, s_axis_tlast, s_axis_tdata});
        if (events & EVENT_FIRST_J) begin
          first_j_cycle = cycle;
          first_j_ns = $realtime;
          window_open = 1'b0;
          window_span = 0;
          window_pairs = 0;
        end
        if (events & EVENT_END) begin
          end_cycle = cycle;
          end_ns = $realtime;
        end

        // paced window: from a waiting beat of a j record to the beat at the same place of the end record
        if (paced && !window_open && window_span == 0 && parser.cfg_taken && kind == KIND_J) begin
          window_open = 1'b1;
          window_position = position;
          window_start_cycle = cycle;
          window_start_j = j_before;
        end
        if (window_open && parser.cfg_taken && kind == KIND_END && position == window_position) begin
          if (paced) begin
            window_span = cycle - window_start_cycle;
            window_pairs = longint'(i_before) * (j_before - window_start_j);
          end
          window_open = 1'b0;
        end
        if (events & EVENT_SWEEP_DONE)
          drain_records += parser.last_results;
      end

      // stream out
      if (m_axis_tvalid && m_axis_tready && rst_core_n && !quiet) begin
        seen = {m_axis_tlast, m_axis_tdata};
        if (expect_queue.size() == 0) begin
          fail($sformatf("unexpected result beat: %s", hex_beat(seen)));
        end else begin
          beat = expect_queue.pop_front();
          if (seen != beat[128:0])
            fail($sformatf("result record %0d beat %0d: expected %s, seen %s", result_records,
                           result_beat_in_record, hex_beat(beat[128:0]), hex_beat(seen)));
        end
        result_beats++;
        result_beat_in_record++;
        if (m_axis_tlast) begin
          result_records++;
          result_beat_in_record = 0;
          if (drain_records > 0)
            drain_records--;
        end
      end

      m_hold_due = m_axis_tvalid && !m_axis_tready && rst_core_n && core_high_run >= RESET_LATENCY;
      m_held = {m_axis_tlast, m_axis_tdata};
      s_hold_due = s_axis_tvalid && !s_axis_tready && rst_core_n && core_high_run >= RESET_LATENCY;
      s_held = {s_axis_tlast, s_axis_tdata};

      // reset history
      if (!rst_core_n) begin
        core_low_run++;
        core_high_run = 0;
      end else begin
        if (core_low_run > 0)
          core_last_run = core_low_run;
        core_low_run = 0;
        core_high_run++;
      end
    end
  end

  // -------------------------------------------------------------------------
  // register-domain monitor: sampled at the rising edge of clk_reg

  always @(posedge clk_reg) begin
    bit quiet;

    reg_cycle++;

    if (reg_armed) begin
      quiet = reg_low_run >= RESET_LATENCY || (reg_last_run >= RESET_LATENCY && reg_high_run == 1);

      if (quiet) begin
        reg_ack_quiet: assert (!reg_ack)
          else fail($sformatf("reg_ack is 1 at clk_reg edge %0d of a register reset",
                              reg_low_run > 0 ? reg_low_run + 1 : reg_last_run + reg_high_run + 1));
      end

      // four-phase handshake
      if (reg_rules_due && rst_reg_n) begin
        reg_ack_needs_req: assert (!reg_ack || reg_ack_prev || reg_req_prev)
          else fail("reg_ack rose without reg_req");
        reg_ack_held: assert (!(reg_ack_prev && reg_req_prev) || reg_ack)
          else fail("reg_ack fell while reg_req was still 1");
        reg_rdata_held: assert (!(reg_ack_prev && reg_ack) || reg_rdata == reg_rdata_prev)
          else fail($sformatf("reg_rdata changed from %08h to %08h while reg_ack was 1", reg_rdata_prev, reg_rdata));
      end

      reg_rules_due = rst_reg_n && reg_high_run >= RESET_LATENCY;
      reg_req_prev = reg_req;
      reg_ack_prev = reg_ack;
      reg_rdata_prev = reg_rdata;

      if (!rst_reg_n) begin
        reg_low_run++;
        reg_high_run = 0;
      end else begin
        if (reg_low_run > 0)
          reg_last_run = reg_low_run;
        reg_low_run = 0;
        reg_high_run++;
      end
    end
  end

  // -------------------------------------------------------------------------
  // stream drivers: inputs change at the falling edge of clk_core

  always @(negedge clk_core) begin
    beat_t beat;

    begin
      if (source_probe) begin
        // a beat offered during the reset must not be taken
        s_axis_tvalid = 1'b1;
        source_offer = 1'b0;
        source_taken = 1'b0;
      end else if (source_offer && !source_taken) begin
        // held until accepted
      end else begin
        source_taken = 1'b0;
        if (!source_hold && send_queue.size() > 0 && $urandom_range(99) >= source_gap_percent) begin
          beat = send_queue[0];
          s_axis_tdata = beat[127:0];
          s_axis_tlast = beat[128];
          s_axis_tvalid = 1'b1;
          source_offer = 1'b1;
        end else begin
          s_axis_tvalid = 1'b0;
          source_offer = 1'b0;
        end
      end

      m_axis_tready = !sink_hold && $urandom_range(99) < sink_ready_percent;
    end
  end

  // -------------------------------------------------------------------------
  // waits

  task automatic wait_core(int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  task automatic wait_reg(int cycles);
    repeat (cycles) @(negedge clk_reg);
  endtask

  // until every queued beat is sent and every expected result beat has arrived
  task automatic wait_stream_done(int limit, string what);
    int waited;
    waited = 0;
    while (send_queue.size() > 0 || expect_queue.size() > 0 || drain_records > 0) begin
      @(negedge clk_core);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: not finished after %0d cycles: %0d beats unsent, %0d result beats and %0d records due",
                       what, limit, send_queue.size(), expect_queue.size(), drain_records));
        send_queue.delete();
        expect_queue.delete();
        drain_records = 0;
        return;
      end
    end
  endtask

  // -------------------------------------------------------------------------
  // register port: the host drives at the falling edge of clk_reg

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output bit done, input bit raise_now = 1'b0);
    int waited;
    int takeovers;

    done = 1'b0;
    rdata = '0;
    if (!raise_now)
      @(negedge clk_reg);
    while (reg_busy)
      @(negedge clk_reg);
    reg_busy = 1'b1;
    takeovers = reg_takeovers;

    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = write ? data : $urandom;

    waited = 0;
    do begin
      @(negedge clk_reg);
      if (reg_takeovers != takeovers)
        return;
      waited++;
      if (waited > REG_TIMEOUT) begin
        fail($sformatf("no reg_ack for %s of %04h after %0d clk_reg cycles", write ? "write" : "read", address, waited));
        reg_req = 1'b0;
        reg_busy = 1'b0;
        return;
      end
    end while (!reg_ack);
    rdata = reg_rdata;
    reg_req = 1'b0;

    waited = 0;
    do begin
      @(negedge clk_reg);
      if (reg_takeovers != takeovers)
        return;
      waited++;
      if (waited > REG_TIMEOUT) begin
        fail($sformatf("reg_ack held for %0d clk_reg cycles after reg_req fell", waited));
        reg_busy = 1'b0;
        return;
      end
    end while (reg_ack);
    done = 1'b1;
    reg_busy = 1'b0;
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] rdata);
    bit done;
    reg_access(1'b0, address, '0, rdata, done);
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit done;
    reg_access(1'b1, address, data, unused, done);
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    bit done;
    reg_access(1'b0, address, '0, value, done);
    if (done && value != expected)
      fail($sformatf("%s: register %04h expected %08h, seen %08h", what, address, expected, value));
  endtask

  // -------------------------------------------------------------------------
  // resets

  // Every record, count and expectation of the compute domain is dropped when its reset starts.
  function automatic void forget_compute_state();
    send_queue.delete();
    expect_queue.delete();
    drain_records = 0;
    parser.clear();
    expect_overflow = 1'b0;
    result_beat_in_record = 0;
    offer_held = 1'b0;
    window_open = 1'b0;
  endfunction

  // Compute reset of the given length. During it a beat is offered on s_axis and m_axis_tready
  // is 1, and neither may move. The restart case (if any) is queued before the reset ends, so
  // its config record is offered from the first cycle after the reset.
  task automatic core_reset(input int cycles, input nfp_case restart = null, input bit list_en = 1'b1);
    @(negedge clk_core);
    core_armed = 1'b1;
    rst_core_n = 1'b0;
    forget_compute_state();
    source_probe = 1'b1;
    sink_hold = 1'b0;
    repeat (cycles - 1)
      @(negedge clk_core);
    if (restart != null)
      queue_case(restart, list_en);
    source_probe = 1'b0;
    @(negedge clk_core);
    rst_core_n = 1'b1;
  endtask

  // Register reset of the given length, with reg_req held at 1 for most of it. In the first
  // cycle after it, a read of `address` is raised and completed.
  task automatic reg_reset(input int cycles, input logic [15:0] address, output logic [31:0] rdata,
                           output bit done);
    @(negedge clk_reg);
    reg_armed = 1'b1;
    rst_reg_n = 1'b0;
    reg_takeovers++;
    reg_busy = 1'b1;
    reg_req = 1'b1;
    reg_we = 1'b0;
    reg_addr = address;
    repeat (cycles - 1)
      @(negedge clk_reg);
    reg_req = 1'b0;
    @(negedge clk_reg);
    rst_reg_n = 1'b1;
    reg_busy = 1'b0;
    reg_access(1'b0, address, '0, rdata, done, 1'b1);
  endtask

  // -------------------------------------------------------------------------
  // background agents

  // Overlapping work runs in these processes rather than in a fork, because the simulator's
  // coverage build fails to compile a fork inside a task. The caller goes on only once the agent
  // waits on its first clock edge, so two waits on one edge resume in the order a fork gave them.
  // The flags are cleared at their declaration, before a random start could raise them.
  bit core_reset_request = 1'b0;
  bit core_reset_busy = 1'b0;
  int core_reset_cycles;
  nfp_case core_reset_restart;
  bit core_reset_list_en;

  bit access_request = 1'b0;
  bit access_busy = 1'b0;
  bit access_write;
  logic [15:0] access_address;
  logic [31:0] access_data;
  logic [31:0] access_rdata;
  bit access_done;

  // compute reset agent
  initial begin
    forever begin
      wait (core_reset_request);
      core_reset_busy = 1'b1;
      core_reset_request = 1'b0;
      core_reset(core_reset_cycles, core_reset_restart, core_reset_list_en);
      core_reset_busy = 1'b0;
    end
  end

  task automatic start_core_reset(input int cycles, input nfp_case restart = null, input bit list_en = 1'b1);
    core_reset_cycles = cycles;
    core_reset_restart = restart;
    core_reset_list_en = list_en;
    core_reset_request = 1'b1;
    wait (!core_reset_request);
  endtask

  task automatic finish_core_reset();
    wait (!core_reset_busy);
  endtask

  // register access agent
  initial begin
    forever begin
      wait (access_request);
      access_busy = 1'b1;
      access_request = 1'b0;
      reg_access(access_write, access_address, access_data, access_rdata, access_done);
      access_busy = 1'b0;
    end
  end

  task automatic start_access(input bit write, input logic [15:0] address, input logic [31:0] data);
    access_write = write;
    access_address = address;
    access_data = data;
    access_request = 1'b1;
    wait (!access_request);
  endtask

  task automatic finish_access(output logic [31:0] rdata, output bit done);
    wait (!access_busy);
    rdata = access_rdata;
    done = access_done;
  endtask

  // Power-up: idle inputs for a while with no reset, then both resets together at their
  // minimum length.
  task automatic power_up();
    logic [31:0] value;
    bit done;

    wait_core(16 + $urandom_range(32));
    start_core_reset(CORE_RESET_CYCLES);
    reg_reset(REG_RESET_CYCLES, ADDR_ID, value, done);
    if (done && value != ID_VALUE)
      fail($sformatf("ID read in the first cycle after reset: %08h", value));
    finish_core_reset();
    wait_snapshot();
  endtask

  // until the compute domain holds the register snapshot
  task automatic wait_snapshot();
    logic [31:0] value;
    for (int k = 0; k < 20; k++) begin
      reg_read(ADDR_STATUS, value);
      if (value & STATUS_CFG_LOADED)
        return;
    end
    fail("STATUS.CFG_LOADED not set after reset");
  endtask

  // -------------------------------------------------------------------------
  // cases

  function automatic nfp_case get_case(string name);
    nfp_case item;
    if (cases.exists(name))
      return cases[name];
    item = new(name);
    if (!item.load(case_folder))
      fail({"case ", name, ": ", item.problem});
    cases[name] = item;
    return item;
  endfunction

  function automatic void queue_case(nfp_case item, bit list_en);
    if (!item.loaded)
      return;
    foreach (item.stream[k])
      send_queue.push_back(item.stream[k]);
    if (list_en) begin
      foreach (item.results[k])
        expect_queue.push_back(item.results[k]);
    end else begin
      foreach (item.results_nolist[k])
        expect_queue.push_back(item.results_nolist[k]);
    end
    if (item.sweep_results.size() > 0)
      expect_overflow = item.last_overflow;
  endfunction

  // stream without its leading config record
  function automatic void queue_without_config(nfp_case item);
    if (!item.loaded)
      return;
    for (int k = 3; k < item.stream.size(); k++)
      send_queue.push_back(item.stream[k]);
  endfunction

  function automatic int case_limit(nfp_case item);
    return 400 + 12 * item.stream.size() + 8 * item.results.size() * (sink_ready_percent >= 100 ? 1 : 4);
  endfunction

  task automatic run_case(string name, bit list_en = 1'b1);
    nfp_case item;
    item = get_case(name);
    queue_case(item, list_en);
    wait_stream_done(case_limit(item), name);
    wait_core(8);
  endtask

  // STATUS and counters after the stream has drained
  task automatic check_registers(string what);
    logic [31:0] status;
    status = STATUS_CFG_LOADED;
    if (parser.cfg_taken)
      status |= STATUS_SCALE_VALID;
    if (parser.protocol_error)
      status |= STATUS_PROTOCOL_ERR;
    if (parser.nocfg_error)
      status |= STATUS_NOCFG_ERR;
    if (expect_overflow && parser.sweeps > 0)
      status |= STATUS_OVERFLOW;
    wait_core(20);
    reg_expect(ADDR_STATUS, status, {what, ": STATUS"});
    reg_expect(ADDR_SWEEPS, parser.sweeps, {what, ": SWEEPS"});
    reg_expect(ADDR_J_RECORDS, parser.sweeps > 0 ? parser.last_j_records : 0, {what, ": J_RECORDS"});
  endtask

  task automatic clear_errors(logic [31:0] bits);
    reg_write(ADDR_ERR_CLEAR, bits);
    if (bits & STATUS_PROTOCOL_ERR)
      parser.protocol_error = 1'b0;
    if (bits & STATUS_NOCFG_ERR)
      parser.nocfg_error = 1'b0;
  endtask

  // Pairs a kilocycle of the last sweep over its paced window, and its hold cycles. The window runs
  // from the first j record whose first beat waited for s_axis_tready to the end record, which must
  // also have waited. The ingress buffers are full at both ends, so the window equals the issue time
  // of the records in it, and buffering can't shorten it.
  task automatic report_throughput(string prefix, bit enforce);
    longint span;
    longint rate;
    logic [31:0] hold;

    span = end_cycle - first_j_cycle;
    rate = window_span > 0 ? window_pairs * 1000 / window_span : 0;
    reg_read(ADDR_HOLD_CYCLES, hold);
    $display("%s: %0d j records in %0d cycles at the port; paced window %0d pairs in %0d cycles; %0d hold cycles",
             prefix, parser.last_j_records, span, window_pairs, window_span, hold);
    if (window_span == 0)
      fail($sformatf("%s: no paced window, the first j records or the end record never waited for s_axis_tready",
                     prefix));
    if (prefix == "workload") begin
      $display("FIGURE sweep_pairs_per_kcycle %0d", rate);
      $display("FIGURE hold_cycles %0d", hold);
    end else begin
      $display("FIGURE %s_pairs_per_kcycle %0d", prefix, rate);
      $display("FIGURE %s_hold_cycles %0d", prefix, hold);
    end
    if (hold > span)
      fail($sformatf("%s: HOLD_CYCLES %0d exceeds the %0d cycles of the j phase", prefix, hold, span));
    if (enforce && rate < SPEC_PAIRS_PER_KCYCLE)
      fail($sformatf("%s: %0d pairs a kilocycle, below the specification's %0d", prefix, rate, SPEC_PAIRS_PER_KCYCLE));
  endtask

  // -------------------------------------------------------------------------
  // runs

  // sustained workload: throughput, then an idle window for power
  task automatic test_workload();
    nfp_case item;
    item = get_case("workload");
    queue_case(item, 1'b1);
    wait_stream_done(case_limit(item), "workload");
    $display("FIGURE busy_start_ns %0d", $rtoi(first_j_ns));
    $display("FIGURE busy_end_ns %0d", $rtoi(end_ns));
    report_throughput("workload", 1'b0);
    check_registers("workload");

    wait_core(200);
    $display("FIGURE idle_start_ns %0d", $rtoi($realtime));
    begin
      longint beats_before;
      beats_before = accepted_beats + result_beats;
      wait_core(IDLE_CYCLES);
      if (accepted_beats + result_beats != beats_before)
        fail("records moved in the idle window");
    end
    $display("FIGURE idle_end_ns %0d", $rtoi($realtime));
  endtask

  // each case alone, compared beat for beat, with the registers after it
  task automatic test_cases();
    nfp_case basic;
    nfp_case nolist;

    run_case("basic");
    check_registers("basic");
    run_case("lists");
    check_registers("lists");
    run_case("config_mid");
    check_registers("config_mid");
    run_case("partial");
    check_registers("partial");
    run_case("two_sweeps");
    check_registers("two_sweeps");
    run_case("spread");
    check_registers("spread");
    run_case("odd_lists");
    check_registers("odd_lists");
    run_case("odd_loads");
    check_registers("odd_loads");

    // the list-free form of basic must equal the basic_nolist case
    basic = get_case("basic");
    nolist = get_case("basic_nolist");
    if (basic.loaded && nolist.loaded) begin
      if (basic.results_nolist.size() != nolist.results.size())
        fail($sformatf("basic without list beats has %0d beats, basic_nolist %0d", basic.results_nolist.size(),
                       nolist.results.size()));
      else
        foreach (nolist.results[k])
          if (basic.results_nolist[k] != nolist.results[k]) begin
            fail($sformatf("basic without list beats differs from basic_nolist at beat %0d: %s against %s", k,
                           hex_beat(basic.results_nolist[k][128:0]), hex_beat(nolist.results[k][128:0])));
            break;
          end
    end

    reg_write(ADDR_CTRL, 32'h0);
    run_case("basic_nolist", 1'b0);
    check_registers("basic_nolist");
    run_case("lists", 1'b0);
    check_registers("lists without lists");
    reg_write(ADDR_CTRL, 32'h1);
    run_case("partial");
    check_registers("partial");
  endtask

  // cases back to back with random gaps and backpressure
  task automatic test_stalls();
    int limit;
    source_gap_percent = 5 + $urandom_range(35);
    sink_ready_percent = 30 + $urandom_range(55);
    $display("stalls: s_axis_tvalid gaps %0d%%, m_axis_tready %0d%%", source_gap_percent, sink_ready_percent);

    queue_case(get_case("basic"), 1'b1);
    queue_case(get_case("lists"), 1'b1);
    queue_case(get_case("config_mid"), 1'b1);
    queue_case(get_case("partial"), 1'b1);
    queue_case(get_case("two_sweeps"), 1'b1);
    queue_case(get_case("protocol"), 1'b1);
    limit = 20 * send_queue.size() + 20 * expect_queue.size() + 2000;
    wait_stream_done(limit, "stalls");
    check_registers("stalls");
    clear_errors(STATUS_PROTOCOL_ERR);

    reg_write(ADDR_CTRL, 32'h0);
    queue_case(get_case("basic_nolist"), 1'b0);
    queue_case(get_case("allneighbors"), 1'b0);

    // spread in the second run alone, which keeps the bench time down
    if (seed == 2)
      queue_case(get_case("spread"), 1'b0);
    limit = 20 * send_queue.size() + 20 * expect_queue.size() + 2000;
    wait_stream_done(limit, "stalls without lists");
    check_registers("stalls without lists");
    reg_write(ADDR_CTRL, 32'h1);
  endtask

  // neighbor-dense sweeps keep the throughput
  task automatic test_clustered();
    run_case("clustered");
    report_throughput("clustered", 1'b1);
    check_registers("clustered");
    run_case("allneighbors");
    report_throughput("allneighbors", 1'b1);
    check_registers("allneighbors");
  endtask

  // discarded records and the sticky error bits
  task automatic test_protocol();
    run_case("protocol");
    check_registers("protocol");
    clear_errors(STATUS_PROTOCOL_ERR);
    check_registers("protocol cleared");
    run_case("partial");
    check_registers("partial");

    // records without a config record after a compute reset
    core_reset(CORE_RESET_CYCLES);
    wait_snapshot();
    reg_expect(ADDR_STATUS, STATUS_CFG_LOADED, "STATUS after compute reset");
    queue_without_config(get_case("partial"));
    wait_stream_done(2000, "partial without config");
    wait_core(100);
    check_registers("records without config");
    clear_errors(STATUS_NOCFG_ERR | STATUS_PROTOCOL_ERR);
    check_registers("nocfg cleared");
    run_case("partial");
    check_registers("partial after config");
    clear_errors(STATUS_NOCFG_ERR | STATUS_PROTOCOL_ERR);
    check_registers("clear with no error set");
  endtask

  // register map, handshake and the status bits of a sweep
  task automatic test_registers();
    logic [31:0] value;
    nfp_case item;
    int waited;
    logic [15:0] unmapped[10] = '{16'h000C, 16'h0024, 16'h0028, 16'h0040, 16'h0100, 16'h1000, 16'h8000, 16'h8004,
                                  16'hFFFC, 16'h0006};

    reg_expect(ADDR_ID, ID_VALUE, "ID");
    reg_expect(ADDR_CTRL, CTRL_RESET, "CTRL reset value");
    reg_expect(ADDR_SCRATCH, 32'h0, "SCRATCH reset value");
    reg_expect(ADDR_STATUS, STATUS_CFG_LOADED, "STATUS after reset");
    reg_expect(ADDR_SWEEPS, 32'h0, "SWEEPS after reset");
    reg_expect(ADDR_J_RECORDS, 32'h0, "J_RECORDS after reset");
    reg_expect(ADDR_HOLD_CYCLES, 32'h0, "HOLD_CYCLES after reset");

    reg_write(ADDR_SCRATCH, 32'hA5A5_5A5A);
    reg_expect(ADDR_SCRATCH, 32'hA5A5_5A5A, "SCRATCH");
    reg_write(ADDR_SCRATCH, 32'h5A5A_A5A5);
    reg_expect(ADDR_SCRATCH, 32'h5A5A_A5A5, "SCRATCH");
    reg_write(ADDR_SCRATCH, 32'hFFFF_FFFF);
    reg_expect(ADDR_SCRATCH, 32'hFFFF_FFFF, "SCRATCH");
    reg_write(ADDR_CTRL, 32'h0);
    reg_expect(ADDR_CTRL, 32'h0, "CTRL");
    reg_write(ADDR_CTRL, 32'h1);
    reg_expect(ADDR_CTRL, 32'h1, "CTRL");

    // read-only and unmapped addresses
    reg_write(ADDR_ID, 32'h0);
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_write(ADDR_SWEEPS, 32'h1234);
    reg_write(16'h000C, 32'hFFFF_FFFF);
    reg_write(16'h0024, 32'hFFFF_FFFF);
    reg_write(16'h8004, 32'h0);
    reg_expect(ADDR_ID, ID_VALUE, "ID after write");
    reg_expect(ADDR_STATUS, STATUS_CFG_LOADED, "STATUS after write");
    reg_expect(ADDR_SWEEPS, 32'h0, "SWEEPS after write");
    reg_expect(ADDR_CTRL, 32'h1, "CTRL after unmapped writes");
    reg_expect(ADDR_SCRATCH, 32'hFFFF_FFFF, "SCRATCH after unmapped writes");
    foreach (unmapped[k])
      reg_expect(unmapped[k], 32'h0, "unmapped address");

    // BUSY with the stream paused in the j phase, DRAINING with the result stream held
    item = get_case("basic");
    queue_case(item, 1'b1);
    waited = 0;
    while (parser.j_records < 4 && waited < 4000) begin
      @(negedge clk_core);
      waited++;
    end
    source_hold = 1'b1;
    wait_core(20);
    reg_read(ADDR_STATUS, value);
    if ((value & (STATUS_BUSY | STATUS_DRAINING)) != STATUS_BUSY)
      fail($sformatf("STATUS in the j phase: %08h, expected BUSY and not DRAINING", value));
    sink_hold = 1'b1;
    source_hold = 1'b0;
    waited = 0;
    while (!(drain_records > 0 && m_axis_tvalid) && waited < 4000) begin
      @(negedge clk_core);
      waited++;
    end
    wait_core(20);
    reg_read(ADDR_STATUS, value);
    if (!(value & STATUS_DRAINING))
      fail($sformatf("STATUS with the result stream held: %08h, expected DRAINING", value));
    sink_hold = 1'b0;
    wait_stream_done(case_limit(item), "basic");
    check_registers("basic");

    // a compute reset leaves CTRL and SCRATCH
    reg_write(ADDR_SCRATCH, 32'hCAFE_0123);
    reg_write(ADDR_CTRL, 32'h0);
    core_reset(CORE_RESET_CYCLES);
    reg_expect(ADDR_SCRATCH, 32'hCAFE_0123, "SCRATCH after compute reset");
    reg_expect(ADDR_CTRL, 32'h0, "CTRL after compute reset");
    wait_snapshot();
    reg_expect(ADDR_SWEEPS, 32'h0, "SWEEPS after compute reset");
    reg_expect(ADDR_J_RECORDS, 32'h0, "J_RECORDS after compute reset");
    reg_expect(ADDR_HOLD_CYCLES, 32'h0, "HOLD_CYCLES after compute reset");
    run_case("partial", 1'b0);
    check_registers("partial without lists after compute reset");

    // a register reset clears CTRL and SCRATCH and leaves the compute domain
    begin
      bit done;
      reg_reset(REG_RESET_CYCLES, ADDR_SWEEPS, value, done);
      if (done && value != parser.sweeps)
        fail($sformatf("SWEEPS in the first cycle after a register reset: %0d, expected %0d", value, parser.sweeps));
    end
    reg_expect(ADDR_SCRATCH, 32'h0, "SCRATCH after register reset");
    reg_expect(ADDR_CTRL, CTRL_RESET, "CTRL after register reset");
    wait_snapshot();
    check_registers("after register reset");
    run_case("partial");
    check_registers("partial after register reset");

    // CTRL written in the first clk_reg cycle after a compute reset ends
    core_reset(CORE_RESET_CYCLES, get_case("basic_nolist"), 1'b0);
    reg_write(ADDR_CTRL, 32'h0);
    wait_stream_done(case_limit(get_case("basic_nolist")), "basic_nolist after CTRL write");
    check_registers("basic_nolist after CTRL write");

    // CTRL written during a compute reset
    start_core_reset(CORE_RESET_CYCLES, get_case("partial"), 1'b1);
    wait_reg(1);
    reg_write(ADDR_CTRL, 32'h1);
    finish_core_reset();
    wait_stream_done(case_limit(get_case("partial")), "partial after CTRL write in reset");
    check_registers("partial after CTRL write in reset");
    reg_expect(ADDR_CTRL, 32'h1, "CTRL");
  endtask

  // A running case, interrupted at `point` by the chosen resets and then sent again whole.
  typedef enum {POINT_I, POINT_J, POINT_DRAIN, POINT_IDLE} point_t;

  task automatic wait_point(nfp_case item, point_t point);
    int waited;
    longint start_results;
    start_results = result_beats;
    waited = 0;
    while (waited < 20000) begin
      case (point)
        POINT_I: if (parser.i_records >= 3) break;
        POINT_J: if (parser.j_records >= item.j_records / 2) break;
        POINT_DRAIN: if (result_beats - start_results >= item.results.size() / 2) break;
        POINT_IDLE: if (send_queue.size() == 0 && expect_queue.size() == 0 && drain_records == 0) break;
      endcase
      @(negedge clk_core);
      waited++;
    end
    if (waited >= 20000)
      fail($sformatf("%s: reset point %s not reached", item.name, point.name()));
    wait_core($urandom_range(5));
  endtask

  task automatic interrupt_case(string name, point_t point, bit core, bit register, int ready_percent);
    nfp_case item;
    logic [31:0] value;
    bit done;
    int sweeps_before;

    item = get_case(name);
    sink_ready_percent = ready_percent;
    sweeps_before = parser.sweeps;
    queue_case(item, 1'b1);
    wait_point(item, point);
    $display("%s at the %s of %s", core ? (register ? "both resets" : "compute reset") : "register reset",
             point == POINT_I ? "i load" : point == POINT_J ? "j phase" : point == POINT_DRAIN ? "drain" : "idle end",
             name);

    if (core && register) begin
      start_core_reset(CORE_RESET_CYCLES, item, 1'b1);
      reg_reset(REG_RESET_CYCLES, ADDR_STATUS, value, done);
      if (done && (value & ~(STATUS_CFG_LOADED | STATUS_SCALE_VALID | STATUS_BUSY)) != 0)
        fail($sformatf("STATUS after both resets: %08h", value));
      finish_core_reset();
    end else if (core) begin
      core_reset(CORE_RESET_CYCLES, item, 1'b1);
      reg_read(ADDR_SWEEPS, value);
      if (value != 0)
        fail($sformatf("SWEEPS in the first clk_reg cycle after a compute reset: %0d", value));
    end else begin
      reg_write(ADDR_SCRATCH, 32'h600D_F00D);
      reg_reset(REG_RESET_CYCLES, ADDR_SWEEPS, value, done);
      if (done && value != sweeps_before && value != sweeps_before + 1)
        fail($sformatf("SWEEPS in the first cycle after a register reset: %0d, expected %0d or %0d", value,
                       sweeps_before, sweeps_before + 1));
      reg_expect(ADDR_SCRATCH, 32'h0, "SCRATCH after register reset");
      reg_expect(ADDR_CTRL, CTRL_RESET, "CTRL after register reset");
    end

    wait_stream_done(case_limit(item) * 2, name);
    sink_ready_percent = 100;
    check_registers({name, " after reset"});
  endtask

  task automatic test_resets();
    case (test_name)
      "reset_core": begin
        interrupt_case("basic", POINT_J, 1'b1, 1'b0, 100);
        interrupt_case("lists", POINT_DRAIN, 1'b1, 1'b0, 70);
        interrupt_case("partial", POINT_I, 1'b1, 1'b0, 100);
        interrupt_case("basic", POINT_IDLE, 1'b1, 1'b0, 100);
      end
      "reset_reg": begin
        interrupt_case("basic", POINT_J, 1'b0, 1'b1, 100);
        interrupt_case("lists", POINT_DRAIN, 1'b0, 1'b1, 60);
        interrupt_case("partial", POINT_I, 1'b0, 1'b1, 100);

        // a register reset during a sweep run with CTRL = 0 restores lists through the snapshot
        begin
          nfp_case item;
          logic [31:0] value;
          bit done;
          item = get_case("basic");
          reg_write(ADDR_CTRL, 32'h0);
          queue_case(item, 1'b1);
          wait_point(item, POINT_J);
          reg_reset(REG_RESET_CYCLES, ADDR_CTRL, value, done);
          if (done && value != CTRL_RESET)
            fail($sformatf("CTRL in the first cycle after a register reset: %08h", value));
          wait_stream_done(case_limit(item) * 2, "basic after CTRL reset");
          check_registers("basic after CTRL reset");
        end
      end
      default: begin
        interrupt_case("basic", POINT_J, 1'b1, 1'b1, 100);
        interrupt_case("lists", POINT_DRAIN, 1'b1, 1'b1, 50);
        interrupt_case("partial", POINT_IDLE, 1'b1, 1'b1, 100);
      end
    endcase
  endtask

  // Clock cycles of clk_reg from raising reg_req to seeing reg_ack on a compute register.
  task automatic measure_access(output int cycles);
    longint start;
    logic [31:0] value;
    bit done;
    @(negedge clk_reg);
    start = reg_cycle;
    reg_access(1'b0, ADDR_SWEEPS, '0, value, done, 1'b1);
    cycles = int'(reg_cycle - start);
  endtask

  // A reset started in every clk_reg cycle of a compute-register read and of a CTRL write.
  task automatic test_crossing();
    nfp_case item;
    int span;
    bit core;

    core = test_name == "crossing_core";
    item = get_case("partial");
    run_case("partial");
    check_registers("partial");
    measure_access(span);
    $display("compute-register access: %0d clk_reg cycles with the handshake; resets start in cycles 0 to %0d",
             span, span + 1);

    for (int write = 0; write < 2; write++) begin
      string outcomes;
      outcomes = "";
      for (int offset = 0; offset <= span + 1; offset++) begin
        logic [31:0] value;
        logic [31:0] ctrl_value;
        bit done;
        int sweeps_before;

        ctrl_value = core ? 32'(offset % 2) : 32'h0;
        sweeps_before = parser.sweeps;
        if (!core && !write)
          queue_case(item, 1'b1);

        // the access in the background, the reset here
        if (write)
          start_access(1'b1, ADDR_CTRL, ctrl_value);
        else
          start_access(1'b0, ADDR_SWEEPS, '0);

        begin
          logic [31:0] after;
          bit after_done;
          wait_reg(1 + offset);
          if (core) begin
            wait_core($urandom_range(4));
            core_reset(CORE_RESET_CYCLES, item, write ? ctrl_value[0] : 1'b1);
            reg_read(ADDR_SWEEPS, after);
            if (after != 0)
              fail($sformatf("SWEEPS after a compute reset in cycle %0d: %0d", offset, after));
          end else begin
            reg_reset(REG_RESET_CYCLES, write ? ADDR_CTRL : ADDR_SWEEPS, after, after_done);
            if (after_done && write && after != CTRL_RESET)
              fail($sformatf("CTRL after a register reset in cycle %0d of a write: %08h", offset, after));
            if (after_done && !write && after != sweeps_before && after != sweeps_before + 1)
              fail($sformatf("SWEEPS after a register reset in cycle %0d of a read: %0d, expected %0d",
                             offset, after, sweeps_before));
          end
        end

        finish_access(value, done);
        outcomes = {outcomes, !done ? " cut" : write ? " ack" : value == sweeps_before ? " old" : value == 0 ? " zero" : " new"};
        if (done && !write) begin
          if (core && value != sweeps_before && value != 0)
            fail($sformatf("SWEEPS read across a compute reset in cycle %0d: %0d, expected %0d or 0",
                           offset, value, sweeps_before));
          if (!core && value != sweeps_before && value != sweeps_before + 1)
            fail($sformatf("SWEEPS read across a register reset in cycle %0d: %0d, expected %0d",
                           offset, value, sweeps_before));
        end

        if (!core && write)
          queue_case(item, 1'b1);
        wait_stream_done(case_limit(item) * 2, $sformatf("partial after reset in cycle %0d", offset));
        if (core && write)
          reg_expect(ADDR_CTRL, ctrl_value, "CTRL written across a compute reset");
      end
      $display("%s reset in cycles 0 to %0d of a %s:%s", core ? "compute" : "register", span + 1,
               write ? "CTRL write" : "SWEEPS read", outcomes);
    end
    reg_write(ADDR_CTRL, 32'h1);
    run_case("basic");
    check_registers("basic after the crossing resets");
  endtask

  // -------------------------------------------------------------------------
  // directed runs of tb/run.sh, with the probe bound into the design

  localparam logic [31:0] SWEEPS_DEPOSIT = 32'hFFFF_FFFE;
  localparam logic [31:0] SWEEPS_LIMIT = 32'hFFFF_FFFF;
  localparam int PROBE_ANSWER_CYCLES = 10;

  // The sign-off runs bind no probe, and these runs then fail here.
  task automatic wait_probe(input string what);
    int waited;
    waited = 0;
    while ((stall_request || deposit_request) && waited < PROBE_ANSWER_CYCLES) begin
      @(negedge clk_core);
      waited++;
    end
    if (stall_request || deposit_request) begin
      stall_request = 1'b0;
      deposit_request = 1'b0;
      fail({"no probe answered the ", what, " request, the run needs the probe that tb/run.sh binds into the design"});
    end
  endtask

  // One sweep of a case with one list manager stalled. A mid-sweep stall starts once a third of the
  // j records are in, an end stall four j records before the end record, so that the end record is
  // held too. The FIFO scoreboards and the port check run in the probe.
  task automatic held_sweep(string name, int hub, int cycles, bit at_end);
    nfp_case item;
    logic [31:0] hold;
    int stall_at;
    int waited;
    int stalls_before;

    item = get_case(name);
    if (!item.loaded)
      return;
    clear_probe_figures();
    stalls_before = stalls_done;
    stall_at = at_end ? item.j_records - 4 : item.j_records / 3;
    queue_case(item, 1'b1);
    waited = 0;
    while (parser.j_records < stall_at && waited < case_limit(item)) begin
      @(negedge clk_core);
      waited++;
    end
    stall_hub = hub;
    stall_cycles = cycles;
    stall_request = 1'b1;
    wait_probe("stall");
    wait_stream_done(case_limit(item) + cycles, name);
    wait_core(8);

    reg_read(ADDR_HOLD_CYCLES, hold);
    $display("%s: list manager %0d stalled for %0d cycles from j record %0d; HOLD_CYCLES %0d; FIFO peak level %0d; a FIFO near full in %0d cycles, with at most %0d beats taken at s_axis in one such stretch; %0d candidates pushed, %0d popped",
             name, hub, cycles, stall_at, hold, fifo_peak_level, fifo_near_full_cycles, port_beats_peak,
             fifo_pushes, fifo_pops);
    $display("FIGURE fifo_hold_%s_hold_cycles %0d", name, hold);
    $display("FIGURE fifo_hold_%s_peak_level %0d", name, fifo_peak_level);
    if (stalls_done != stalls_before + 1)
      fail($sformatf("%s: the stall of list manager %0d did not end before the results", name, hub));
    if (hold == 0)
      fail($sformatf("%s: hold cycles 0, the ingress never held for the stalled list manager", name));
    if (hold > fifo_near_full_cycles)
      fail($sformatf("%s: HOLD_CYCLES %0d exceeds the %0d cycles in which a FIFO was near full", name, hold,
                     fifo_near_full_cycles));
    if (fifo_pushes != fifo_pops)
      fail($sformatf("%s: %0d candidates pushed into the FIFOs and %0d popped", name, fifo_pushes, fifo_pops));
    check_registers(name);
  endtask

  task automatic test_fifo_hold();
    int cycles;
    if (!$value$plusargs("stall_cycles=%d", cycles))
      cycles = 300;
    held_sweep("allneighbors", 3, cycles, 1'b0);
    held_sweep("allneighbors", 0, cycles / 2, 1'b1);
  endtask

  // SWEEPS from a deposit near the top: the first sweep reaches 2^32 - 1 and the second stays there
  task automatic test_sweeps_saturate();
    logic [31:0] start;
    logic [31:0] value;

    if (!$value$plusargs("sweeps_deposit=%h", start))
      start = SWEEPS_DEPOSIT;
    deposit_value = start;
    deposit_request = 1'b1;
    wait_probe("SWEEPS deposit");
    reg_expect(ADDR_SWEEPS, start, "SWEEPS after the deposit");
    for (int sweep = 1; sweep <= 2; sweep++) begin
      run_case("basic");
      wait_core(20);
      reg_read(ADDR_SWEEPS, value);
      $display("SWEEPS after sweep %0d from the deposit of %08h: %08h", sweep, start, value);
      $display("FIGURE sweeps_after_sweep_%0d %08h", sweep, value);
      if (value != SWEEPS_LIMIT)
        fail($sformatf("SWEEPS after sweep %0d: expected %08h, seen %08h", sweep, SWEEPS_LIMIT, value));
      reg_expect(ADDR_J_RECORDS, parser.last_j_records, "J_RECORDS");
    end
  endtask

  // -------------------------------------------------------------------------
  // main

  initial begin
    // every bench variable is set here, since a random start also fills the bench's own
    errors = 0;
    core_armed = 1'b0;
    reg_armed = 1'b0;
    cycle = 0;
    reg_cycle = 0;
    source_probe = 1'b0;
    source_hold = 1'b0;
    source_taken = 1'b0;
    source_offer = 1'b0;
    source_gap_percent = 0;
    sink_hold = 1'b0;
    sink_ready_percent = 100;
    drain_records = 0;
    accepted_beats = 0;
    result_beats = 0;
    result_records = 0;
    result_beat_in_record = 0;
    first_j_cycle = 0;
    end_cycle = 0;
    first_j_ns = 0.0;
    end_ns = 0.0;
    expect_overflow = 1'b0;
    offer_held = 1'b0;
    window_open = 1'b0;
    window_position = 0;
    window_start_cycle = 0;
    window_start_j = 0;
    window_span = 0;
    window_pairs = 0;
    core_low_run = 0;
    core_high_run = 0;
    core_last_run = 0;
    reg_low_run = 0;
    reg_high_run = 0;
    reg_last_run = 0;
    m_hold_due = 1'b0;
    m_held = '0;
    s_hold_due = 1'b0;
    s_held = '0;
    reg_req_prev = 1'b0;
    reg_ack_prev = 1'b0;
    reg_rdata_prev = '0;
    reg_rules_due = 1'b0;
    reg_takeovers = 0;
    reg_busy = 1'b0;
    parser = new();
    watchdog_cycles = 0;
    clk_core = 1'b0;
    clk_reg = 1'b0;

    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    s_axis_tdata = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    scan_in = '0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "cases";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("cases=%s", case_folder))
      case_folder = "tests/cases";
    core_period_ns = 1.0;
    if ($value$plusargs("period_ns=%f", core_period_ns) && core_period_ns <= 0.0) begin
      fail("bad +period_ns");
      core_period_ns = 1.0;
    end
    void'($urandom(seed));

    // a phase that is not a multiple of half a clk_core period keeps the edges apart
    reg_phase_ns = 0.137 + 0.001 * real'((seed * 7919) % 4700);
    if ((int'(reg_phase_ns * 1000.0) % int'(core_period_ns * 500.0)) < 50)
      reg_phase_ns += 0.211;
    $display("test %s seed %0d: clk_core %0.3f ns, clk_reg %0.3f ns at phase %0.3f ns", test_name, seed,
             core_period_ns, REG_PERIOD_NS, reg_phase_ns);

    case (test_name)
      "workload": watchdog_cycles = 40000;
      "crossing_core", "crossing_reg": watchdog_cycles = 120000;
      default: watchdog_cycles = 60000;
    endcase

    clocks_on = 1'b1;

    power_up();
    case (test_name)
      "workload": test_workload();
      "cases": test_cases();
      "stalls": test_stalls();
      "clustered": test_clustered();
      "protocol": test_protocol();
      "registers": test_registers();
      "reset_core", "reset_reg", "reset_both": test_resets();
      "crossing_core", "crossing_reg": test_crossing();
      "fifo_hold": test_fifo_hold();
      "sweeps_saturate": test_sweeps_saturate();
      default: fail({"unknown +test=", test_name});
    endcase
    wait_core(50);
    if (expect_queue.size() != 0 || send_queue.size() != 0)
      fail("stream left unfinished");
    finish_bench();
  end

  // watchdog
  always @(posedge clk_core) begin
    if (watchdog_cycles > 0 && cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run still going after %0d clk_core cycles", watchdog_cycles));
      finish_bench();
    end
    if (errors >= ERROR_LIMIT) begin
      $display("stopping after %0d errors", errors);
      finish_bench();
    end
  end

endmodule
