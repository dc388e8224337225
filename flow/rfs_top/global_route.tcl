# The router's antenna check sees no gate behind a slice input. It is given one, so that the repairs
# after routing count the top's wire against it. Every slice input drives one gate, the smallest of them
# an sg13g2_dlygate4sd3_1 input of 0.1092 um2.
set tech [[ord::get_db] getTech]
set slice_master [[ord::get_db] findMaster rfs_slice]
set gate_pins 0
foreach mterm [$slice_master getMTerms] {
  if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" && ![$mterm hasDefaultAntennaModel]} {
    [$mterm createDefaultAntennaModel] addGateAreaEntry 0.1092 [$tech findLayer Metal1]
    incr gate_pins
  }
}
puts "antenna gate areas at slice pins: $gate_pins"

# The slice's abstract carries no antenna figures, so a net that crosses its edge can break the antenna
# rule in the GDS while the router's own check passes. Each such net gets a diode: beside the slice pin
# for a net that the slice reads, and beside each gate input for a net that the slice drives.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0

proc place_diode {block master net x y} {
  upvar diodes diodes
  set inst [odb::dbInst_create $block $master "antenna_slice_$diodes"]
  [$inst findITerm A] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr diodes
}

foreach slice [$block getInsts] {
  if {![regexp {^u_slice[0-3]$} [$slice getName]]} {
    continue
  }
  foreach pin [$slice getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$pin isInputSignal]} {
      lassign [$pin getAvgXY] found x y
      place_diode $block $diode_master $net $x $y
    } elseif {[$pin isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          lassign [[$load getInst] getLocation] x y
          place_diode $block $diode_master $net $x $y
        }
      }
    }
  }
}
puts "antenna diodes at slice nets: $diodes"

detailed_placement
global_connect

source $::env(RFS_FLOW)/common/global_route.tcl
