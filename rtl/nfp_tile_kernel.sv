// Scalar unit: g1 = (2 s W' - 3 W) s^-5/2 (fp20) and g0 = W s^-3/2 (fp24) from s. The power law
// comes from the exponent of s, made even, and the rest from four 64-segment quadratic tables. One
// datapath serves both results, g1 in the cycle a pair arrives and g0 in the next: the first stage
// reads the coefficients, the second evaluates the quadratics exactly, the third multiplies the two
// table values, and the last normalizes and rounds with the power of two folded into the exponent.
module nfp_tile_kernel (
  input  logic          clk,
  input  logic          scan_en,
  input  logic [2:0]    start,
  input  logic [4:0]    start_enable,
  input  logic [23:0]   s,
  output logic [23:0]   g0,
  output logic [19:0]   g1
);

  import nfp_kernel_pkg::*;

  localparam int P_C0_BITS = (P0_C0_BITS > P1_C0_BITS) ? P0_C0_BITS : P1_C0_BITS;
  localparam int P_C1_BITS = (P0_C1_BITS > P1_C1_BITS) ? P0_C1_BITS : P1_C1_BITS;
  localparam int P_C2_BITS = (P0_C2_BITS > P1_C2_BITS) ? P0_C2_BITS : P1_C2_BITS;
  localparam int W_C0_MAX = (W_C0_BITS > H_C0_BITS) ? W_C0_BITS : H_C0_BITS;
  localparam int W_C1_MAX = (W_C1_BITS > H_C1_BITS) ? W_C1_BITS : H_C1_BITS;
  localparam int W_C2_MAX = (W_C2_BITS > H_C2_BITS) ? W_C2_BITS : H_C2_BITS;
  localparam int P_Y_BITS = P_C0_BITS + 1;
  localparam int W_Y_BITS = W_C0_MAX + 1;
  localparam int PRODUCT_BITS = P_Y_BITS + W_Y_BITS;
  localparam int COUNT = $clog2(PRODUCT_BITS + 1);
  localparam int TOTAL_BITS = KERNEL_C0_BITS + 23;

  // y = (c0 2^20 + c1 u 2^10 + c2 u^2) >>> 20, exact
  function automatic logic signed [KERNEL_C0_BITS:0] evaluate(
    input logic signed [KERNEL_C0_BITS-1:0] c0,
    input logic signed [KERNEL_C1_BITS-1:0] c1,
    input logic signed [KERNEL_C2_BITS-1:0] c2,
    input logic [9:0]                       offset,
    input logic [19:0]                      square
  );
    logic signed [TOTAL_BITS-1:0] constant_term;
    logic signed [TOTAL_BITS-1:0] linear_term;
    logic signed [TOTAL_BITS-1:0] square_term;
    logic signed [TOTAL_BITS-1:0] linear_factor;
    logic signed [TOTAL_BITS-1:0] square_factor;
    logic signed [TOTAL_BITS-1:0] offset_wide;
    logic signed [TOTAL_BITS-1:0] square_wide;
    logic signed [TOTAL_BITS-1:0] total;
    constant_term = c0;
    linear_factor = c1;
    square_factor = c2;
    offset_wide = {{(TOTAL_BITS-10){1'b0}}, offset};
    square_wide = {{(TOTAL_BITS-20){1'b0}}, square};
    linear_term = linear_factor * offset_wide;
    square_term = square_factor * square_wide;
    total = (constant_term <<< 20) + (linear_term <<< 10) + square_term;
    return total[KERNEL_C0_BITS+20:20];
  endfunction

  logic [3:0]                       stage_clk;
  logic                             g1_clk;
  logic                             g0_clk;

  logic [7:0]                       exponent;
  logic [14:0]                      fraction;
  logic [5:0]                       p_segment;
  logic [7:0]                       shift;
  logic [15:0]                      sfix;
  logic [5:0]                       w_segment;

  logic signed [KERNEL_C0_BITS-1:0] rom_p_c0;
  logic signed [KERNEL_C1_BITS-1:0] rom_p_c1;
  logic signed [KERNEL_C2_BITS-1:0] rom_p_c2;
  logic signed [KERNEL_C0_BITS-1:0] rom_w_c0;
  logic signed [KERNEL_C1_BITS-1:0] rom_w_c1;
  logic signed [KERNEL_C2_BITS-1:0] rom_w_c2;
  logic signed [P_C0_BITS-1:0]      p_c0_q;
  logic signed [P_C1_BITS-1:0]      p_c1_q;
  logic signed [P_C2_BITS-1:0]      p_c2_q;
  logic signed [W_C0_MAX-1:0]       w_c0_q;
  logic signed [W_C1_MAX-1:0]       w_c1_q;
  logic signed [W_C2_MAX-1:0]       w_c2_q;
  logic [9:0]                       p_offset_q;
  logic [19:0]                      p_square_q;
  logic [9:0]                       w_offset_q;
  logic [19:0]                      w_square_q;
  logic [5:0]                       power_read_q;
  logic                             zero_read_q;

  logic signed [KERNEL_C0_BITS:0]   y_p;
  logic signed [KERNEL_C0_BITS:0]   y_w;
  logic signed [P_Y_BITS-1:0]       y_p_q;
  logic signed [W_Y_BITS-1:0]       y_w_q;
  logic [5:0]                       power_table_q;
  logic                             zero_table_q;

  logic signed [PRODUCT_BITS-1:0]   product_q;
  logic signed [9:0]                bias_q;
  logic                             zero_product_q;

  logic [PRODUCT_BITS-1:0]          magnitude;
  logic [COUNT-1:0]                 leading;
  logic [PRODUCT_BITS-1:0]          normalized;
  logic signed [9:0]                exponent_normalized;
  logic [23:0]                      g0_rounded;
  logic [19:0]                      g1_rounded;

  for (genvar stage = 0; stage < 4; stage++) begin : g_gate
    nfp_clock_gate u_gate (
      .clk(clk),
      .enable(start_enable[stage] | start_enable[stage+1]),
      .scan_en(scan_en),
      .gated_clk(stage_clk[stage])
    );
  end

  nfp_clock_gate u_g1_gate (
    .clk(clk),
    .enable(start_enable[3]),
    .scan_en(scan_en),
    .gated_clk(g1_clk)
  );

  nfp_clock_gate u_g0_gate (
    .clk(clk),
    .enable(start_enable[4]),
    .scan_en(scan_en),
    .gated_clk(g0_clk)
  );

  // segment of the power tables: odd exponent bit and top fraction bits
  assign exponent = s[22:15];
  assign fraction = s[14:0];
  assign p_segment = {~exponent[0], fraction[14:10]};

  // segment of the changeover tables: floor(s x 2^16)
  assign shift = 8'd126 - exponent;
  assign sfix = {1'b1, fraction} >> shift;
  assign w_segment = sfix[15:10];

  // table read, P1 and H for g1, then P0 and W for g0
  nfp_kernel_rom u_rom (
    .g1(start[0]),
    .p_segment(p_segment),
    .w_segment(w_segment),
    .p_c0(rom_p_c0),
    .p_c1(rom_p_c1),
    .p_c2(rom_p_c2),
    .w_c0(rom_w_c0),
    .w_c1(rom_w_c1),
    .w_c2(rom_w_c2)
  );

  always_ff @(posedge stage_clk[0]) begin
    p_c0_q <= rom_p_c0[P_C0_BITS-1:0];
    p_c1_q <= rom_p_c1[P_C1_BITS-1:0];
    p_c2_q <= rom_p_c2[P_C2_BITS-1:0];
    w_c0_q <= rom_w_c0[W_C0_MAX-1:0];
    w_c1_q <= rom_w_c1[W_C1_MAX-1:0];
    w_c2_q <= rom_w_c2[W_C2_MAX-1:0];
    p_offset_q <= fraction[9:0];
    p_square_q <= fraction[9:0] * fraction[9:0];
    w_offset_q <= sfix[9:0];
    w_square_q <= sfix[9:0] * sfix[9:0];
    power_read_q <= 6'(7'd64 - 7'(({1'b0, exponent} + {8'd0, exponent[0]}) >> 1));
    zero_read_q <= (exponent == 8'd0) | (exponent >= 8'd127);
  end

  // quadratics
  assign y_p = evaluate(p_c0_q, p_c1_q, p_c2_q, p_offset_q, p_square_q);
  assign y_w = evaluate(w_c0_q, w_c1_q, w_c2_q, w_offset_q, w_square_q);

  always_ff @(posedge stage_clk[1]) begin
    y_p_q <= P_Y_BITS'(y_p);
    y_w_q <= W_Y_BITS'(y_w);
    power_table_q <= power_read_q;
    zero_table_q <= zero_read_q;
  end

  // Table product. With s = M 2^(2k), g1 is product x 2^(-40 - 5k) and g0 is
  // product x 2^(-40 - 3k); power holds -k.
  always_ff @(posedge stage_clk[2]) begin
    product_q <= y_w_q * y_p_q;
    bias_q <= 10'sd87 + signed'(10'((start[2] ? 5 : 3) * power_table_q));
    zero_product_q <= zero_table_q;
  end

  // normalize and round
  assign magnitude = (product_q < 0) ? PRODUCT_BITS'(-product_q) : PRODUCT_BITS'(product_q);

  always_comb begin
    leading = COUNT'(PRODUCT_BITS);
    for (int position = 0; position < PRODUCT_BITS; position++) begin
      if (magnitude[position]) begin
        leading = COUNT'(PRODUCT_BITS - 1 - position);
      end
    end
  end

  assign normalized = magnitude << leading;
  assign exponent_normalized = bias_q + 10'(PRODUCT_BITS - 1) - 10'(leading);

  nfp_fp_round #(
    .FRACTION(15)
  ) u_g0_round (
    .sign(product_q < 0),
    .zero(zero_product_q || magnitude == '0),
    .exponent(exponent_normalized),
    .significand(normalized[PRODUCT_BITS-1 -: 16]),
    .guard(normalized[PRODUCT_BITS-17]),
    .sticky(|normalized[PRODUCT_BITS-18:0]),
    .result(g0_rounded)
  );

  nfp_fp_round #(
    .FRACTION(11)
  ) u_g1_round (
    .sign(product_q < 0),
    .zero(zero_product_q || magnitude == '0),
    .exponent(exponent_normalized),
    .significand(normalized[PRODUCT_BITS-1 -: 12]),
    .guard(normalized[PRODUCT_BITS-13]),
    .sticky(|normalized[PRODUCT_BITS-14:0]),
    .result(g1_rounded)
  );

  always_ff @(posedge g1_clk) begin
    g1 <= g1_rounded;
  end

  always_ff @(posedge g0_clk) begin
    g0 <= g0_rounded;
  end

endmodule
