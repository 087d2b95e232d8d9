// Force and jerk terms of one component: f = a dxf (fp24), k = a dv + b dxf (fp20)
module nfp_tile_force (
  input  logic          clk,
  input  logic          scan_en,
  input  logic [1:0]    product_enable,
  input  logic [1:0]    sum_enable,
  input  logic [23:0]   a,
  input  logic [19:0]   b,
  input  logic [23:0]   dxf,
  input  logic [23:0]   dv,
  output logic [23:0]   f,
  output logic [19:0]   k
);

  logic [19:0] e;
  logic [19:0] h;

  nfp_fp_multiply #(
    .A_FRACTION(15),
    .B_FRACTION(15),
    .FRACTION(15)
  ) u_f (
    .clk(clk),
    .scan_en(scan_en),
    .stage_enable(product_enable),
    .a(a),
    .b(dxf),
    .product(f)
  );

  nfp_fp_multiply #(
    .A_FRACTION(15),
    .B_FRACTION(15),
    .FRACTION(11)
  ) u_e (
    .clk(clk),
    .scan_en(scan_en),
    .stage_enable(product_enable),
    .a(a),
    .b(dv),
    .product(e)
  );

  nfp_fp_multiply #(
    .A_FRACTION(11),
    .B_FRACTION(15),
    .FRACTION(11)
  ) u_h (
    .clk(clk),
    .scan_en(scan_en),
    .stage_enable(product_enable),
    .a(b),
    .b(dxf),
    .product(h)
  );

  nfp_fp_add #(
    .FRACTION(11),
    .POSITIVE(1'b0)
  ) u_k (
    .clk(clk),
    .scan_en(scan_en),
    .stage_enable(sum_enable),
    .a(e),
    .b(h),
    .sum(k)
  );

endmodule
