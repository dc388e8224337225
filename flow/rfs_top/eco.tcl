# The top's repair stage. The flow's fill step, which sources this hook, sets no dont-use list, and on
# T16 the repairs there drove two 1.2 mm slice input nets with sg13g2_buf_1 (390 fF at the slow corner
# against its 0.3 pF limit), which the top's list excludes. The slice's list names no cell that its
# repairs would pick, so the slice runs the common stage as it is.
set_dont_use $::env(DONT_USE_CELLS)

# Every gate on a slice output needs a diode beside it (flow/rfs_top/global_route.tcl), but the repairs
# after global routing and in this stage put hold buffers ahead of those gates. On T28 and T30 the
# strict antenna deck failed at two such buffers in the gather (ratios 276 and 248 on Metal3), 120 um
# from the diode of the gate that they feed, and 94 gates on slice outputs of T30 had no diode within
# 20 um. So after this stage's timing repair, each such gate without a diode within 10 um gets one.
# The diodes are placed there, ahead of the new route, since on the routed database their pins short
# the old wires and extraction stops (ODB-0390).
proc guard_slice_outputs {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set reach [ord::microns_to_dbu 10]
  set added 0
  foreach slice [$block getInsts] {
    if {![regexp {^u_slice[0-3]$} [$slice getName]]} {
      continue
    }
    foreach pin [$slice getITerms] {
      set net [$pin getNet]
      if {![$pin isOutputSignal] || $net eq "NULL"} {
        continue
      }
      set diodes {}
      set gates {}
      foreach term [$net getITerms] {
        set inst [$term getInst]
        if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
          lappend diodes [$inst getLocation]
        } elseif {[$term isInputSignal] && ![[$inst getMaster] isBlock]} {
          lappend gates $inst
        }
      }
      foreach gate $gates {
        lassign [$gate getLocation] x y
        set near 0
        foreach location $diodes {
          lassign $location diode_x diode_y
          if {abs($diode_x - $x) + abs($diode_y - $y) <= $reach} {
            set near 1
          }
        }
        if {!$near} {
          set diode [odb::dbInst_create $block $master "antenna_eco_[incr ::eco_diodes]"]
          [$diode findITerm A] connect $net
          $diode setLocation $x $y
          $diode setPlacementStatus PLACED
          lappend diodes [list $x $y]
          incr added
        }
      }
    }
  }
  puts "eco: $added diodes beside gates on slice outputs"
}

# the common stage's timing repair, then the diodes
set ::eco_diodes 0
rename repair_timing rfs_repair_timing
proc repair_timing {args} {
  rfs_repair_timing {*}$args
  guard_slice_outputs
}

source $::env(RFS_FLOW)/common/eco.tcl
