{
  "top": "nfp_tile",
  "files": [
    "rtl/nfp_pkg.sv",
    "rtl/nfp_kernel_pkg.sv",
    "rtl/nfp_kernel_rom.sv",
    "rtl/nfp_fp_add.sv",
    "rtl/nfp_fp_from_integer.sv",
    "rtl/nfp_fp_multiply.sv",
    "rtl/nfp_fp_round.sv",
    "rtl/nfp_fp_to_fix.sv",
    "rtl/nfp_tile.sv",
    "rtl/nfp_tile_accumulator.sv",
    "rtl/nfp_tile_control.sv",
    "rtl/nfp_tile_difference.sv",
    "rtl/nfp_tile_force.sv",
    "rtl/nfp_tile_j_operand.sv",
    "rtl/nfp_tile_kernel.sv",
    "rtl/nfp_tile_mass.sv",
    "rtl/nfp_tile_neighbor.sv",
    "rtl/nfp_tile_operand_file.sv",
    "rtl/nfp_tile_pair.sv",
    "rtl/nfp_tile_product.sv",
    "rtl/nfp_tile_slots.sv",
    "rtl/nfp_tile_sum.sv",
    "rtl/nfp_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "nfp_tb",
    "files": [
      "rtl/nfp_cand_fifo.sv",
      "rtl/nfp_crossing_core.sv",
      "rtl/nfp_drain.sv",
      "rtl/nfp_hub.sv",
      "rtl/nfp_ingress.sv",
      "rtl/nfp_list_manager.sv",
      "rtl/nfp_regs.sv",
      "rtl/nfp_reset_stage.sv",
      "rtl/nfp_shared_sram.sv",
      "rtl/nfp_sram.sv",
      "rtl/nfp_status.sv",
      "rtl/nfp_sync.sv",
      "rtl/nfp_top.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/models/ICGx1_ASAP7_75t_L.sv",
      "tb/nfp_tb_pkg.sv",
      "tb/nfp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.g_tile[0].u_tile",
    "plusargs": [
      "+test=workload",
      "+test=cases",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=clustered",
      "+test=protocol",
      "+test=registers +seed=3",
      "+test=reset_core +seed=4 +verilator+rand+reset+2 +verilator+seed+4",
      "+test=reset_reg +seed=5 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=reset_both +seed=6 +verilator+rand+reset+2 +verilator+seed+6",
      "+test=crossing_core +seed=7",
      "+test=crossing_reg +seed=8"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/nfp_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/nfp_tile_1100/config.mk",
    "sdc": [
      "constraints/nfp_tile_1100/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sweep_pairs_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
