// Particle stream ingress at the west end of the spine.
// Beats pass a two-entry skid buffer, so s_axis_tready is a register, and then a three-beat record
// buffer. The parser applies the discard rules at each record's first beat and assigns i records to
// tile slots in load order. The issue engine sends a whole record as three consecutive beats: i
// records at once, j and end records one every 3 x I_SLOTS cycles and not while a candidate FIFO is
// near full, and config records only once the tile pipelines are empty.
module nfp_ingress
  import nfp_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset_n,
  input  logic                        port_reset_n,
  input  logic                        scan_en,

  // particle stream
  input  logic [127:0]                s_axis_tdata,
  input  logic                        s_axis_tvalid,
  input  logic                        s_axis_tlast,
  output logic                        s_axis_tready,

  input  logic                        cfg_loaded,
  input  logic [HUBS-1:0]             hub_hold,

  // broadcast bus to hub 0
  output logic                        bus_valid,
  output logic [1:0]                  bus_kind,
  output logic [1:0]                  bus_comp,
  output logic [$clog2(TILES)-1:0]    bus_tile,
  output logic [SLOT_BITS-1:0]        bus_slot,
  output logic [JB_DATA_BITS-1:0]     bus_data,
  output logic                        wake,

  // drain
  output logic                        end_left,
  output logic [LOAD_COUNT_BITS-1:0]  loaded_count,
  input  logic                        sweep_done,

  // status events
  output logic                        protocol_error,
  output logic                        nocfg_error,
  output logic                        scale_valid,
  output logic                        busy,
  output logic                        sweep_start,
  output logic                        j_record,
  output logic                        hold_cycle
);

  localparam int BEAT_BITS = 116;
  localparam int TILE_BITS = $clog2(TILES);
  localparam int CONFIG_WAIT = TILE_LATENCY + 2;
  localparam int END_WAIT = TILE_LATENCY + HUBS + 2;
  localparam int WAKE_HOLD = TILE_LATENCY + 8;
  localparam int QUIET_BITS = $clog2(END_WAIT + 1);
  localparam int WAKE_BITS = $clog2(WAKE_HOLD + 1);
  localparam int PACE_BITS = $clog2(J_PERIOD);

  // input side: every third beat ends a record
  logic accept;
  logic [1:0] input_beat;
  logic input_end;
  logic input_config_seen;
  logic closed;
  logic closing;

  assign accept = s_axis_tvalid && s_axis_tready;
  assign closing = accept && (input_beat == 2'd2) && input_end;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      input_beat <= '0;
      input_end <= 1'b0;
      input_config_seen <= 1'b0;
      closed <= 1'b0;
    end else begin
      if (accept) begin
        input_beat <= (input_beat == 2'd2) ? 2'd0 : input_beat + 1'b1;
        if (input_beat == 2'd0) begin
          input_end <= (s_axis_tdata[115:112] == {2'b00, KIND_END}) && input_config_seen;
          if (s_axis_tdata[115:112] == {2'b00, KIND_CONFIG}) begin
            input_config_seen <= 1'b1;
          end
        end
      end
      if (closing) begin
        closed <= 1'b1;
      end else if (sweep_done) begin
        closed <= 1'b0;
      end
    end
  end

  // skid buffer; tready also takes the reset port itself, so that no beat is taken once the reset
  // has been sampled
  logic [BEAT_BITS-1:0] skid_data [2];
  logic [1:0] skid_last;
  logic skid_write_pointer;
  logic skid_read_pointer;
  logic [1:0] skid_count;
  logic [1:0] skid_count_next;
  logic skid_pop;
  logic [BEAT_BITS-1:0] head_data;
  logic head_last;

  for (genvar entry = 0; entry < 2; entry++) begin : g_skid
    logic entry_clock;
    logic [BEAT_BITS-1:0] data_q;
    logic last_q;

    nfp_clock_gate u_gate (
      .clk(clk),
      .enable((accept && (skid_write_pointer == 1'(entry))) || !reset_n),
      .scan_en(scan_en),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      data_q <= s_axis_tdata[BEAT_BITS-1:0];
      last_q <= s_axis_tlast;
    end

    assign skid_data[entry] = data_q;
    assign skid_last[entry] = last_q;
  end

  assign skid_count_next = skid_count + 2'(accept) - 2'(skid_pop);
  assign head_data = skid_data[skid_read_pointer];
  assign head_last = skid_last[skid_read_pointer];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      skid_write_pointer <= 1'b0;
      skid_read_pointer <= 1'b0;
      skid_count <= '0;
      s_axis_tready <= 1'b0;
    end else begin
      skid_write_pointer <= skid_write_pointer ^ accept;
      skid_read_pointer <= skid_read_pointer ^ skid_pop;
      skid_count <= skid_count_next;
      s_axis_tready <= port_reset_n && cfg_loaded && !closing && (!closed || sweep_done)
                       && (skid_count_next <= 2'd1);
    end
  end

  // record buffer, one slot a beat
  logic [JB_DATA_BITS-1:0] record_data [3];
  logic [2:0] record_full;
  logic [1:0] record_kind;
  logic [TILE_BITS-1:0] record_tile;
  logic [SLOT_BITS-1:0] record_slot;
  logic [2:0] slot_issued;
  logic [2:0] slot_written;

  // parser
  logic [1:0] parse_beat;
  logic parse_discard;
  logic [3:0] head_kind;
  logic head_kind_bad;
  logic take_record;
  logic discard_record;
  logic parse_discard_now;
  logic j_seen;
  logic sweep_open;
  logic end_pending;
  logic [LOAD_COUNT_BITS-1:0] load_count;
  logic [TILE_BITS-1:0] load_tile;
  logic [SLOT_INDEX_BITS-1:0] load_slot;
  logic head_is_i;
  logic head_is_j;
  logic head_is_end;
  logic head_is_config;
  logic i_rejected;

  assign head_kind = head_data[115:112];
  assign head_kind_bad = (head_kind[3:2] != 2'b00);
  assign head_is_i = !head_kind_bad && (head_kind[1:0] == KIND_I);
  assign head_is_j = !head_kind_bad && (head_kind[1:0] == KIND_J);
  assign head_is_end = !head_kind_bad && (head_kind[1:0] == KIND_END);
  assign head_is_config = !head_kind_bad && (head_kind[1:0] == KIND_CONFIG);
  assign i_rejected = j_seen || (load_count == LOAD_COUNT_BITS'(PARTICLES));
  assign discard_record = head_kind_bad || (!head_is_config && !scale_valid) || (head_is_i && i_rejected);

  // the discard decision of a record is made at its first beat
  assign parse_discard_now = (parse_beat == 2'd0) ? discard_record : parse_discard;
  logic [2:0] slot_free;
  logic parse_slot_free;

  assign slot_free = ~record_full | slot_issued;
  assign parse_slot_free = (parse_beat == 2'd0) ? slot_free[0]
                         : ((parse_beat == 2'd1) ? slot_free[1] : slot_free[2]);
  assign skid_pop = (skid_count != '0) && (parse_discard_now || parse_slot_free);
  assign take_record = skid_pop && (parse_beat == 2'd0) && !discard_record;

  for (genvar beat = 0; beat < 3; beat++) begin : g_slot_write
    assign slot_written[beat] = skid_pop && !parse_discard_now && (parse_beat == 2'(beat));
  end

  for (genvar beat = 0; beat < 3; beat++) begin : g_record
    logic slot_clock;
    logic [JB_DATA_BITS-1:0] data_q;

    nfp_clock_gate u_gate (
      .clk(clk),
      .enable(slot_written[beat] || !reset_n),
      .scan_en(scan_en),
      .gated_clk(slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      data_q <= head_data[JB_DATA_BITS-1:0];
    end

    assign record_data[beat] = data_q;
  end

  always_ff @(posedge clk) begin
    if (take_record) begin
      record_kind <= head_kind[1:0];
      record_tile <= load_tile;
      record_slot <= SLOT_BITS'(load_slot);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      parse_beat <= '0;
      parse_discard <= 1'b0;
      scale_valid <= 1'b0;
      j_seen <= 1'b0;
      sweep_open <= 1'b0;
      end_pending <= 1'b0;
      load_count <= '0;
      load_tile <= '0;
      load_slot <= '0;
      loaded_count <= '0;
    end else begin
      if (skid_pop) begin
        parse_beat <= (parse_beat == 2'd2) ? 2'd0 : parse_beat + 1'b1;
        if (parse_beat == 2'd0) begin
          parse_discard <= discard_record;
        end
      end
      if (take_record) begin
        if (head_is_config) begin
          scale_valid <= 1'b1;
        end
        if (head_is_i) begin
          load_count <= load_count + 1'b1;
          if (load_slot == SLOT_INDEX_BITS'(I_SLOTS - 1)) begin
            load_slot <= '0;
            load_tile <= load_tile + 1'b1;
          end else begin
            load_slot <= load_slot + 1'b1;
          end
        end
        if (head_is_i || head_is_j) begin
          sweep_open <= 1'b1;
        end
        if (head_is_j) begin
          j_seen <= 1'b1;
        end
        if (head_is_end) begin
          sweep_open <= 1'b0;
          end_pending <= 1'b1;
          j_seen <= 1'b0;
          load_count <= '0;
          load_tile <= '0;
          load_slot <= '0;
          loaded_count <= load_count;
        end
      end
      if (sweep_done) begin
        end_pending <= 1'b0;
      end
    end
  end

  // error and counter events
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      protocol_error <= 1'b0;
      nocfg_error <= 1'b0;
      sweep_start <= 1'b0;
      j_record <= 1'b0;
    end else begin
      protocol_error <= skid_pop && ((head_last != (parse_beat == 2'd2)) || ((parse_beat == 2'd0)
                        && (head_kind_bad || (head_is_i && i_rejected && scale_valid))));
      nocfg_error <= skid_pop && (parse_beat == 2'd0) && !head_kind_bad && !head_is_config && !scale_valid;
      sweep_start <= take_record && !head_is_config && !sweep_open;
      j_record <= take_record && head_is_j;
    end
  end

  assign busy = sweep_open || end_pending;

  // issue engine
  logic issue_active;
  logic [1:0] issue_beat;
  logic [1:0] issue_kind;
  logic [TILE_BITS-1:0] issue_tile;
  logic [SLOT_BITS-1:0] issue_slot;
  logic hold;
  logic [PACE_BITS-1:0] pace_count;
  logic [QUIET_BITS-1:0] quiet_count;
  logic [WAKE_BITS-1:0] wake_count;
  logic end_issued;
  logic record_ready;
  logic pace_open;
  logic config_open;
  logic start;
  logic start_paced;
  logic beat_out;
  logic [1:0] beat_index;

  assign record_ready = (record_full == 3'b111) && !issue_active;
  assign pace_open = (pace_count == PACE_BITS'(J_PERIOD - 1)) && !hold;
  assign config_open = (quiet_count >= QUIET_BITS'(CONFIG_WAIT));
  assign start_paced = (record_kind == KIND_J) || (record_kind == KIND_END);

  always_comb begin
    start = 1'b0;
    if (record_ready && wake) begin
      case (record_kind)
        KIND_I: start = 1'b1;
        KIND_CONFIG: start = config_open;
        default: start = pace_open;
      endcase
    end
  end

  assign beat_out = start || issue_active;
  assign beat_index = issue_active ? issue_beat : 2'd0;

  for (genvar beat = 0; beat < 3; beat++) begin : g_slot_issue
    assign slot_issued[beat] = beat_out && (beat_index == 2'(beat));
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      record_full <= '0;
      issue_active <= 1'b0;
      issue_beat <= '0;
      hold <= 1'b0;
      pace_count <= PACE_BITS'(J_PERIOD - 1);
      quiet_count <= QUIET_BITS'(END_WAIT);
      wake_count <= WAKE_BITS'(WAKE_HOLD);
      wake <= 1'b1;
      end_issued <= 1'b0;
      end_left <= 1'b0;
      hold_cycle <= 1'b0;
    end else begin
      record_full <= (record_full & ~slot_issued) | slot_written;
      hold <= |hub_hold;
      hold_cycle <= (record_full == 3'b111) && !issue_active && start_paced && hold;

      if (start) begin
        issue_active <= 1'b1;
        issue_beat <= 2'd1;
      end else if (issue_active) begin
        issue_beat <= issue_beat + 1'b1;
        if (issue_beat == 2'd2) begin
          issue_active <= 1'b0;
        end
      end

      if (start && start_paced) begin
        pace_count <= '0;
        quiet_count <= '0;
      end else begin
        if (pace_count != PACE_BITS'(J_PERIOD - 1)) begin
          pace_count <= pace_count + 1'b1;
        end
        if (quiet_count != QUIET_BITS'(END_WAIT)) begin
          quiet_count <= quiet_count + 1'b1;
        end
      end

      // tiles and hubs stay clocked until the last record has left the pipelines
      if (start || sweep_done) begin
        wake_count <= WAKE_BITS'(WAKE_HOLD);
      end else if (wake_count != '0) begin
        wake_count <= wake_count - 1'b1;
      end
      wake <= (skid_count_next != '0) || (record_full != '0) || issue_active || closed
              || (wake_count != '0);

      if (start && (record_kind == KIND_END)) begin
        end_issued <= 1'b1;
      end else if (sweep_done) begin
        end_issued <= 1'b0;
      end
      end_left <= end_issued && !sweep_done && (quiet_count == QUIET_BITS'(END_WAIT));
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      issue_kind <= record_kind;
      issue_tile <= record_tile;
      issue_slot <= record_slot;
    end
  end

  // issue register, clocked only while beats move
  logic issue_clock;

  nfp_clock_gate u_issue_gate (
    .clk(clk),
    .enable(beat_out || bus_valid || !reset_n),
    .scan_en(scan_en),
    .gated_clk(issue_clock)
  );

  always_ff @(posedge issue_clock) begin
    if (!reset_n) begin
      bus_valid <= 1'b0;
    end else begin
      bus_valid <= beat_out;
    end
  end

  always_ff @(posedge issue_clock) begin
    bus_kind <= issue_active ? issue_kind : record_kind;
    bus_tile <= issue_active ? issue_tile : record_tile;
    bus_slot <= issue_active ? issue_slot : record_slot;
    bus_comp <= beat_index;
    bus_data <= (beat_index == 2'd0) ? record_data[0]
                : ((beat_index == 2'd1) ? record_data[1] : record_data[2]);
  end

endmodule
