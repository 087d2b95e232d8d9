# Constraints read again once the tree stands
# Before the tree at_mean_arrival gives the bare clock. Read now, it refers the port budgets to the
# tree's mean arrival at the registers. The stock flow has unset SDC_FILE by this step, so the
# level's constraints come in under FLOW_SDC.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
