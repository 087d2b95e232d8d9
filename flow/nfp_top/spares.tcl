# Top spare groups: beside each hub's own registers, its list manager and its candidate FIFOs, and
# beside the ingress, the drain and the register block
set spare_groups {
  ingress  unit u_ingress.
  hub0     own  g_hub[0].u_hub.
  list0    unit g_hub[0].u_hub.u_list.
  fifo0    unit g_hub[0].u_hub.g_fifo
  hub1     own  g_hub[1].u_hub.
  list1    unit g_hub[1].u_hub.u_list.
  fifo1    unit g_hub[1].u_hub.g_fifo
  hub2     own  g_hub[2].u_hub.
  list2    unit g_hub[2].u_hub.u_list.
  fifo2    unit g_hub[2].u_hub.g_fifo
  hub3     own  g_hub[3].u_hub.
  list3    unit g_hub[3].u_hub.u_list.
  fifo3    unit g_hub[3].u_hub.g_fifo
  drain    unit u_drain.
  regs     unit u_regs.
}
