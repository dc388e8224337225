source $::env(RFS_FLOW)/common/pin_antenna.tcl

# The slice's abstract gives each pin the gate and diffusion area behind it and the metal that its net
# already has inside the slice. The router's check reads the gate and diffusion areas but no partial
# metal area, so the slice's own metal is taken off each input's gate area at the ratio limit, as for
# the SRAM pins, unless that leaves less than a tenth of the gate.
set slice_master [[ord::get_db] findMaster rfs_slice]
set slice_lef [lsearch -inline -glob $::env(ADDITIONAL_LEFS) */rfs_slice.lef]
if {$slice_lef eq ""} {
  utl::error FLW 921 "no rfs_slice.lef among ADDITIONAL_LEFS"
}
set slice_pins [antenna_cell_figures [list $slice_lef]]
set figured 0
dict for {pin figures} $slice_pins {
  if {[dict get $figures gate] > 0} {
    incr figured
  }
}
if {!$figured} {
  utl::error FLW 922 "$slice_lef carries no antenna figures"
}
set ratio_limit 200.0
set gate_pins 0
set guarded {}
foreach mterm [$slice_master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL" || ![dict exists $slice_pins rfs_slice/[$mterm getName]]} {
    continue
  }
  set figures [dict get $slice_pins rfs_slice/[$mterm getName]]
  set gate [dict get $figures gate]
  set inside 0.0
  foreach area [dict values [dict get $figures metal]] {
    set inside [expr {$inside + $area}]
  }
  if {$gate == 0 && [dict get $figures diff] == 0} {
    continue
  }
  lappend guarded [$mterm getName]
  if {[$mterm getIoType] ne "INPUT" || [dict get $figures diff] > 0} {
    continue
  }
  set area [expr {$gate - $inside / $ratio_limit}]
  if {$area < 0.1 * $gate} {
    continue
  }
  set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
  [$mterm createDefaultAntennaModel] addGateAreaEntry $area $layer
  incr gate_pins
}
puts "antenna gate areas reduced at slice pins: $gate_pins"
puts "slice pins that keep a diode: [llength $guarded]"

# Every slice net that reaches a gate or diffusion inside the slice keeps its diodes: beside the slice
# pin for a net that the slice reads, and beside each gate input for a net that the slice drives. The
# router's check credits a pin's diffusion to the top's wire on every layer, where the strict deck only
# counts the slice's driver or diode as joined through the slice's own wiring, and the repair's diodes
# are legalized outside the slice's keep-out. Scratch routes of T25's tree without these diodes failed
# the strict deck at gates that slice outputs drive, and the repair did not clear seven slice inputs.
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
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$pin getMTerm] getName] ni $guarded} {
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

if {$diodes} {
  detailed_placement
  global_connect
}

source $::env(RFS_FLOW)/common/global_route.tcl
