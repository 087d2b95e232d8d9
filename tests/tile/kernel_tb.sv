// Unit testbench of the scalar unit: g0 and g1 for every s code below 1, from the model. A new s
// comes every two cycles, the closest that pairs can follow with the unit shared by g1 and g0.
`timescale 1ns/1ps

module kernel_tb;

  localparam int MAX_VECTORS = 4200000;
  localparam int G0_READY = 5;
  localparam int REPORT_LIMIT = 20;

  logic           clk = 1'b0;
  logic [4:0]     start = '0;
  logic [23:0]    s;
  logic [23:0]    g0;
  logic [19:0]    g1;
  logic [67:0]    vectors [MAX_VECTORS];
  int             count;
  int             errors;

  nfp_tile_kernel dut (
    .clk(clk),
    .scan_en(1'b0),
    .start(start[2:0]),
    .start_enable(start),
    .s(s),
    .g0(g0),
    .g1(g1)
  );

  always #0.5 clk = ~clk;

  initial begin
    string directory;
    int size;
    int code;
    if (!$value$plusargs("vectors=%s", directory)) begin
      directory = "build/tile_rtl/kernel";
    end
    size = $fopen({directory, "/kernel_size.txt"}, "r");
    if (size == 0) begin
      $display("BENCH FAIL: no vectors in %s", directory);
      $finish;
    end
    code = $fscanf(size, "%d", count);
    $fclose(size);
    $readmemh({directory, "/kernel.hex"}, vectors);
    errors = 0;

    // s n enters in cycle 2n, and g1 and g0 both hold its results in cycle 2n + G0_READY
    for (int cycle = 0; cycle < 2 * count + G0_READY + 1; cycle++) begin
      int number;
      @(negedge clk);
      number = (cycle - G0_READY) / 2;
      if (cycle >= G0_READY && (cycle - G0_READY) % 2 == 0 && number < count) begin
        if (g0 !== vectors[number][43:20] || g1 !== vectors[number][19:0]) begin
          errors++;
          if (errors <= REPORT_LIMIT) begin
            $display("MISMATCH s %h: g0 %h g1 %h, expected %h %h", vectors[number][67:44], g0, g1,
                     vectors[number][43:20], vectors[number][19:0]);
          end
        end
      end
      s = (cycle / 2 < count) ? vectors[cycle / 2][67:44] : 24'd0;
      start = {start[3:0], cycle % 2 == 0};
    end

    $display("s codes %0d", count);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d mismatches", errors);
    end
    $finish;
  end

endmodule
