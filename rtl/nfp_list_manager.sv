// Neighbor-list manager beside one hub's SRAM.
// Two lanes each pop one candidate a cycle, lane 0 from the FIFOs of local tiles 0 and 1 and lane 1
// from those of tiles 2 and 3, so the two entries of a cycle always belong to different i-particles.
// Entries 2w and 2w+1 of a particle are paired into word w of its 32-word list in the SRAM, and the
// words reach the single write port through a short queue. Once every FIFO has delivered its end
// marker, each half-filled word is written with a zero upper half and done is raised. With three
// slots the lists of particles 8 to 11 go to an SRAM shared with the neighbor hub, which this hub
// may write every other cycle.
module nfp_list_manager
  import nfp_pkg::*;
#(
  parameter bit SHARED_UPPER = 1'b0
) (
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       scan_en,
  input  logic                       sweep_clear,

  // candidate FIFOs
  input  logic [HUB_TILES-1:0]       fifo_not_empty,
  input  logic [HUB_TILES-1:0]       fifo_drained,
  input  logic [HUB_TILES-1:0][SLOT_INDEX_BITS-1:0] fifo_slot,
  input  logic [HUB_TILES-1:0][ENTRY_BITS-1:0] fifo_entry,
  output logic [HUB_TILES-1:0]       fifo_pop,

  // i-particle index from the i records of this hub
  input  logic                       load_valid,
  input  logic [PARTICLE_BITS-1:0]   load_particle,
  input  logic [INDEX_BITS-1:0]      load_index,

  // SRAM write port, to the hub's own SRAM or the shared one in its turn
  input  logic                       shared_turn,
  output logic                       write_valid,
  output logic                       write_shared,
  output logic [SRAM_ADDR_BITS-1:0]  write_address,
  output logic [SRAM_DATA_BITS-1:0]  write_data,

  // list header for the drain
  input  logic [PARTICLE_BITS-1:0]   header_particle,
  output logic [INDEX_BITS-1:0]      header_index,
  output logic [$clog2(LIST_ENTRIES+1)-1:0] header_count,
  output logic                       header_overflow,

  output logic                       busy,
  output logic                       done,
  output logic                       overflow
);

  localparam int LANES = 2;
  localparam int LANE_TILES = HUB_TILES / LANES;
  localparam int LANE_PARTICLES = LANE_TILES * I_SLOTS;
  localparam int LANE_PARTICLE_BITS = $clog2(LANE_PARTICLES);
  localparam int COUNT_BITS = $clog2(LIST_ENTRIES + 1);
  localparam int WORD_BITS = $clog2(LIST_WORDS);
  localparam int QUEUE_DEPTH = 4;
  localparam int QUEUE_POINTER_BITS = $clog2(QUEUE_DEPTH);
  localparam int QUEUE_COUNT_BITS = $clog2(QUEUE_DEPTH + 1);
  localparam int ADDRESS_BITS = PARTICLE_BITS + WORD_BITS;
  localparam int QUEUE_BITS = ADDRESS_BITS + 2 * ENTRY_BITS;

  if ((OWN_PARTICLES * LIST_WORDS > SRAM_WORDS)
      || (2 * (HUB_PARTICLES - OWN_PARTICLES) * LIST_WORDS > SRAM_WORDS)) begin : g_sram_size_check
    $error("list manager addresses more words than its SRAMs hold");
  end

  // per-particle state
  logic [HUB_PARTICLES-1:0][COUNT_BITS-1:0] count;
  logic [HUB_PARTICLES-1:0] overflowed;
  logic [HUB_PARTICLES-1:0][ENTRY_BITS-1:0] pending;
  logic [HUB_PARTICLES-1:0][INDEX_BITS-1:0] particle_index;

  // lanes
  logic [LANES-1:0] lane_valid;
  logic [LANES-1:0] lane_flush;
  logic [LANES-1:0][LANE_PARTICLE_BITS-1:0] lane_particle;
  logic [LANES-1:0][ENTRY_BITS-1:0] lane_entry;

  // write queue
  logic [QUEUE_DEPTH-1:0][QUEUE_BITS-1:0] queue;
  logic [QUEUE_POINTER_BITS-1:0] queue_write_pointer;
  logic [QUEUE_POINTER_BITS-1:0] queue_read_pointer;
  logic [QUEUE_COUNT_BITS-1:0] queue_count;

  // flush walk
  logic flushing;
  logic flush_finished;
  logic [LANE_PARTICLE_BITS-1:0] flush_particle;

  // Room for two more words next cycle, after this cycle's words and the write of the next cycle.
  // A shared-SRAM word may wait a cycle for its turn, so the next write is counted on only when the
  // next cycle is this hub's turn.
  logic queue_pop;
  logic room;
  logic head_shared;
  logic next_write;
  logic [LANES-1:0] word_valid;
  int queue_next;

  assign queue_pop = (queue_count != '0) && (!head_shared || shared_turn);
  assign queue_next = int'(queue_count) + int'(word_valid[0]) + int'(word_valid[1]) - int'(queue_pop);
  assign next_write = (queue_next != 0) && (!SHARED_LISTS || !shared_turn);
  assign room = (queue_next + 2 - int'(next_write)) <= QUEUE_DEPTH;

  // flush once every FIFO is drained to its end marker and the lanes are empty
  logic flush_start;
  logic flush_step;

  assign flush_start = (&fifo_drained) && !flushing && !flush_finished && (lane_valid == '0);
  assign flush_step = flushing && room;

  always_ff @(posedge clk) begin
    if (!reset_n || sweep_clear) begin
      flushing <= 1'b0;
      flush_finished <= 1'b0;
      flush_particle <= '0;
    end else begin
      if (flush_start) begin
        flushing <= 1'b1;
      end
      if (flush_step) begin
        flush_particle <= flush_particle + 1'b1;
        if (flush_particle == LANE_PARTICLE_BITS'(LANE_PARTICLES - 1)) begin
          flushing <= 1'b0;
          flush_finished <= 1'b1;
        end
      end
    end
  end

  // stage 1: each lane takes one of its two FIFOs, alternating when both have entries
  logic [LANES-1:0] priority_second;
  logic [LANES-1:0] lane_take;
  logic [LANES-1:0] lane_pick;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int FIRST = LANE_TILES * lane;
    logic lane_clock;
    logic flush_q;
    logic [LANE_PARTICLE_BITS-1:0] particle_q;
    logic [ENTRY_BITS-1:0] entry_q;

    assign lane_take[lane] = (fifo_not_empty[FIRST] || fifo_not_empty[FIRST + 1]) && room && !flushing;
    assign lane_pick[lane] = fifo_not_empty[FIRST + 1] && (!fifo_not_empty[FIRST] || priority_second[lane]);
    assign fifo_pop[FIRST] = lane_take[lane] && !lane_pick[lane];
    assign fifo_pop[FIRST + 1] = lane_take[lane] && lane_pick[lane];

    nfp_clock_gate u_gate (
      .clk(clk),
      .enable(lane_take[lane] || flush_step || !reset_n),
      .scan_en(scan_en),
      .gated_clk(lane_clock)
    );

    always_ff @(posedge lane_clock) begin
      flush_q <= flush_step;
      if (flush_step) begin
        particle_q <= flush_particle;
      end else begin
        particle_q <= LANE_PARTICLE_BITS'(int'(lane_pick[lane]) * I_SLOTS
                      + int'(fifo_slot[FIRST + int'(lane_pick[lane])]));
      end
      entry_q <= fifo_entry[FIRST + int'(lane_pick[lane])];
    end

    assign lane_flush[lane] = flush_q;
    assign lane_particle[lane] = particle_q;
    assign lane_entry[lane] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (!reset_n || sweep_clear) begin
      lane_valid <= '0;
      priority_second <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_valid[lane] <= lane_take[lane] || flush_step;
        if (lane_take[lane] && fifo_not_empty[LANE_TILES*lane] && fifo_not_empty[LANE_TILES*lane + 1]) begin
          priority_second[lane] <= !priority_second[lane];
        end
      end
    end
  end

  // stage 2: count, pair and flush
  logic [LANES-1:0][ADDRESS_BITS-1:0] word_address;
  logic [LANES-1:0][2*ENTRY_BITS-1:0] word_data;
  logic [LANES-1:0] entry_store;
  logic [LANES-1:0] entry_drop;
  logic [LANES-1:0][PARTICLE_BITS-1:0] lane_global;
  logic [LANES-1:0][COUNT_BITS-1:0] lane_count;
  logic [LANES-1:0][ENTRY_BITS-1:0] lane_pending;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_pair
    logic regular;

    assign lane_global[lane] = PARTICLE_BITS'(lane * LANE_PARTICLES + int'(lane_particle[lane]));
    assign lane_count[lane] = count[lane_global[lane]];
    assign lane_pending[lane] = pending[lane_global[lane]];
    assign regular = lane_valid[lane] && !lane_flush[lane];
    assign entry_store[lane] = regular && (lane_count[lane] < COUNT_BITS'(LIST_ENTRIES));
    assign entry_drop[lane] = regular && !entry_store[lane];
    assign word_address[lane] = {lane_global[lane], lane_count[lane][WORD_BITS:1]};
    assign word_valid[lane] = lane_valid[lane] && lane_count[lane][0]
                              && (lane_flush[lane] || entry_store[lane]);
    assign word_data[lane] = {lane_flush[lane] ? {ENTRY_BITS{1'b0}} : lane_entry[lane], lane_pending[lane]};
  end

  // particle registers, gated by particle
  for (genvar particle = 0; particle < HUB_PARTICLES; particle++) begin : g_particle
    localparam int LANE = particle / LANE_PARTICLES;
    logic hit;
    logic pending_clock;
    logic index_clock;
    logic [ENTRY_BITS-1:0] pending_q;
    logic [INDEX_BITS-1:0] index_q;

    assign hit = lane_valid[LANE] && (lane_global[LANE] == PARTICLE_BITS'(particle));

    always_ff @(posedge clk) begin
      if (!reset_n || sweep_clear) begin
        count[particle] <= '0;
        overflowed[particle] <= 1'b0;
      end else if (hit) begin
        if (entry_store[LANE]) begin
          count[particle] <= lane_count[LANE] + 1'b1;
        end
        if (entry_drop[LANE]) begin
          overflowed[particle] <= 1'b1;
        end
      end
    end

    nfp_clock_gate u_pending_gate (
      .clk(clk),
      .enable((hit && entry_store[LANE] && !lane_count[LANE][0]) || !reset_n),
      .scan_en(scan_en),
      .gated_clk(pending_clock)
    );

    always_ff @(posedge pending_clock) begin
      pending_q <= lane_entry[LANE];
    end

    assign pending[particle] = pending_q;

    nfp_clock_gate u_index_gate (
      .clk(clk),
      .enable((load_valid && (load_particle == PARTICLE_BITS'(particle))) || !reset_n),
      .scan_en(scan_en),
      .gated_clk(index_clock)
    );

    always_ff @(posedge index_clock) begin
      index_q <= load_index;
    end

    assign particle_index[particle] = index_q;
  end

  // write queue, lane 0 first
  logic [QUEUE_POINTER_BITS-1:0] second_slot;

  assign second_slot = queue_write_pointer + QUEUE_POINTER_BITS'(word_valid[0]);

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue
    logic first_write;
    logic second_write;
    logic entry_clock;
    logic [QUEUE_BITS-1:0] entry_q;

    assign first_write = word_valid[0] && (queue_write_pointer == QUEUE_POINTER_BITS'(entry));
    assign second_write = word_valid[1] && (second_slot == QUEUE_POINTER_BITS'(entry));

    nfp_clock_gate u_gate (
      .clk(clk),
      .enable(first_write || second_write || !reset_n),
      .scan_en(scan_en),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_q <= first_write ? {word_address[0], word_data[0]} : {word_address[1], word_data[1]};
    end

    assign queue[entry] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (!reset_n || sweep_clear) begin
      queue_write_pointer <= '0;
      queue_read_pointer <= '0;
      queue_count <= '0;
    end else begin
      queue_write_pointer <= queue_write_pointer + QUEUE_POINTER_BITS'(word_valid[0])
                             + QUEUE_POINTER_BITS'(word_valid[1]);
      queue_read_pointer <= queue_read_pointer + QUEUE_POINTER_BITS'(queue_pop);
      queue_count <= queue_count + QUEUE_COUNT_BITS'(word_valid[0]) + QUEUE_COUNT_BITS'(word_valid[1])
                     - QUEUE_COUNT_BITS'(queue_pop);
    end
  end

  // SRAM write: entry 2w in [31:0], entry 2w+1 in [63:32]
  logic [QUEUE_BITS-1:0] head;
  logic [PARTICLE_BITS-1:0] head_particle;
  logic [WORD_BITS-1:0] head_word;

  assign head = queue[queue_read_pointer];
  assign {head_particle, head_word} = head[QUEUE_BITS-1:2*ENTRY_BITS];
  assign head_shared = SHARED_LISTS && (head_particle >= PARTICLE_BITS'(OWN_PARTICLES));
  assign write_valid = queue_pop;
  assign write_shared = head_shared;

  // own SRAM {particle, word}, shared SRAM {hub of the pair, particle - 8, word}
  localparam int SHARED_PARTICLE_BITS = SRAM_ADDR_BITS - 1 - WORD_BITS;
  logic [SHARED_PARTICLE_BITS-1:0] shared_particle;

  assign shared_particle = SHARED_PARTICLE_BITS'(int'(head_particle) - OWN_PARTICLES);
  assign write_address = head_shared ? {SHARED_UPPER, shared_particle, head_word}
                                     : SRAM_ADDR_BITS'({head_particle, head_word});
  assign write_data = {{(32 - ENTRY_BITS){1'b0}}, head[2*ENTRY_BITS-1:ENTRY_BITS],
                       {(32 - ENTRY_BITS){1'b0}}, head[ENTRY_BITS-1:0]};

  // done once the flushed words have left the queue
  always_ff @(posedge clk) begin
    if (!reset_n || sweep_clear) begin
      done <= 1'b0;
      overflow <= 1'b0;
    end else begin
      done <= flush_finished && (lane_valid == '0) && (queue_count == '0);
      overflow <= |overflowed;
    end
  end

  // work left for the hub clock
  assign busy = (lane_valid != '0) || (queue_count != '0) || flushing || ((&fifo_drained) && !done);

  // list header
  assign header_index = particle_index[header_particle];
  assign header_count = count[header_particle];
  assign header_overflow = overflowed[header_particle];

  // Assertions hold from the first reset on. The flag's initial value serves simulation alone, and
  // synthesis drops the flag, which nothing but the assertions reads.
  bit checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      checks_on <= 1'b1;
    end
  end

  queue_no_overflow: assert property (@(posedge clk) disable iff (!checks_on || !reset_n)
    (int'(queue_count) + int'(word_valid[0]) + int'(word_valid[1])) <= (QUEUE_DEPTH + int'(queue_pop)));

endmodule
