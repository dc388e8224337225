# The tree builder leaves the delay buffers that balance the APB region against the slices' insertion
# delay along the die's north edge over u_slice1, 500 um from a free row, beyond legalization's default
# reach (DPL-0036 in the tree step). Legalization in this step may therefore move a cell 1,200 um across
# and 400 um up or down.
rename detailed_placement detailed_placement_default
proc detailed_placement {args} {
  uplevel 1 [list detailed_placement_default -max_displacement {1200 400} {*}$args]
}

# The tree is estimated on Metal4, where global routing puts the clock nets of the top
# (RFS_CLOCK_LAYERS), and not on the platform's clock wire, which has four times its resistance.
# On the platform's wire the trunk to the slices read 0.5 to 1.1 ns slower than extracted (T20), so
# the tree delayed the top's registers against slices that came out early.
foreach corner $::env(CORNERS) {
  set_wire_rc -clock -corner $corner -layer Metal4
}
