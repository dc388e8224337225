proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# serpentine through horizontal bands, so that each link is short
proc serpentine {flops band} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {$y / [ord::microns_to_dbu $band]}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] [$inst getName] $inst]
  }
  set keyed [lsort -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap item $keyed {lindex $item 3}]
}

# split an ordered list into parts whose lengths differ by one at most
proc split_even {items parts} {
  set result {}
  set start 0
  for {set part 0} {$part < $parts} {incr part} {
    set end [expr {($part + 1) * [llength $items] / $parts}]
    lappend result [lrange $items $start [expr {$end - 1}]]
    set start $end
  }
  return $result
}

# A scan port that the RTL leaves unread or tied has no port buffer yet, so it gets one beside its pin.
proc port_buffer {bterm} {
  set block [ord::get_db_block]
  set name [regsub -all {[\[\]]} [$bterm getName] _]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "${name}port_buffer"]
  lassign [$bterm getFirstPinLocation] found x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# the net that carries an input port past its port buffer
proc port_input_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return [[$inst findITerm X] getNet]
    }
  }
  if {[llength $loads] == 0} {
    set inst [port_buffer $bterm]
    [$inst findITerm A] connect $net
    set buffered [odb::dbNet_create $block "${name}_buffered"]
    [$inst findITerm X] connect $buffered
    return $buffered
  }
  return $net
}

# the pin that an output port is driven through: its port buffer's input
proc port_output_load {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        return [$inst findITerm A]
      }
    }
  }
  set inst [port_buffer $bterm]
  set port_net [odb::dbNet_create $block "${name}_port"]
  $bterm disconnect
  $bterm connect $port_net
  [$inst findITerm X] connect $port_net
  if {$net ne "NULL"} {
    [$inst findITerm A] connect $net
  }
  return [$inst findITerm A]
}

# remove tie cells and buffers that a rewired pin left driving nothing
proc drop_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq ""} {
      return
    }
    set inst [$driver getInst]
    set input "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

# chain flops from the head net to the load, enables on one net
proc stitch_chain {flops head load enable} {
  set block [ord::get_db_block]
  set net $head
  foreach inst $flops {
    [$inst findITerm SCD] connect $net
    [$inst findITerm SCE] connect $enable
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
      $q connect $net
    }
  }
  set old [$load getNet]
  $load disconnect
  $load connect $net
  drop_unloaded $old
}
