# Tile spare groups: one among each unit along the data flow, and two between the bit-slice columns
set spare_groups {
  j_operand     unit u_j_operand.
  slots         unit u_slots.
  difference    unit u_difference.
  pair          unit u_pair.
  kernel        unit u_kernel.
  mass          unit u_mass.
  product       unit u_product.
  sum           unit u_sum.
  operand_file  unit u_operand_file.
  force         unit u_force.
  accumulator   unit u_accumulator.
  control       unit u_control.
  slices_left   gap  0.3
  slices_right  gap  0.7
}

# the spare flops between the columns share the accumulator's clock
set spare_gap_clock_unit u_accumulator.
