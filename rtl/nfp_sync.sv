// Two-flop synchronizer
module nfp_sync (
  input  logic clk,
  input  logic async_in,
  output logic sync_out
);

  // no reset, so the output follows the source during either domain's reset
  logic meta;

  always_ff @(posedge clk) begin
    meta <= async_in;
    sync_out <= meta;
  end

endmodule
