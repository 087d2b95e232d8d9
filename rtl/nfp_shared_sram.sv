// List SRAM shared by two neighbor hubs at three slots.
// Each hub writes it every other cycle, in a fixed turn, so no grant has to travel back. The drain
// reads it only after both list managers are done, from one hub at a time.
module nfp_shared_sram
  import nfp_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset_n,

  output logic [1:0]                turn,
  input  logic [1:0]                write,
  input  logic [1:0]                read,
  input  logic [1:0][SRAM_ADDR_BITS-1:0] address,
  input  logic [1:0][SRAM_DATA_BITS-1:0] write_data,
  output logic [SRAM_DATA_BITS-1:0] read_data
);

  logic second;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      second <= 1'b0;
    end else begin
      second <= !second;
    end
  end

  assign turn = {second, !second};

  // a hub writes only in its turn, and reads need no turn
  logic [1:0] access;
  logic side;

  assign access = (write & turn) | read;
  assign side = access[1];

  nfp_sram u_sram (
    .clk(clk),
    .enable(|access),
    .write(|(write & turn)),
    .address(address[side]),
    .write_data(write_data[side]),
    .read_data(read_data)
  );

  // Assertions hold from the first reset on. The flag's initial value serves simulation alone, and
  // synthesis drops the flag, which nothing but the assertions reads.
  bit checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      checks_on <= 1'b1;
    end
  end

  one_access: assert property (@(posedge clk) disable iff (!checks_on || !reset_n) !(access[0] && access[1]));
  write_in_turn: assert property (@(posedge clk) disable iff (!checks_on || !reset_n) (write & ~turn) == 2'b00);

endmodule
