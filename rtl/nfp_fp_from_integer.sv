// Integer magnitude times a power of two to a float: leading-zero normalize and round in one stage
module nfp_fp_from_integer #(
  parameter int WIDTH = 64,
  parameter int FRACTION = 15
) (
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  enable,
  input  logic                  sign,
  input  logic [WIDTH-1:0]      magnitude,
  input  logic signed [9:0]     bias,
  output logic [FRACTION+8:0]   result
);

  localparam int COUNT = $clog2(WIDTH + 1);

  logic                   stage_clk;
  logic [COUNT-1:0]       leading;
  logic [WIDTH-1:0]       normalized;
  logic [FRACTION+8:0]    rounded;

  nfp_clock_gate u_gate (
    .clk(clk),
    .enable(enable),
    .scan_en(scan_en),
    .gated_clk(stage_clk)
  );

  // leading zeros and normalize
  always_comb begin
    leading = COUNT'(WIDTH);
    for (int position = 0; position < WIDTH; position++) begin
      if (magnitude[position]) begin
        leading = COUNT'(WIDTH - 1 - position);
      end
    end
  end

  assign normalized = magnitude << leading;

  // bias is the exponent of a leading one at bit 0
  nfp_fp_round #(
    .FRACTION(FRACTION)
  ) u_round (
    .sign(sign),
    .zero(magnitude == '0),
    .exponent(bias + 10'(WIDTH - 1) - 10'(leading)),
    .significand(normalized[WIDTH-1 -: FRACTION+1]),
    .guard(normalized[WIDTH-2-FRACTION]),
    .sticky(|normalized[WIDTH-3-FRACTION:0]),
    .result(rounded)
  );

  always_ff @(posedge stage_clk) begin
    result <= rounded;
  end

endmodule
