# The retire region steers global placement only, so that legalization and repair move its cells freely.
set block [ord::get_db_block]
odb::dbGroup_destroy [$block findGroup retire]
odb::dbRegion_destroy [$block findRegion retire]

source $::env(RFS_FLOW)/common/scan_chains.tcl
source $::env(RFS_FLOW)/common/ties.tcl

# Chain 8 holds the apb flops. Chains 0 to 7 each run through two slice chains, as the RTL links them, and
# then through a share of the core flops to their scan_out port. The slices' scan inputs so stay on the
# scan_in ports, as in the RTL, and only the scan_out ports are rewired.
set apb_names [lsort [lmap inst [all_registers -clock apb_pclk -cells] {[sta::sta_to_db_inst $inst] getName}]]
set apb {}
set core {}
foreach inst [scan_flops] {
  if {[lsearch -exact -sorted $apb_names [$inst getName]] >= 0} {
    lappend apb $inst
  } else {
    lappend core $inst
  }
}
set enable [port_input_net scan_en]

# a chain leaves no synchronizer's first stage for the next segment
proc settle_end {flops} {
  if {[llength $flops] > 1 && [string match *stage1* [[lindex $flops end] getName]]} {
    set flops [lreplace $flops end-1 end [lindex $flops end] [lindex $flops end-1]]
  }
  return $flops
}

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
set parts [split_even [serpentine $core 40.0] 8]
for {set chain 0} {$chain < 8} {incr chain} {
  set members [settle_end [lindex $parts $chain]]
  set slice [[ord::get_db_block] findInst "u_slice[expr {$chain / 2}]"]
  set tail [$slice findITerm "scan_out\[[expr {2 * ($chain % 2) + 1}]\]"]
  stitch_chain $members [$tail getNet] [port_output_load "scan_out\[$chain\]"] $enable
  puts $report "chain $chain top flops [llength $members] after [$slice getName]/[[$tail getMTerm] getName]"
}
set members [settle_end [serpentine $apb 40.0]]
stitch_chain $members [port_input_net "scan_in\[8\]"] [port_output_load "scan_out\[8\]"] $enable
puts $report "chain 8 apb flops [llength $members]"
close $report

source $::env(RFS_FLOW)/common/port_cells.tcl

# supplies of the port, repair and tie cells added since the grid
global_connect
