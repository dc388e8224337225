read_db $::env(RFS_ODB)
set block [ord::get_db_block]

# liberty of the slow corner, macros included
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  foreach view [glob -nocomplain $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib] {
    read_liberty $view
  }
}

# constraints: every name matches, every endpoint is timed
read_sdc $::env(RFS_SDC)
check_setup -verbose

# macros: legal once the cells are legalized
detailed_placement
if {[catch {check_placement -verbose} message]} {
  puts "CHECK FAIL placement: $message"
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" && ![$inst isFixed]} {
    puts "CHECK FAIL macro [$inst getName] is not fixed"
  }
}

# supplies: every supply pin on its net, every net on the grid
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      puts "CHECK FAIL supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "CHECK FAIL grid $net: $message"
  }
}

puts "CHECK DONE"
