# The pins stand in the narrow gaps beside bank 1, and global placement drew some port registers up to
# 740 um from them towards their logic (S14: req_data[34] in the west side for a pin in the column gap,
# disp_burst_q[29] 640 um from its input buffer). A register that a port reads or drives alone and that
# lies more than 500 um from its pin is moved below the pin, and the detailed placer finds it a site
# there. Moving every port register, or those beyond 300 um, overflowed global routing through the gaps,
# since their logic stays in the band.
set block [ord::get_db_block]
set core_top [[$block getCoreArea] yMax]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [regexp {^(core_clk|rst_n|scan_)} [$bterm getName]]} {
    continue
  }
  # through the port buffer, if there is one
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {[string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]]} {
      foreach other [[$iterm getInst] getITerms] {
        if {[[$other getMTerm] getSigType] eq "SIGNAL" && [$other getNet] ne "NULL" && [$other getNet] ne $net} {
          lappend nets [$other getNet]
        }
      }
    }
  }
  set registers {}
  foreach port_net $nets {
    foreach iterm [$port_net getITerms] {
      set inst [$iterm getInst]
      if {[$inst findITerm CLK] ne "NULL" && ![string match *lgcp* [[$inst getMaster] getName]]} {
        lappend registers $inst
      }
    }
  }
  if {[llength $registers] != 1} {
    continue
  }
  lassign [$bterm getFirstPinLocation] found x y
  set register [lindex $registers 0]
  lassign [$register getLocation] register_x register_y
  if {abs($register_x - $x) + abs($register_y - $y) > [ord::microns_to_dbu 500.0]} {
    $register setLocation $x [expr {$core_top - [ord::microns_to_dbu 20.0]}]
    incr moved
  }
}
puts "port registers moved below their pins: $moved"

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

# supplies of the port, repair and tie cells added since the grid
global_connect
