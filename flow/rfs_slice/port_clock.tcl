source $::env(RFS_FLOW)/common/clock_sinks.tcl

# A leaf of the slice's tree spans about 100 um. In S19 legalization left one gated leaf's buffer 200 to
# 390 um from its six registers, whose clock slew reached 275.68 ps at the typical corner against 150.
buffer_far_clock_sinks 250

# port input buffers whose net reaches more than 400 um
set resized 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^input[0-9]+$} [$inst getName]] || [[$inst getMaster] getName] ne "sg13g2_buf_1"} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  set left 1e12
  set right -1e12
  set bottom 1e12
  set top -1e12
  foreach term [$net getITerms] {
    lassign [$term getAvgXY] found x y
    set left [expr {min($left, $x)}]
    set right [expr {max($right, $x)}]
    set bottom [expr {min($bottom, $y)}]
    set top [expr {max($top, $y)}]
  }
  if {[ord::dbu_to_microns [expr {$right - $left + $top - $bottom}]] > 400.0} {
    replace_cell [$inst getName] sg13g2_buf_4
    incr resized
  }
}
puts "port input buffers resized for long nets: $resized"

# port output registers whose net to the output buffer reaches more than 400 um (S15: req_data[7]
# drove 327.6 fF)
proc net_span {net} {
  set xs {}
  set ys {}
  foreach term [$net getITerms] {
    lassign [$term getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [ord::dbu_to_microns [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]]
}

set resized 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  foreach term [$net getITerms] {
    if {![$term isOutputSignal] || ![string match sg13g2_buf* [[[$term getInst] getMaster] getName]]} {
      continue
    }
    set inner [[[$term getInst] findITerm A] getNet]
    foreach source [$inner getITerms] {
      set register [$source getInst]
      if {[$source isOutputSignal] && [[$register getMaster] getName] eq "sg13g2_sdfrbpq_1" && [net_span $inner] > 400.0} {
        replace_cell [$register getName] sg13g2_sdfrbpq_2
        incr resized
      }
    }
  }
}
puts "port output registers resized for long nets: $resized"

# The new route after these repairs can take a long net far from its first path (S15: a repair buffer's
# net to req_data[41] went from 117 fF in the first route to 329 fF at sign-off), so every driver of a
# 300 fF cell on a net that reaches more than 500 um is given the next size up. An SRAM input allows only
# 0.595 ns of slew, which an sg13g2_buf_1 missed on a 475 um net in S16, so for nets to an SRAM the
# reach is 150 um. This runs after the eco stage's design repair, which adds buffers of its own, and
# before its timing repair, since sizing up a driver after hold repair left two SRAM inputs 0.01 ns short
# of hold in S17. In S21 an sg13g2_buf_2 of placement repair drove a 330 um net to an SRAM data input
# with 0.756 ns, so it is sized up too.
proc ::rfs_eco_after_repair {} {
  set stronger {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_inv_1 sg13g2_inv_2 sg13g2_nand2_1 sg13g2_nand2_2
    sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_dfrbpq_1 sg13g2_dfrbpq_2}
  set resized 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $stronger $master] || [regexp {^clk} [$inst getName]] || [$inst isDoNotTouch]} {
      continue
    }
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {![$term isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set reach 500.0
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [[[$load getInst] getMaster] isBlock]} {
          set reach 150.0
        }
      }
      if {[net_span $net] > $reach} {
        replace_cell [$inst getName] [dict get $stronger $master]
        incr resized
        break
      }
    }
  }
  puts "drivers resized for long nets: $resized"
}
