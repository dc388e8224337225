# Timing repair on extracted parasitics of the routed design, before fill. The estimates that steer
# repair up to global routing missed hold at a few SRAM data pins by up to 0.05 ns at the slow corner.
set ::clock_tree_built 1
source $::env(RFS_SDC)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X

# The rules are nominal, and sign-off takes their capacitance times 1.12 at the slow corner and 0.88
# at the fast one, so each scene reads a SPEF scaled to match.
proc extract_for_timing {} {
  # Nets that the repairs change lose their extracted parasitics and are timed without wire
  # (EST-0027). A level that sets RFS_ECO_ESTIMATE_EDITS has them estimated from placement instead.
  if {[info exists ::env(RFS_ECO_ESTIMATE_EDITS)]} {
    estimate_parasitics -placement
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  adjust_rc -cc_factor 1.12 -gndc_factor 1.12
  write_spef $::env(RESULTS_DIR)/5_eco_slow.spef
  # adjust_rc scales the extracted values, not the last adjusted ones
  adjust_rc -cc_factor 0.88 -gndc_factor 0.88
  write_spef $::env(RESULTS_DIR)/5_eco_fast.spef
  read_spef -corner slow $::env(RESULTS_DIR)/5_eco_slow.spef
  read_spef -corner fast $::env(RESULTS_DIR)/5_eco_fast.spef
  report_worst_slack -max
  report_worst_slack -min
}
extract_for_timing

set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# a level's own clock changes, on the extracted arrivals, ahead of the repairs that follow them
if {[info exists ::env(RFS_ECO_CLOCK_TCL)]} {
  source $::env(RFS_ECO_CLOCK_TCL)
}

# margins for the new route that follows
repair_design -cap_margin 20 -slew_margin 20

# a level's own sizing of the repaired netlist, ahead of the timing repair so that hold sees it
if {[info procs ::rfs_eco_after_repair] ne ""} {
  ::rfs_eco_after_repair
}
set setup_margin 0.15
if {[info exists ::env(RFS_ECO_SETUP_MARGIN)]} {
  set setup_margin $::env(RFS_ECO_SETUP_MARGIN)
}
set hold_margin 0.05
if {[info exists ::env(RFS_ECO_HOLD_MARGIN)]} {
  set hold_margin $::env(RFS_ECO_HOLD_MARGIN)
}
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin -repair_tns 100
detailed_placement
check_placement
puts "eco: [expr {[llength [$block getInsts]] - $cells_before}] cells added"

# The router reads back its own pin access to SRAM and port pins as non-orthogonal wires (DRT-1010),
# and an incremental route over the old wires did not converge, so the design is routed again.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
source $::env(RFS_FLOW)/common/global_route.tcl
global_route -congestion_iterations 30
repair_antennas -ratio_margin 30
set arguments [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1]
if {[info exists ::env(OR_SEED)]} {
  lappend arguments -or_seed $::env(OR_SEED)
}
detailed_route {*}$arguments

# antenna repair on the detailed wires, as the flow's own route step does
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$arguments
}
if {[check_antennas]} {
  utl::warn FLW 910 "antenna violations remain after repair"
}
global_connect
