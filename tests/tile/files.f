rtl/nfp_pkg.sv
rtl/nfp_kernel_pkg.sv
rtl/nfp_kernel_rom.sv
rtl/nfp_clock_gate.sv
rtl/nfp_fp_round.sv
rtl/nfp_fp_multiply.sv
rtl/nfp_fp_add.sv
rtl/nfp_fp_from_integer.sv
rtl/nfp_fp_to_fix.sv
rtl/nfp_tile_control.sv
rtl/nfp_tile_j_operand.sv
rtl/nfp_tile_slots.sv
rtl/nfp_tile_pair.sv
rtl/nfp_tile_difference.sv
rtl/nfp_tile_product.sv
rtl/nfp_tile_sum.sv
rtl/nfp_tile_neighbor.sv
rtl/nfp_tile_kernel.sv
rtl/nfp_tile_mass.sv
rtl/nfp_tile_operand_file.sv
rtl/nfp_tile_force.sv
rtl/nfp_tile_accumulator.sv
rtl/nfp_tile.sv
