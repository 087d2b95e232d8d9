// Pair sums: r2 = (p0 + p1) + p2 and dd = (t0 + t1) + t2, then s = r2 scale (fp24) and
// q = dd scale (fp20). The first addition starts when the component-1 product arrives and the second
// takes the partial sum with the held component-2 product. r2 uses one adder twice, two cycles
// apart. The dd sum has two adders, because its partial sum is ready too late to share one.
module nfp_tile_sum (
  input  logic          clk,
  input  logic          scan_en,
  input  logic          p_first_enable,
  input  logic          p_last_enable,
  input  logic          t_first_enable,
  input  logic          t_last_enable,
  input  logic          select_first,
  input  logic [1:0]    r2_enable,
  input  logic [1:0]    partial_enable,
  input  logic [1:0]    dd_enable,
  input  logic [1:0]    s_enable,
  input  logic [1:0]    q_enable,
  input  logic [23:0]   scale,
  input  logic [23:0]   p,
  input  logic [23:0]   t,
  output logic [23:0]   s,
  output logic [19:0]   q
);

  logic [3:0]     hold_clk;
  logic [23:0]    p_first_q;
  logic [23:0]    p_last_q;
  logic [23:0]    t_first_q;
  logic [23:0]    t_last_q;
  logic [23:0]    r2;
  logic [23:0]    dd_partial;
  logic [23:0]    dd;

  // components 0 and 2 wait for their partners
  nfp_clock_gate u_p_first_gate (
    .clk(clk),
    .enable(p_first_enable),
    .scan_en(scan_en),
    .gated_clk(hold_clk[0])
  );

  nfp_clock_gate u_p_last_gate (
    .clk(clk),
    .enable(p_last_enable),
    .scan_en(scan_en),
    .gated_clk(hold_clk[1])
  );

  nfp_clock_gate u_t_first_gate (
    .clk(clk),
    .enable(t_first_enable),
    .scan_en(scan_en),
    .gated_clk(hold_clk[2])
  );

  nfp_clock_gate u_t_last_gate (
    .clk(clk),
    .enable(t_last_enable),
    .scan_en(scan_en),
    .gated_clk(hold_clk[3])
  );

  always_ff @(posedge hold_clk[0]) begin
    p_first_q <= p;
  end

  always_ff @(posedge hold_clk[1]) begin
    p_last_q <= p;
  end

  always_ff @(posedge hold_clk[2]) begin
    t_first_q <= t;
  end

  always_ff @(posedge hold_clk[3]) begin
    t_last_q <= t;
  end

  // r2, squares are never negative
  nfp_fp_add #(
    .FRACTION(15),
    .POSITIVE(1'b1)
  ) u_r2 (
    .clk(clk),
    .scan_en(scan_en),
    .stage_enable(r2_enable),
    .a(select_first ? p_first_q : r2),
    .b(select_first ? p : p_last_q),
    .sum(r2)
  );

  // dx.dv
  nfp_fp_add #(
    .FRACTION(15),
    .POSITIVE(1'b0)
  ) u_dd_partial (
    .clk(clk),
    .scan_en(scan_en),
    .stage_enable(partial_enable),
    .a(t_first_q),
    .b(t),
    .sum(dd_partial)
  );

  nfp_fp_add #(
    .FRACTION(15),
    .POSITIVE(1'b0)
  ) u_dd (
    .clk(clk),
    .scan_en(scan_en),
    .stage_enable(dd_enable),
    .a(dd_partial),
    .b(t_last_q),
    .sum(dd)
  );

  // scaled
  nfp_fp_multiply #(
    .A_FRACTION(15),
    .B_FRACTION(15),
    .FRACTION(15)
  ) u_s (
    .clk(clk),
    .scan_en(scan_en),
    .stage_enable(s_enable),
    .a(r2),
    .b(scale),
    .product(s)
  );

  nfp_fp_multiply #(
    .A_FRACTION(15),
    .B_FRACTION(15),
    .FRACTION(11)
  ) u_q (
    .clk(clk),
    .scan_en(scan_en),
    .stage_enable(q_enable),
    .a(dd),
    .b(scale),
    .product(q)
  );

endmodule
