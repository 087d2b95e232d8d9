// Float sum, rounded once, in two stages. The operands are ordered by magnitude and the smaller one is
// aligned with guard, round and sticky bits, which is enough for an exact round to nearest even. The
// second stage adds and rounds. POSITIVE = 1 is for operands of equal sign, which need no
// leading-zero normalize.
module nfp_fp_add #(
  parameter int FRACTION = 15,
  parameter bit POSITIVE = 1'b0
) (
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic [1:0]            stage_enable,
  input  logic [FRACTION+8:0]   a,
  input  logic [FRACTION+8:0]   b,
  output logic [FRACTION+8:0]   sum
);

  localparam int MAGNITUDE = FRACTION + 8;
  localparam int ALIGNED = FRACTION + 4;
  localparam int WIDE = 2 * FRACTION + 5;

  logic [1:0]               stage_clk;
  logic                     a_zero;
  logic                     b_zero;
  logic [MAGNITUDE-1:0]     a_magnitude;
  logic [MAGNITUDE-1:0]     b_magnitude;
  logic                     swap;
  logic [FRACTION+8:0]      larger;
  logic [FRACTION+8:0]      smaller;
  logic [FRACTION:0]        larger_significand;
  logic [FRACTION:0]        smaller_significand;
  logic [7:0]               distance;
  logic [7:0]               distance_clamped;
  logic [WIDE-1:0]          shifted;
  logic [ALIGNED-1:0]       aligned;

  logic                     sign_q;
  logic                     subtract_q;
  logic [7:0]               exponent_q;
  logic [FRACTION:0]        larger_q;
  logic [ALIGNED-1:0]       aligned_q;

  for (genvar stage = 0; stage < 2; stage++) begin : g_gate
    nfp_clock_gate u_gate (
      .clk(clk),
      .enable(stage_enable[stage]),
      .scan_en(scan_en),
      .gated_clk(stage_clk[stage])
    );
  end

  // order by magnitude, zero codes count as zero
  assign a_zero = a[FRACTION+7:FRACTION] == 8'd0;
  assign b_zero = b[FRACTION+7:FRACTION] == 8'd0;
  assign a_magnitude = a_zero ? '0 : a[MAGNITUDE-1:0];
  assign b_magnitude = b_zero ? '0 : b[MAGNITUDE-1:0];
  assign swap = b_magnitude > a_magnitude;
  assign larger = swap ? b : a;
  assign smaller = swap ? a : b;
  assign larger_significand = (swap ? b_zero : a_zero) ? '0 : {1'b1, larger[FRACTION-1:0]};
  assign smaller_significand = (swap ? a_zero : b_zero) ? '0 : {1'b1, smaller[FRACTION-1:0]};

  // align the smaller operand, three extra bits with sticky
  assign distance = larger[FRACTION+7:FRACTION] - smaller[FRACTION+7:FRACTION];
  assign distance_clamped = (distance > 8'(FRACTION + 5)) ? 8'(FRACTION + 5) : distance;
  assign shifted = {smaller_significand, {(FRACTION+4){1'b0}}} >> distance_clamped;
  assign aligned = {shifted[WIDE-1:FRACTION+2], shifted[FRACTION+1] | (|shifted[FRACTION:0])};

  always_ff @(posedge stage_clk[0]) begin
    sign_q <= larger[FRACTION+8];
    subtract_q <= larger[FRACTION+8] ^ smaller[FRACTION+8];
    exponent_q <= larger[FRACTION+7:FRACTION];
    larger_q <= larger_significand;
    aligned_q <= aligned;
  end

  if (POSITIVE) begin : g_positive

    logic [ALIGNED:0]     total;
    logic                 carry;
    logic [FRACTION:0]    significand;
    logic                 guard;
    logic                 sticky;
    logic signed [9:0]    exponent;
    logic [FRACTION+8:0]  rounded;

    // add, normalize by one place, round
    assign total = {1'b0, larger_q, 3'b000} + {1'b0, aligned_q};
    assign carry = total[ALIGNED];
    assign significand = carry ? total[ALIGNED:4] : total[ALIGNED-1:3];
    assign guard = carry ? total[3] : total[2];
    assign sticky = carry ? (|total[2:0]) : (|total[1:0]);
    assign exponent = signed'({2'b00, exponent_q}) + (carry ? 10'sd1 : 10'sd0);

    nfp_fp_round #(
      .FRACTION(FRACTION)
    ) u_round (
      .sign(sign_q),
      .zero(larger_q == '0),
      .exponent(exponent),
      .significand(significand),
      .guard(guard),
      .sticky(sticky),
      .result(rounded)
    );

    always_ff @(posedge stage_clk[1]) begin
      sum <= rounded;
    end

  end else begin : g_general

    logic [ALIGNED:0]     total;
    logic [4:0]           leading;
    logic [ALIGNED:0]     normalized;
    logic signed [9:0]    exponent;
    logic [FRACTION+8:0]  rounded;

    // add or subtract, normalize after a cancellation, round
    assign total = subtract_q ? ({1'b0, larger_q, 3'b000} - {1'b0, aligned_q}) : ({1'b0, larger_q, 3'b000} + {1'b0, aligned_q});

    always_comb begin
      leading = 5'(ALIGNED + 1);
      for (int position = 0; position <= ALIGNED; position++) begin
        if (total[position]) begin
          leading = 5'(ALIGNED - position);
        end
      end
    end

    assign normalized = total << leading;
    assign exponent = signed'({2'b00, exponent_q}) + 10'sd1 - signed'({5'b00000, leading});

    nfp_fp_round #(
      .FRACTION(FRACTION)
    ) u_round (
      .sign(sign_q),
      .zero(total == '0),
      .exponent(exponent),
      .significand(normalized[ALIGNED:4]),
      .guard(normalized[3]),
      .sticky(|normalized[2:0]),
      .result(rounded)
    );

    always_ff @(posedge stage_clk[1]) begin
      sum <= rounded;
    end

  end

endmodule
