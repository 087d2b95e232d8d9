// Float product, rounded once: significand product, then normalize and round. SPLIT = 1 puts a
// register between the product and the rounding.
module nfp_fp_multiply #(
  parameter int A_FRACTION = 15,
  parameter int B_FRACTION = 15,
  parameter int FRACTION = 15,
  parameter bit SPLIT = 1'b1,
  localparam int STAGES = SPLIT ? 2 : 1
) (
  input  logic                         clk,
  input  logic                         scan_en,
  input  logic [STAGES-1:0]            stage_enable,
  input  logic [A_FRACTION+8:0]        a,
  input  logic [B_FRACTION+8:0]        b,
  output logic [FRACTION+8:0]          product
);

  localparam int WIDTH = A_FRACTION + B_FRACTION + 2;
  localparam int KEEP = FRACTION + 3;

  logic [STAGES-1:0]      stage_clk;
  logic [7:0]             a_exponent;
  logic [7:0]             b_exponent;
  logic [WIDTH-1:0]       full;
  logic [KEEP-1:0]        top;
  logic                   low_sticky;
  logic signed [9:0]      exponent_sum;
  logic                   product_sign;
  logic                   product_zero;
  logic                   high;
  logic [FRACTION:0]      significand;
  logic                   guard;
  logic                   sticky;
  logic signed [9:0]      exponent;
  logic [FRACTION+8:0]    rounded;

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_gate
    nfp_clock_gate u_gate (
      .clk(clk),
      .enable(stage_enable[stage]),
      .scan_en(scan_en),
      .gated_clk(stage_clk[stage])
    );
  end

  // significand product
  assign a_exponent = a[A_FRACTION+7:A_FRACTION];
  assign b_exponent = b[B_FRACTION+7:B_FRACTION];
  assign full = {1'b1, a[A_FRACTION-1:0]} * {1'b1, b[B_FRACTION-1:0]};

  if (SPLIT) begin : g_split
    always_ff @(posedge stage_clk[0]) begin
      top <= full[WIDTH-1 -: KEEP];
      low_sticky <= |full[WIDTH-KEEP-1:0];
      exponent_sum <= signed'({2'b00, a_exponent}) + signed'({2'b00, b_exponent}) - 10'sd127;
      product_sign <= a[A_FRACTION+8] ^ b[B_FRACTION+8];
      product_zero <= (a_exponent == 8'd0) | (b_exponent == 8'd0);
    end
  end else begin : g_direct
    assign top = full[WIDTH-1 -: KEEP];
    assign low_sticky = |full[WIDTH-KEEP-1:0];
    assign exponent_sum = signed'({2'b00, a_exponent}) + signed'({2'b00, b_exponent}) - 10'sd127;
    assign product_sign = a[A_FRACTION+8] ^ b[B_FRACTION+8];
    assign product_zero = (a_exponent == 8'd0) | (b_exponent == 8'd0);
  end

  // normalize by one place
  assign high = top[KEEP-1];
  assign significand = high ? top[KEEP-1:2] : top[KEEP-2:1];
  assign guard = high ? top[1] : top[0];
  assign sticky = high ? (top[0] | low_sticky) : low_sticky;
  assign exponent = high ? exponent_sum + 10'sd1 : exponent_sum;

  nfp_fp_round #(
    .FRACTION(FRACTION)
  ) u_round (
    .sign(product_sign),
    .zero(product_zero),
    .exponent(exponent),
    .significand(significand),
    .guard(guard),
    .sticky(sticky),
    .result(rounded)
  );

  always_ff @(posedge stage_clk[STAGES-1]) begin
    product <= rounded;
  end

endmodule
