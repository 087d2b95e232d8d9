// Result drain at the east end of the spine.
// Once the end record has left every tile and every list manager is done, it walks the loaded
// i-particles in load order and requests 64-bit words from their hub: six accumulators, the list
// header, and the list words. Words come back in request order and are paired into result beats. A
// request is made only with room for its word in the output buffer, so m_axis backpressure never
// stalls the hubs, and requests skip a few cycles when the hub changes so that words never meet.
module nfp_drain
  import nfp_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset_n,
  input  logic                        port_reset_n,
  input  logic                        scan_en,
  input  logic                        wake,

  // sweep state
  input  logic                        end_left,
  input  logic [LOAD_COUNT_BITS-1:0]  loaded_count,
  input  logic [HUBS-1:0]             list_done,
  input  logic [HUBS-1:0]             list_overflow,
  input  logic                        list_enable,
  output logic                        sweep_done,
  output logic                        draining,
  output logic                        sweep_overflow,

  // requests to the hubs
  output logic                        request_valid,
  output logic [1:0]                  request_hub,
  output logic [1:0]                  request_tile,
  output logic [1:0]                  request_kind,
  output logic [LIST_ADDRESS_BITS-1:0] request_address,

  // words from hub 3
  input  logic                        word_valid,
  input  logic [63:0]                 word,

  // result stream
  output logic [127:0]                m_axis_tdata,
  output logic                        m_axis_tvalid,
  output logic                        m_axis_tlast,
  input  logic                        m_axis_tready
);

  localparam int TILE_BITS = $clog2(TILES);
  localparam int OUT_DEPTH = 3;
  localparam int CREDITS = 2 * OUT_DEPTH;
  localparam int CREDIT_BITS = $clog2(CREDITS + 1);
  localparam int COUNT_BITS = $clog2(LIST_ENTRIES + 1);
  localparam int WORD_BITS = $clog2(LIST_WORDS);
  localparam int RECORD_WORD_BITS = $clog2(8 + LIST_WORDS + 1);
  localparam logic [1:0] REQUEST_ACCUMULATOR = 2'd0;
  localparam logic [1:0] REQUEST_HEADER = 2'd1;
  localparam logic [1:0] REQUEST_LIST = 2'd2;
  localparam logic [1:0] REQUEST_ZERO = 2'd3;

  typedef enum logic [2:0] {
    IDLE,
    ACCUMULATORS,
    HEADER,
    WAIT_HEADER,
    LIST,
    FINISH
  } state_t;

  // drain clock
  logic drain_clock;

  nfp_clock_gate u_drain_gate (
    .clk(clk),
    .enable(wake || m_axis_tvalid || !reset_n),
    .scan_en(scan_en),
    .gated_clk(drain_clock)
  );

  // start condition, registered at the east end
  logic end_left_q;
  logic [HUBS-1:0] list_done_q;
  logic armed;
  logic start;

  always_ff @(posedge drain_clock) begin
    if (!reset_n) begin
      end_left_q <= 1'b0;
      list_done_q <= '0;
    end else begin
      end_left_q <= end_left;
      list_done_q <= list_done;
    end
  end

  // request side
  state_t state;
  logic [LOAD_COUNT_BITS-1:0] particle;
  logic [TILE_BITS-1:0] tile;
  logic [SLOT_INDEX_BITS-1:0] slot;
  logic [2:0] step;
  logic [WORD_BITS:0] list_word;
  logic [WORD_BITS:0] list_words;
  logic particle_list_enable;
  logic [CREDIT_BITS-1:0] credits;
  logic [1:0] gap;
  logic header_seen;
  logic [COUNT_BITS-1:0] header_count;
  logic issue;
  logic issue_ready;
  logic beat_taken;
  logic finish_now;
  logic [PARTICLE_BITS-1:0] local_particle;

  assign start = (state == IDLE) && armed && end_left_q && (&list_done_q);
  assign beat_taken = m_axis_tvalid && m_axis_tready;
  assign issue_ready = (credits != '0) && (gap == '0);
  assign local_particle = PARTICLE_BITS'(int'(tile[1:0]) * I_SLOTS + int'(slot));
  assign list_words = particle_list_enable ? (WORD_BITS + 1)'(((header_count + COUNT_BITS'(3)) >> 2) << 1)
                                            : '0;

  logic [1:0] issue_kind;
  logic [LIST_ADDRESS_BITS-1:0] issue_address;

  always_comb begin
    issue = 1'b0;
    issue_kind = REQUEST_ZERO;
    issue_address = '0;
    case (state)
      ACCUMULATORS: begin
        issue = issue_ready;
        issue_kind = REQUEST_ACCUMULATOR;
        issue_address = LIST_ADDRESS_BITS'({SLOT_BITS'(slot), (step >= 3'd3),
                                            (step >= 3'd3) ? 2'(step - 3'd3) : step[1:0]});
      end
      HEADER: begin
        issue = issue_ready;
        issue_kind = (step == 3'd0) ? REQUEST_HEADER : REQUEST_ZERO;
        issue_address = LIST_ADDRESS_BITS'(local_particle);
      end
      LIST: begin
        issue = issue_ready && (list_word != list_words);
        issue_kind = ({list_word, 1'b0} < COUNT_BITS'(header_count)) ? REQUEST_LIST : REQUEST_ZERO;
        issue_address = {local_particle, list_word[WORD_BITS-1:0]};
      end
      default: begin
      end
    endcase
  end

  // request register, broadcast along the spine
  always_ff @(posedge drain_clock) begin
    if (!reset_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= issue;
    end
  end

  always_ff @(posedge drain_clock) begin
    request_hub <= tile[TILE_BITS-1:2];
    request_tile <= tile[1:0];
    request_kind <= issue_kind;
    request_address <= issue_address;
  end

  always_ff @(posedge drain_clock) begin
    if (!reset_n) begin
      state <= IDLE;
      armed <= 1'b1;
      particle <= '0;
      tile <= '0;
      slot <= '0;
      step <= '0;
      list_word <= '0;
      particle_list_enable <= 1'b0;
      credits <= CREDIT_BITS'(CREDITS);
      gap <= '0;
      sweep_overflow <= 1'b0;
    end else begin
      credits <= credits - CREDIT_BITS'(issue) + (beat_taken ? CREDIT_BITS'(2) : '0);
      if (gap != '0) begin
        gap <= gap - 1'b1;
      end
      if (!end_left_q) begin
        armed <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (start) begin
            armed <= 1'b0;
            particle <= '0;
            tile <= '0;
            slot <= '0;
            step <= '0;
            particle_list_enable <= list_enable;
            sweep_overflow <= |list_overflow;
            state <= (loaded_count == '0) ? FINISH : ACCUMULATORS;
          end
        end
        ACCUMULATORS: begin
          if (issue) begin
            step <= (step == 3'd5) ? 3'd0 : step + 1'b1;
            if (step == 3'd5) begin
              state <= HEADER;
            end
          end
        end
        HEADER: begin
          if (issue) begin
            step <= (step == 3'd1) ? 3'd0 : step + 1'b1;
            if (step == 3'd1) begin
              state <= WAIT_HEADER;
            end
          end
        end
        WAIT_HEADER: begin
          if (header_seen) begin
            list_word <= '0;
            state <= LIST;
          end
        end
        LIST: begin
          if (issue) begin
            list_word <= list_word + 1'b1;
          end
          if (list_word == list_words) begin
            if (particle == loaded_count - 1'b1) begin
              state <= FINISH;
            end else begin
              particle <= particle + 1'b1;
              particle_list_enable <= list_enable;
              if (slot == SLOT_INDEX_BITS'(I_SLOTS - 1)) begin
                slot <= '0;
                tile <= tile + 1'b1;
                if (tile[1:0] == 2'd3) begin
                  gap <= 2'(HUBS - 1);
                end
              end else begin
                slot <= slot + 1'b1;
              end
              state <= ACCUMULATORS;
            end
          end
        end
        FINISH: begin
          if (finish_now) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // receive side: pair words into beats
  logic [63:0] low_word;
  logic [RECORD_WORD_BITS-1:0] record_word;
  logic [RECORD_WORD_BITS-1:0] record_words;
  logic beat_valid;
  logic beat_last;
  logic [127:0] beat_data;

  assign beat_valid = word_valid && record_word[0];
  assign beat_data = {word, low_word};
  assign beat_last = (record_word == record_words - 1'b1);

  logic low_clock;

  nfp_clock_gate u_low_gate (
    .clk(clk),
    .enable((word_valid && !record_word[0]) || !reset_n),
    .scan_en(scan_en),
    .gated_clk(low_clock)
  );

  always_ff @(posedge low_clock) begin
    low_word <= word;
  end

  always_ff @(posedge drain_clock) begin
    if (!reset_n) begin
      record_word <= '0;
      record_words <= RECORD_WORD_BITS'(8);
      header_seen <= 1'b0;
      header_count <= '0;
    end else begin
      if (word_valid) begin
        record_word <= beat_valid && beat_last ? '0 : record_word + 1'b1;
        if (record_word == RECORD_WORD_BITS'(6)) begin
          header_seen <= 1'b1;
          header_count <= word[32 +: COUNT_BITS];
          record_words <= RECORD_WORD_BITS'(8) + (particle_list_enable
                          ? RECORD_WORD_BITS'(((word[32 +: COUNT_BITS] + COUNT_BITS'(3)) >> 2) << 1) : '0);
        end
      end
      if (state == WAIT_HEADER && header_seen) begin
        header_seen <= 1'b0;
      end
    end
  end

  // output buffer behind the m_axis register
  logic [128:0] buffer [OUT_DEPTH-1];
  logic [$clog2(OUT_DEPTH)-1:0] buffer_count;
  logic out_load;

  assign out_load = !m_axis_tvalid || m_axis_tready;

  // tvalid also takes the reset port itself, so that no beat is offered once the reset has been
  // sampled, although the drain's own reset arrives two stages later
  always_ff @(posedge drain_clock) begin
    if (!reset_n || !port_reset_n) begin
      m_axis_tvalid <= 1'b0;
    end else if (out_load) begin
      m_axis_tvalid <= (buffer_count != '0) || beat_valid;
    end
  end

  always_ff @(posedge drain_clock) begin
    if (!reset_n) begin
      buffer_count <= '0;
    end else begin
      buffer_count <= buffer_count + 1'(beat_valid && !(out_load && (buffer_count == '0)))
                      - 1'(out_load && (buffer_count != '0));
    end
  end

  // output register and buffer, which shifts toward it
  logic output_clock;
  logic [OUT_DEPTH-2:0] buffer_write;
  logic [OUT_DEPTH-2:0] buffer_shift;

  nfp_clock_gate u_output_gate (
    .clk(clk),
    .enable((out_load && ((buffer_count != '0) || beat_valid)) || !reset_n),
    .scan_en(scan_en),
    .gated_clk(output_clock)
  );

  always_ff @(posedge output_clock) begin
    {m_axis_tlast, m_axis_tdata} <= (buffer_count != '0) ? buffer[0] : {beat_last, beat_data};
  end

  for (genvar entry = 0; entry < OUT_DEPTH - 1; entry++) begin : g_buffer
    logic entry_clock;
    logic [128:0] entry_q;

    assign buffer_shift[entry] = out_load && (buffer_count != '0) && (entry + 1 < int'(buffer_count));
    assign buffer_write[entry] = beat_valid && (out_load && (buffer_count != '0)
                                                ? (entry + 1 == int'(buffer_count))
                                                : (!out_load && (entry == int'(buffer_count))));

    nfp_clock_gate u_gate (
      .clk(clk),
      .enable(buffer_shift[entry] || buffer_write[entry] || !reset_n),
      .scan_en(scan_en),
      .gated_clk(entry_clock)
    );

    if (entry + 1 < OUT_DEPTH - 1) begin : g_shift
      always_ff @(posedge entry_clock) begin
        entry_q <= buffer_shift[entry] ? buffer[entry + 1] : {beat_last, beat_data};
      end
    end else begin : g_last
      always_ff @(posedge entry_clock) begin
        entry_q <= {beat_last, beat_data};
      end
    end

    assign buffer[entry] = entry_q;
  end

  // done once the last beat has left
  assign finish_now = (state == FINISH) && (credits == CREDIT_BITS'(CREDITS)) && !word_valid;

  always_ff @(posedge drain_clock) begin
    if (!reset_n) begin
      sweep_done <= 1'b0;
      draining <= 1'b0;
    end else begin
      sweep_done <= finish_now;
      draining <= (state != IDLE) && !finish_now;
    end
  end

  // Assertions hold from the first reset on. The flag's initial value serves simulation alone, and
  // synthesis drops the flag, which nothing but the assertions reads.
  bit checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      checks_on <= 1'b1;
    end
  end

  no_buffer_overflow: assert property (@(posedge drain_clock) disable iff (!checks_on || !reset_n)
    beat_valid |-> (int'(buffer_count) < OUT_DEPTH - 1) || out_load);

endmodule
