`timescale 1ns/1ps

// Testbench types: case files and the host's view of the record stream
package nfp_tb_pkg;

  // {control, tdata}: control 0 plain beat, 1 tlast, F end of file
  typedef logic [131:0] beat_t;

  localparam int MAX_BEATS = 16384;
  localparam logic [3:0] CONTROL_END = 4'hF;
  localparam logic [3:0] CONTROL_UNREAD = 4'hE;

  localparam logic [3:0] KIND_I = 4'd0;
  localparam logic [3:0] KIND_J = 4'd1;
  localparam logic [3:0] KIND_END = 4'd2;
  localparam logic [3:0] KIND_CONFIG = 4'd3;

  localparam int PARTICLES = 32;
  localparam int HEADER_BEAT = 3;
  localparam int OVERFLOW_BIT = 48;

  // events of one accepted beat
  localparam int EVENT_FIRST_J = 1;
  localparam int EVENT_END = 2;
  localparam int EVENT_SWEEP_DONE = 4;
  localparam int EVENT_I = 8;

  beat_t load_buffer [MAX_BEATS];

  // Record rules of the interface: every third beat ends a record, whatever tlast says.
  class nfp_record_parser;
    bit cfg_taken;
    int position;
    logic [3:0] kind;
    int i_records;
    int j_records;
    bit j_phase;
    int sweeps;
    int last_results;
    int last_j_records;
    bit protocol_error;
    bit nocfg_error;

    function new();
      clear();
    endfunction

    function void clear();
      cfg_taken = 0;
      position = 0;
      kind = '0;
      i_records = 0;
      j_records = 0;
      j_phase = 0;
      sweeps = 0;
      last_results = 0;
      last_j_records = 0;
      protocol_error = 0;
      nocfg_error = 0;
    endfunction

    function int take(beat_t beat);
      int events;
      events = 0;

      if (position == 0) begin
        kind = beat[115:112];
        if (cfg_taken && kind == KIND_J && !j_phase)
          events |= EVENT_FIRST_J;
        if (cfg_taken && kind == KIND_END)
          events |= EVENT_END;
        if (cfg_taken && kind == KIND_I && !j_phase && i_records < PARTICLES)
          events |= EVENT_I;
      end

      if (beat[128] != (position == 2))
        protocol_error = 1;

      if (position < 2) begin
        position++;
        return events;
      end
      position = 0;

      case (kind)
        KIND_CONFIG: cfg_taken = 1;
        KIND_I: begin
          if (!cfg_taken)
            nocfg_error = 1;
          else if (j_phase || i_records == PARTICLES)
            protocol_error = 1;
          else
            i_records++;
        end
        KIND_J: begin
          if (!cfg_taken) begin
            nocfg_error = 1;
          end else begin
            j_phase = 1;
            j_records++;
          end
        end
        KIND_END: begin
          if (!cfg_taken) begin
            nocfg_error = 1;
          end else begin
            sweeps++;
            last_results = i_records;
            last_j_records = j_records;
            i_records = 0;
            j_records = 0;
            j_phase = 0;
            events |= EVENT_SWEEP_DONE;
          end
        end
        default: protocol_error = 1;
      endcase
      return events;
    endfunction
  endclass

  // One test case: its stream and the result beats expected with and without lists
  class nfp_case;
    string name;
    bit loaded;
    beat_t stream[$];
    beat_t results[$];
    beat_t results_nolist[$];
    int sweep_results[$];
    int sweep_j_records[$];
    int j_records;
    bit last_overflow;
    bit protocol_error;
    bit nocfg_error;
    string problem;

    function new(string name);
      this.name = name;
      loaded = 0;
      problem = "";
    endfunction

    // A missing file leaves the buffer unread, which no line of a case file can look like.
    static function bit read_file(string path, ref beat_t beats[$]);
      beats.delete();
      for (int k = 0; k < MAX_BEATS; k++)
        load_buffer[k] = {CONTROL_UNREAD, 128'd0};
      $readmemh(path, load_buffer);
      for (int k = 0; k < MAX_BEATS; k++) begin
        if (load_buffer[k][131:128] == CONTROL_UNREAD)
          return 0;
        if (load_buffer[k][131:128] == CONTROL_END)
          return 1;
        if (load_buffer[k][131:129] != 3'b000)
          return 0;
        beats.push_back(load_buffer[k]);
      end
      return 0;
    endfunction

    // Loads NAME.in.hex and NAME.out.hex; a case ending in _nolist expects CTRL.LIST_EN = 0.
    function bit load(string folder);
      string in_path;
      string out_path;
      nfp_record_parser parser;
      int records;
      int first_record;
      int beat_in_record;
      int result_records;

      in_path = {folder, "/", name, ".in.hex"};
      out_path = {folder, "/", name, ".out.hex"};
      if (!read_file(in_path, stream) || stream.size() == 0) begin
        problem = {"cannot read ", in_path, ", or it has no beats or no end line"};
        return 0;
      end
      if (!read_file(out_path, results)) begin
        problem = {"cannot read ", out_path, " or it has no end line"};
        return 0;
      end

      // sweeps of the stream
      parser = new();
      foreach (stream[k]) begin
        if (parser.take(stream[k]) & EVENT_SWEEP_DONE) begin
          sweep_results.push_back(parser.last_results);
          sweep_j_records.push_back(parser.last_j_records);
        end
      end
      protocol_error = parser.protocol_error;
      nocfg_error = parser.nocfg_error;
      j_records = sweep_j_records.size() > 0 ? sweep_j_records[$] : 0;

      // result records: list beats dropped without lists
      records = 0;
      beat_in_record = 0;
      foreach (results[k]) begin
        if (beat_in_record <= HEADER_BEAT) begin
          results_nolist.push_back(results[k]);
          if (beat_in_record == HEADER_BEAT)
            results_nolist[$][128] = 1'b1;
        end
        if (results[k][128]) begin
          if (beat_in_record < HEADER_BEAT) begin
            problem = $sformatf("%s: result record %0d has %0d beats", out_path, records, beat_in_record + 1);
            return 0;
          end
          records++;
          beat_in_record = 0;
        end else begin
          beat_in_record++;
        end
      end
      if (beat_in_record != 0) begin
        problem = {out_path, ": last result beat has no tlast"};
        return 0;
      end

      result_records = 0;
      foreach (sweep_results[k])
        result_records += sweep_results[k];
      if (result_records != records) begin
        problem = $sformatf("%s: %0d result records, the stream's sweeps give %0d", out_path, records, result_records);
        return 0;
      end

      // overflow of the last sweep, from its list headers
      last_overflow = 0;
      if (sweep_results.size() > 0) begin
        first_record = records - sweep_results[$];
        for (int k = first_record; k < records; k++)
          last_overflow |= results_nolist[k * 4 + HEADER_BEAT][OVERFLOW_BIT];
      end

      loaded = 1;
      return 1;
    endfunction
  endclass

  // Requests of the directed runs to the probe that tb/run.sh binds into the design, and the
  // probe's figures. The sign-off runs compile no probe, so a request there is never answered.
  bit probe_attached = 1'b0;
  bit stall_request = 1'b0;
  int stall_hub;
  int stall_cycles;
  int stalls_done = 0;
  bit deposit_request = 1'b0;
  logic [31:0] deposit_value;
  int fifo_peak_level;
  longint fifo_near_full_cycles;
  longint fifo_pushes;
  longint fifo_pops;
  int port_beats_peak;

  function automatic void clear_probe_figures();
    fifo_peak_level = 0;
    fifo_near_full_cycles = 0;
    fifo_pushes = 0;
    fifo_pops = 0;
    port_beats_peak = 0;
  endfunction

endpackage
