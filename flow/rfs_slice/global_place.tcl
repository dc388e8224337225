source $::env(RFS_FLOW)/common/scan_chains.tcl
source $::env(RFS_FLOW)/common/ties.tcl

# four chains, each a contiguous stretch of a serpentine through the placed flops
set flops [serpentine [scan_flops] 40.0]
set enable [port_input_net scan_en]
set chains [split_even $flops 4]

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
for {set chain 0} {$chain < 4} {incr chain} {
  set members [lindex $chains $chain]
  stitch_chain $members [port_input_net "scan_in\[$chain\]"] [port_output_load "scan_out\[$chain\]"] $enable
  puts $report "chain $chain length [llength $members] first [[lindex $members 0] getName] last [[lindex $members end] getName]"
}
close $report

source $::env(RFS_FLOW)/common/port_cells.tcl

# supplies of the port, repair and tie cells added since the grid
global_connect

# the column gap's partial blockages served global placement only
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0.0} {
    odb::dbBlockage_destroy $blockage
  }
}
