// Component products: p = dxf^2 in one stage, as r2 is on the way to the scalar unit, and t = dxf dv
// in two
module nfp_tile_product (
  input  logic          clk,
  input  logic          scan_en,
  input  logic [1:0]    stage_enable,
  input  logic [23:0]   dxf,
  input  logic [23:0]   dv,
  output logic [23:0]   p,
  output logic [23:0]   t
);

  nfp_fp_multiply #(
    .A_FRACTION(15),
    .B_FRACTION(15),
    .FRACTION(15),
    .SPLIT(1'b0)
  ) u_square (
    .clk(clk),
    .scan_en(scan_en),
    .stage_enable(stage_enable[0]),
    .a(dxf),
    .b(dxf),
    .product(p)
  );

  nfp_fp_multiply #(
    .A_FRACTION(15),
    .B_FRACTION(15),
    .FRACTION(15)
  ) u_cross (
    .clk(clk),
    .scan_en(scan_en),
    .stage_enable(stage_enable),
    .a(dxf),
    .b(dv),
    .product(t)
  );

endmodule
