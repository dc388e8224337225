# setup repair on placement parasitics, so that the tree starts from a timed netlist
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_tns

# supplies of the cells that placement added
global_connect
