// Round to nearest even, flush and saturate into an 8-bit-exponent float
module nfp_fp_round #(
  parameter int FRACTION = 15
) (
  input  logic                       sign,
  input  logic                       zero,
  input  logic signed [9:0]          exponent,
  input  logic        [FRACTION:0]   significand,
  input  logic                       guard,
  input  logic                       sticky,
  output logic        [FRACTION+8:0] result
);

  logic                      round_up;
  logic [FRACTION+1:0]       rounded;
  logic                      carry;
  logic signed [9:0]         exponent_rounded;
  logic [FRACTION-1:0]       fraction;

  // nearest even
  assign round_up = guard & (sticky | significand[0]);
  assign rounded = {1'b0, significand} + {{(FRACTION+1){1'b0}}, round_up};
  assign carry = rounded[FRACTION+1];
  assign fraction = carry ? '0 : rounded[FRACTION-1:0];
  assign exponent_rounded = carry ? exponent + 10'sd1 : exponent;

  // flush, saturate, pack
  always_comb begin
    if (zero || exponent_rounded < 10'sd1) begin
      result = '0;
    end else if (exponent_rounded > 10'sd255) begin
      result = {sign, 8'hFF, {FRACTION{1'b1}}};
    end else begin
      result = {sign, exponent_rounded[7:0], fraction};
    end
  end

endmodule
