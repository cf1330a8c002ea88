cells_added 2
flops_added 1
reconnections 1
cells_removed 0
