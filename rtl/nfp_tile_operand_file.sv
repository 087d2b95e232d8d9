// dxf and dv of each pair in flight, kept until the pair's scalars are ready. Entries are taken in
// turn, and the write and read pointers advance once a pair, so they stay in step.
module nfp_tile_operand_file #(
  parameter int DEPTH = 5
) (
  input  logic          clk,
  input  logic          scan_en,
  input  logic          reset_n,
  input  logic          reset_active,
  input  logic          write,
  input  logic [1:0]    write_comp,
  input  logic          read,
  input  logic [1:0]    read_comp,
  input  logic [23:0]   dxf,
  input  logic [23:0]   dv,
  output logic [23:0]   dxf_read,
  output logic [23:0]   dv_read
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [POINTER_BITS-1:0]  write_pointer_q;
  logic [POINTER_BITS-1:0]  read_pointer_q;
  logic [DEPTH-1:0][2:0][23:0] dxf_q;
  logic [DEPTH-1:0][2:0][23:0] dv_q;

  // pointers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
    end else begin
      if (write && write_comp == 2'd2) begin
        write_pointer_q <= (write_pointer_q == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer_q + 1'b1;
      end
      if (read && read_comp == 2'd2) begin
        read_pointer_q <= (read_pointer_q == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer_q + 1'b1;
      end
    end
  end

  // entries, one gate a word
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    for (genvar comp = 0; comp < 3; comp++) begin : g_comp
      logic entry_clk;

      nfp_clock_gate u_gate (
        .clk(clk),
        .enable((write & (write_pointer_q == POINTER_BITS'(entry)) & (write_comp == 2'(comp))) | reset_active),
        .scan_en(scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        dxf_q[entry][comp] <= dxf;
        dv_q[entry][comp] <= dv;
      end
    end
  end

  // read
  always_comb begin
    dxf_read = dxf_q[0][0];
    dv_read = dv_q[0][0];
    for (int entry = 0; entry < DEPTH; entry++) begin
      for (int comp = 0; comp < 3; comp++) begin
        if (read_pointer_q == POINTER_BITS'(entry) && read_comp == 2'(comp)) begin
          dxf_read = dxf_q[entry][comp];
          dv_read = dv_q[entry][comp];
        end
      end
    end
  end

endmodule
