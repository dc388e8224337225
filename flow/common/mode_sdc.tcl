source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set level $::env(DESIGN_NAME)
set views $::env(RFS_VIEWS)
set mode $::env(RFS_MODE)

foreach corner $::env(CORNERS) {
  read_spef -corner $corner $views/${level}_$corner.spef
}

# The port budgets count from the register nearest the mean clock arrival at every corner loaded,
# and write_sdc names that register's clock pin.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
source $::env(RFS_MODE_SDC)
write_sdc -no_timestamp $views/${level}_$mode.sdc
