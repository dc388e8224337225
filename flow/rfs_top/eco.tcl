# The top's repair stage. The flow's fill step, which sources this hook, sets no dont-use list, and on
# T16 the repairs there drove two 1.2 mm slice input nets with sg13g2_buf_1 (390 fF at the slow corner
# against its 0.3 pF limit), which the top's list excludes. The slice's list names no cell that its
# repairs would pick, so the slice runs the common stage as it is.
set_dont_use $::env(DONT_USE_CELLS)
source $::env(RFS_FLOW)/common/eco.tcl
