# A cell pin's gate and diffusion areas are the largest of its LEF entries, as OpenROAD's antenna
# checker takes them, and a port's figures are their sums over its net.

proc antenna_add {name layer area} {
  upvar $name areas
  if {[dict exists $areas $layer]} {
    set area [expr {[dict get $areas $layer] + $area}]
  }
  dict set areas $layer $area
}

# gate, diffusion and partial areas of every cell pin that the LEFs give, by "master/pin"
proc antenna_cell_figures {lefs} {
  set figures [dict create]
  foreach lef $lefs {
    set stream [open $lef]
    set master ""
    set pin ""
    foreach line [split [read $stream] "\n"] {
      set words [regexp -all -inline {\S+} $line]
      switch -- [lindex $words 0] {
        MACRO {
          set master [lindex $words 1]
        }
        PIN {
          set pin $master/[lindex $words 1]
          dict set figures $pin {gate 0.0 diff 0.0 metal {} cut {}}
        }
        ANTENNAGATEAREA - ANTENNADIFFAREA {
          if {$pin eq ""} {
            continue
          }
          set key [expr {[lindex $words 0] eq "ANTENNAGATEAREA" ? "gate" : "diff"}]
          set value [lindex $words 1]
          if {$value > [dict get $figures $pin $key]} {
            dict set figures $pin $key $value
          }
        }
        ANTENNAPARTIALMETALAREA - ANTENNAPARTIALCUTAREA {
          if {$pin eq "" || [lindex $words 2] ne "LAYER"} {
            continue
          }
          set key [expr {[lindex $words 0] eq "ANTENNAPARTIALMETALAREA" ? "metal" : "cut"}]
          set areas [dict get $figures $pin $key]
          antenna_add areas [lindex $words 3] [lindex $words 1]
          dict set figures $pin $key $areas
        }
        END {
          if {$pin ne "" && [lindex $words 1] eq [lindex [split $pin /] end]} {
            set pin ""
          }
        }
      }
    }
    close $stream
  }
  return $figures
}

# area covered by a list of rectangles {x0 y0 x1 y1}, overlaps counted once
proc antenna_union_area {rects} {
  set edges {}
  foreach rect $rects {
    lappend edges [lindex $rect 0] [lindex $rect 2]
  }
  set edges [lsort -integer -unique $edges]
  set area 0
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set spans {}
    foreach rect $rects {
      lassign $rect x0 y0 x1 y1
      if {$x0 <= $left && $x1 >= $right} {
        lappend spans [list $y0 $y1]
      }
    }
    set covered 0
    set top ""
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span y0 y1
      if {$top eq "" || $y0 > $top} {
        incr covered [expr {$y1 - $y0}]
        set top $y1
      } elseif {$y1 > $top} {
        incr covered [expr {$y1 - $top}]
        set top $y1
      }
    }
    incr area [expr {$covered * ($right - $left)}]
  }
  return $area
}

# routed metal and cut area of a net by layer, in um2
proc antenna_wire_areas {net} {
  set metal {}
  set cut {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return [list $metal $cut]
  }
  set rects [dict create]
  set cut_area [dict create]
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} {
        dict lappend rects [[$shape getTechLayer] getName] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set frame [$via getBBox]
      set dx [expr {[$shape xMin] - [$frame xMin]}]
      set dy [expr {[$shape yMin] - [$frame yMin]}]
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] eq "CUT"} {
          dict incr cut_area [$layer getName] [expr {[$box getDX] * [$box getDY]}]
        } else {
          dict lappend rects [$layer getName] [list [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
            [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
        }
      }
    }
  }
  set scale [expr {double([[$net getBlock] getDbUnitsPerMicron]) ** 2}]
  dict for {layer boxes} $rects {
    dict set metal $layer [expr {[antenna_union_area $boxes] / $scale}]
  }
  dict for {layer area} $cut_area {
    dict set cut $layer [expr {$area / $scale}]
  }
  return [list $metal $cut]
}

# figures of one port: its net's wires, and the cell pins on the net with their own partial areas
proc antenna_port_figures {bterm cells} {
  set net [$bterm getNet]
  set figures [dict create gate 0.0 diff 0.0 metal {} cut {}]
  if {$net eq "NULL"} {
    return $figures
  }
  lassign [antenna_wire_areas $net] metal cut
  foreach iterm [$net getITerms] {
    set mterm [$iterm getMTerm]
    set pin [[$mterm getMaster] getName]/[$mterm getName]
    if {![dict exists $cells $pin]} {
      continue
    }
    set cell [dict get $cells $pin]
    dict set figures gate [expr {[dict get $figures gate] + [dict get $cell gate]}]
    dict set figures diff [expr {[dict get $figures diff] + [dict get $cell diff]}]
    dict for {layer area} [dict get $cell metal] {
      antenna_add metal $layer $area
    }
    dict for {layer area} [dict get $cell cut] {
      antenna_add cut $layer $area
    }
  }
  dict set figures metal $metal
  dict set figures cut $cut
  return $figures
}
