// Float to a fix64 addend, rounded to nearest even and saturated. The negation is left to the
// accumulator's adder: a negative value comes out as the inverted magnitude with the carry that
// completes the two's complement, less the rounding increment.
module nfp_fp_to_fix #(
  parameter int FRACTION = 15
) (
  input  logic [FRACTION+8:0]   value,
  output logic [63:0]           addend,
  output logic                  carry
);

  localparam int WIDE = FRACTION + 65;

  logic [7:0]             exponent;
  logic                   sign;
  logic [6:0]             place;
  logic [WIDE-1:0]        shifted;
  logic [62:0]            whole;
  logic                   round_up;

  assign exponent = value[FRACTION+7:FRACTION];
  assign sign = value[FRACTION+8];

  // value x 2^32 = significand x 2^(exponent - 95 - FRACTION), placed with two extra bits below
  assign place = 7'(exponent - 8'd93);
  assign shifted = {{64{1'b0}}, 1'b1, value[FRACTION-1:0]} << place;
  assign whole = shifted[WIDE-1:FRACTION+2];
  assign round_up = shifted[FRACTION+1] & ((|shifted[FRACTION:0]) | whole[0]);

  always_comb begin
    if (exponent < 8'd93) begin
      addend = '0;
      carry = 1'b0;
    end else if (exponent >= 8'd158) begin
      addend = sign ? 64'h8000_0000_0000_0000 : 64'h7FFF_FFFF_FFFF_FFFF;
      carry = 1'b0;
    end else if (sign) begin
      addend = ~{1'b0, whole};
      carry = ~round_up;
    end else begin
      addend = {1'b0, whole};
      carry = round_up;
    end
  end

endmodule
