`timescale 1ns/1ps

// Held data of the register crossing, bound into RTL runs of tb/run.sh alone
//
// The sign-off runs of the bench also simulate netlists and may reach no further than the ports,
// so this file is not in the bench's file list of design.json.
//
// Each check arms once the first reset of its own domain that the bench drives has ended, since
// the state is random before it. A zero start holds the port's reset stage low for one cycle, which
// is not a reset of the specified length, so only the bench's own resets count. No reset disables a
// check, because a held value that a reset changes is the fault it looks for.

// compute side: read data changes only after a read is served
module nfp_tb_crossing_core_watch (
  input logic        bench_armed,
  input logic        clk,
  input logic        reset_n,
  input logic        serve,
  input logic [1:0]  request_operation,
  input logic [31:0] read_data
);

  // armed after the first reset
  bit reset_seen = 1'b0;
  bit armed = 1'b0;

  always @(posedge clk) begin
    if (!reset_n && bench_armed)
      reset_seen <= 1'b1;
    else if (reset_seen)
      armed <= 1'b1;
  end

  read_data_held: assert property (@(posedge clk)
    armed && $changed(read_data) |-> $past(reset_n && serve && request_operation == 2'd0))
    else $error("read_data changed from %08h to %08h without a read served (reset_n was %0d)",
                $past(read_data), read_data, $past(reset_n));

endmodule

// register side: request fields change only when a transfer starts
module nfp_tb_crossing_reg_watch (
  input logic       bench_armed,
  input logic       clk,
  input logic       reset_n,
  input logic       start_snapshot,
  input logic       start_access,
  input logic [1:0] request_operation,
  input logic [1:0] request_select,
  input logic [1:0] request_data
);

  bit reset_seen = 1'b0;
  bit armed = 1'b0;

  always @(posedge clk) begin
    if (!reset_n && bench_armed)
      reset_seen <= 1'b1;
    else if (reset_seen)
      armed <= 1'b1;
  end

  request_held: assert property (@(posedge clk)
    armed && $changed({request_operation, request_select, request_data})
    |-> $past(reset_n && (start_snapshot || start_access)))
    else $error("request fields (operation, select, data) changed from %0d %0d %0d to %0d %0d %0d without a transfer start (reset_n was %0d)",
                $past(request_operation), $past(request_select), $past(request_data),
                request_operation, request_select, request_data, $past(reset_n));

endmodule

bind nfp_crossing_core nfp_tb_crossing_core_watch u_crossing_watch (.bench_armed(nfp_tb.core_armed), .*);
bind nfp_regs nfp_tb_crossing_reg_watch u_crossing_watch (.bench_armed(nfp_tb.reg_armed), .*);
