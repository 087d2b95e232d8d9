// Register block on clk_reg with the register side of the crossing to the compute domain.
// ID, CTRL and SCRATCH answer locally. The other registers are reached through a toggle handshake
// with held data: a request toggle goes to the compute domain and its acknowledge toggle comes back.
// Both toggles are held at 0 while either side is in reset, and while the compute domain is seen in
// reset its accesses complete at once with 0. Once both sides are out of reset, a snapshot of CTRL
// is sent before any other compute access, and every CTRL write is carried as a new snapshot.
module nfp_regs (
  input  logic        clk,
  input  logic        reset_n,

  // register port
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // crossing to the compute domain
  input  logic        core_reset_n,
  input  logic        acknowledge_toggle,
  input  logic [31:0] core_read_data,
  output logic        core_running,
  output logic        request_toggle,
  output logic [1:0]  request_operation,
  output logic [1:0]  request_select,
  output logic [1:0]  request_data
);

  localparam logic [31:0] ID_VALUE = 32'h4E46_5003;
  localparam logic [1:0] OPERATION_READ = 2'd0;
  localparam logic [1:0] OPERATION_SNAPSHOT = 2'd1;
  localparam logic [1:0] OPERATION_CLEAR = 2'd2;

  typedef enum logic [1:0] {
    IDLE,
    WAIT_SNAPSHOT,
    WAIT_ACCESS,
    ACKNOWLEDGE
  } state_t;

  // compute domain as seen from here
  logic acknowledge_sync;
  logic core_reset_seen;

  nfp_sync u_core_reset_sync (
    .clk(clk),
    .async_in(core_reset_n),
    .sync_out(core_running)
  );

  assign core_reset_seen = !core_running;

  nfp_sync u_acknowledge_sync (
    .clk(clk),
    .async_in(acknowledge_toggle),
    .sync_out(acknowledge_sync)
  );

  // address decode
  logic select_id;
  logic select_ctrl;
  logic select_scratch;
  logic select_core;
  logic select_clear;

  assign select_id = (reg_addr == 16'h0000);
  assign select_ctrl = (reg_addr == 16'h0004);
  assign select_scratch = (reg_addr == 16'h0008);
  assign select_core = (reg_addr == 16'h0010) || (reg_addr == 16'h0014) || (reg_addr == 16'h0018)
                       || (reg_addr == 16'h001C);
  assign select_clear = (reg_addr == 16'h0020);

  // port sequence
  state_t state;
  logic list_enable;
  logic [31:0] scratch;
  logic snapshot_needed;
  logic transfer_busy;
  logic transfer_done;
  logic access_pending;
  logic new_request;

  assign new_request = (state == IDLE) && reg_req && !reg_ack;
  assign transfer_done = transfer_busy && (acknowledge_sync == request_toggle);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= IDLE;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
      list_enable <= 1'b1;
      scratch <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (new_request) begin
            state <= ACKNOWLEDGE;
            reg_rdata <= '0;
            if (select_id && !reg_we) begin
              reg_rdata <= ID_VALUE;
            end
            if (select_ctrl) begin
              if (reg_we) begin
                list_enable <= reg_wdata[0];
                if (!core_reset_seen) begin
                  state <= WAIT_SNAPSHOT;
                end
              end else begin
                reg_rdata <= {31'b0, list_enable};
              end
            end
            if (select_scratch) begin
              if (reg_we) begin
                scratch <= reg_wdata;
              end else begin
                reg_rdata <= scratch;
              end
            end
            if (!core_reset_seen && ((select_core && !reg_we) || (select_clear && reg_we))) begin
              state <= WAIT_ACCESS;
            end
          end
        end
        WAIT_SNAPSHOT: begin
          if (core_reset_seen || (!snapshot_needed && !transfer_busy)) begin
            state <= ACKNOWLEDGE;
          end
        end
        WAIT_ACCESS: begin
          if (core_reset_seen) begin
            state <= ACKNOWLEDGE;
          end else if (transfer_done && !access_pending) begin
            state <= ACKNOWLEDGE;
            reg_rdata <= core_read_data;
          end
        end
        ACKNOWLEDGE: begin
          reg_ack <= reg_req;
          if (!reg_req) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // transfer engine: a snapshot first, then the waiting access
  logic start_snapshot;
  logic start_access;
  logic [1:0] access_operation;
  logic [1:0] access_select;
  logic [1:0] access_data;

  assign start_snapshot = snapshot_needed && !transfer_busy && !core_reset_seen;
  assign start_access = access_pending && !snapshot_needed && !transfer_busy && !core_reset_seen;

  always_ff @(posedge clk) begin
    if (new_request) begin
      access_operation <= reg_we ? OPERATION_CLEAR : OPERATION_READ;
      access_select <= reg_addr[3:2];
      access_data <= reg_wdata[9:8];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || core_reset_seen) begin
      request_toggle <= 1'b0;
      transfer_busy <= 1'b0;
      snapshot_needed <= 1'b1;
      access_pending <= 1'b0;
    end else begin
      if (transfer_done) begin
        transfer_busy <= 1'b0;
      end
      if (start_snapshot) begin
        request_toggle <= !request_toggle;
        transfer_busy <= 1'b1;
        snapshot_needed <= 1'b0;
      end else if (start_access) begin
        request_toggle <= !request_toggle;
        transfer_busy <= 1'b1;
        access_pending <= 1'b0;
      end

      // a CTRL write during a snapshot start asks for one more snapshot with the new value
      if (new_request && select_ctrl && reg_we) begin
        snapshot_needed <= 1'b1;
      end
      if (new_request && ((select_core && !reg_we) || (select_clear && reg_we))) begin
        access_pending <= 1'b1;
      end
    end
  end

  // The request fields are held across both resets: the compute side may be sampling them for a
  // request that it serves when our reset begins, since it sees that reset only through its
  // synchronizer. They change only when a transfer starts, so they have no reset.
  always_ff @(posedge clk) begin
    if (reset_n && !core_reset_seen) begin
      if (start_snapshot) begin
        request_operation <= OPERATION_SNAPSHOT;
        request_data <= {1'b0, list_enable};
      end else if (start_access) begin
        request_operation <= access_operation;
        request_select <= access_select;
        request_data <= access_data;
      end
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

  // the acknowledge may only move while a transfer is outstanding
  acknowledge_follows_request: assert property (@(posedge clk) disable iff (!checks_on || !reset_n || core_reset_seen)
    !transfer_busy |-> (acknowledge_sync == request_toggle));
  acknowledge_on_request: assert property (@(posedge clk) disable iff (!checks_on || !reset_n)
    $rose(reg_ack) |-> $past(reg_req));

endmodule
