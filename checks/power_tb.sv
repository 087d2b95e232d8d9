// Workload run of the top-level testbench with switching activity written for one window
`timescale 1ns/1ps

module power_tb;

  nfp_tb bench ();

  // +vcd=FILE +from_ns=T +to_ns=T: the nets of the gate-level top and of each tile from T to T, then
  // the run ends. The cells' own pins are left out, since they only repeat their nets.
  initial begin
    string file;
    real from_ns;
    real to_ns;

    if ($value$plusargs("vcd=%s", file)) begin
      if (!$value$plusargs("from_ns=%f", from_ns) || !$value$plusargs("to_ns=%f", to_ns) || to_ns <= from_ns) begin
        $display("POWER ERROR window needs +from_ns and +to_ns");
        $fatal(1);
      end
      #(from_ns);
      $dumpfile(file);
      $dumpvars(1, bench.dut);
      $dumpvars(1, bench.dut.\g_tile[0].u_tile );
      $dumpvars(1, bench.dut.\g_tile[1].u_tile );
      $dumpvars(1, bench.dut.\g_tile[2].u_tile );
      $dumpvars(1, bench.dut.\g_tile[3].u_tile );
      $dumpvars(1, bench.dut.\g_tile[4].u_tile );
      $dumpvars(1, bench.dut.\g_tile[5].u_tile );
      $dumpvars(1, bench.dut.\g_tile[6].u_tile );
      $dumpvars(1, bench.dut.\g_tile[7].u_tile );
      $dumpvars(1, bench.dut.\g_tile[8].u_tile );
      $dumpvars(1, bench.dut.\g_tile[9].u_tile );
      $dumpvars(1, bench.dut.\g_tile[10].u_tile );
      $dumpvars(1, bench.dut.\g_tile[11].u_tile );
      $dumpvars(1, bench.dut.\g_tile[12].u_tile );
      $dumpvars(1, bench.dut.\g_tile[13].u_tile );
      $dumpvars(1, bench.dut.\g_tile[14].u_tile );
      $dumpvars(1, bench.dut.\g_tile[15].u_tile );
      #(to_ns - from_ns);
      $dumpflush;
      $display("POWER WINDOW %s from %0.3f to %0.3f ns", file, from_ns, $realtime);
      $finish;
    end
  end

endmodule
