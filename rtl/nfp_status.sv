// Compute-domain STATUS bits and sweep counters
module nfp_status (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        cfg_loaded,
  input  logic        scale_valid,
  input  logic        busy,
  input  logic        draining,
  input  logic        sweep_overflow,
  input  logic        protocol_error,
  input  logic        nocfg_error,
  input  logic        sweep_start,
  input  logic        sweep_done,
  input  logic        j_record,
  input  logic        hold_cycle,
  input  logic [1:0]  error_clear,

  output logic [31:0] status,
  output logic [31:0] sweeps,
  output logic [31:0] j_records,
  output logic [31:0] hold_cycles
);

  logic protocol_error_sticky;
  logic nocfg_error_sticky;

  // sticky errors, a new error wins over a clear in the same cycle
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      protocol_error_sticky <= 1'b0;
      nocfg_error_sticky <= 1'b0;
    end else begin
      protocol_error_sticky <= protocol_error || (protocol_error_sticky && !error_clear[0]);
      nocfg_error_sticky <= nocfg_error || (nocfg_error_sticky && !error_clear[1]);
    end
  end

  // counters, saturating
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sweeps <= '0;
      j_records <= '0;
      hold_cycles <= '0;
    end else begin
      if (sweep_done && (sweeps != '1)) begin
        sweeps <= sweeps + 1'b1;
      end
      if (sweep_start) begin
        j_records <= 32'(j_record);
        hold_cycles <= 32'(hold_cycle);
      end else begin
        if (j_record && (j_records != '1)) begin
          j_records <= j_records + 1'b1;
        end
        if (hold_cycle && (hold_cycles != '1)) begin
          hold_cycles <= hold_cycles + 1'b1;
        end
      end
    end
  end

  assign status = {21'b0, sweep_overflow, nocfg_error_sticky, protocol_error_sticky, 4'b0,
                   draining, busy, scale_valid, cfg_loaded};

endmodule
