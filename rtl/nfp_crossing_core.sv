// Compute side of the register crossing.
// A request is served only while the crossing is live: both domains out of reset as seen from here,
// and the register side seen to have passed through this domain's last reset. That last condition
// keeps a request toggle that the register side set before it saw our reset from being served as
// a new request once our reset ends.
module nfp_crossing_core (
  input  logic        clk,
  input  logic        reset_n,

  // from the register domain, held while a request is outstanding
  input  logic        register_reset_n,
  input  logic        register_core_running,
  input  logic        request_toggle,
  input  logic [1:0]  request_operation,
  input  logic [1:0]  request_select,
  input  logic [1:0]  request_data,

  // to the register domain
  output logic        acknowledge_toggle,
  output logic [31:0] read_data,

  // compute-domain registers
  input  logic [31:0] status,
  input  logic [31:0] sweeps,
  input  logic [31:0] j_records,
  input  logic [31:0] hold_cycles,
  output logic        cfg_loaded,
  output logic        list_enable,
  output logic [1:0]  error_clear
);

  localparam logic [1:0] OPERATION_READ = 2'd0;
  localparam logic [1:0] OPERATION_SNAPSHOT = 2'd1;
  localparam logic [1:0] OPERATION_CLEAR = 2'd2;

  logic register_reset_n_sync;
  logic echo_sync;
  logic request_sync;

  nfp_sync u_register_reset_sync (
    .clk(clk),
    .async_in(register_reset_n),
    .sync_out(register_reset_n_sync)
  );

  nfp_sync u_echo_sync (
    .clk(clk),
    .async_in(register_core_running),
    .sync_out(echo_sync)
  );

  nfp_sync u_request_sync (
    .clk(clk),
    .async_in(request_toggle),
    .sync_out(request_sync)
  );

  // live once the register side has seen our reset begin and end; the register side watches the
  // port register of our reset, so no separate flag goes across
  logic awaiting_echo;
  logic live;
  logic serve;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      awaiting_echo <= 1'b1;
    end else if (!echo_sync) begin
      awaiting_echo <= 1'b0;
    end
  end

  assign live = register_reset_n_sync && !awaiting_echo && echo_sync;
  assign serve = live && (request_sync != acknowledge_toggle);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      acknowledge_toggle <= 1'b0;
      cfg_loaded <= 1'b0;
      list_enable <= 1'b1;
      error_clear <= '0;
    end else begin
      error_clear <= '0;
      if (!live) begin
        acknowledge_toggle <= 1'b0;
      end else if (serve) begin
        acknowledge_toggle <= request_sync;
      end
      if (!register_reset_n_sync) begin
        cfg_loaded <= 1'b0;
      end
      if (serve) begin
        case (request_operation)
          OPERATION_SNAPSHOT: begin
            list_enable <= request_data[0];
            cfg_loaded <= 1'b1;
          end
          OPERATION_CLEAR: begin
            error_clear <= request_data;
          end
          default: begin
          end
        endcase
      end
    end
  end

  // The read data is held across our reset: the register side may be taking it when our reset
  // begins, since it sees that reset only through its synchronizer. It changes only when a read is
  // served, so it has no reset.
  always_ff @(posedge clk) begin
    if (reset_n && serve && request_operation == OPERATION_READ) begin
      case (request_select)
        2'd0: read_data <= status;
        2'd1: read_data <= sweeps;
        2'd2: read_data <= j_records;
        default: read_data <= hold_cycles;
      endcase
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

  acknowledge_low_when_not_live: assert property (@(posedge clk) disable iff (!checks_on || !reset_n)
    !$past(live) |-> !acknowledge_toggle);
  serve_only_live: assert property (@(posedge clk) disable iff (!checks_on || !reset_n)
    $changed(acknowledge_toggle) && acknowledge_toggle |-> $past(live));

endmodule
