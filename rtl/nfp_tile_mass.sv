// Mass products of a pair, one stage each: mg1 = m g1, then a = m g0 and b = mg1 q
module nfp_tile_mass (
  input  logic          clk,
  input  logic          scan_en,
  input  logic          mg1_enable,
  input  logic          ab_enable,
  input  logic [23:0]   mass_mg1,
  input  logic [23:0]   mass_a,
  input  logic [23:0]   g0,
  input  logic [19:0]   g1,
  input  logic [19:0]   q,
  output logic [23:0]   a,
  output logic [19:0]   b
);

  logic [19:0] mg1;

  nfp_fp_multiply #(
    .A_FRACTION(15),
    .B_FRACTION(11),
    .FRACTION(11),
    .SPLIT(1'b0)
  ) u_mg1 (
    .clk(clk),
    .scan_en(scan_en),
    .stage_enable(mg1_enable),
    .a(mass_mg1),
    .b(g1),
    .product(mg1)
  );

  nfp_fp_multiply #(
    .A_FRACTION(15),
    .B_FRACTION(15),
    .FRACTION(15),
    .SPLIT(1'b0)
  ) u_a (
    .clk(clk),
    .scan_en(scan_en),
    .stage_enable(ab_enable),
    .a(mass_a),
    .b(g0),
    .product(a)
  );

  nfp_fp_multiply #(
    .A_FRACTION(11),
    .B_FRACTION(11),
    .FRACTION(11),
    .SPLIT(1'b0)
  ) u_b (
    .clk(clk),
    .scan_en(scan_en),
    .stage_enable(ab_enable),
    .a(mg1),
    .b(q),
    .product(b)
  );

endmodule
