# port budgets follow the built tree, so the constraints are read again
set ::clock_tree_built 1
source $::env(RFS_SDC)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

# supplies of the tree and repair cells
global_connect
