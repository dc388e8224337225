# Setup repair on placement parasitics, so that the tree starts from a timed netlist. Repair stops
# at 0.15 ns of margin, since without it the pick loop was left a few picoseconds short.
estimate_parasitics -placement
repair_timing_helper -setup -setup_margin 0.15
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_tns

# supplies of the cells that placement added
global_connect
