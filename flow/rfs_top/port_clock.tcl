# Clock arrival at the port registers, balanced on the extracted parasitics of the routed top.
#
# Sign-off holds every register on a port path within 0.5 ns of the mean clock arrival of all the
# clock's registers at each corner. The tree is built on estimated wires, and on the routed T14 the
# return router's data registers, the only port registers behind their clock gate, came out 0.82 ns
# ahead of the mean at the slow corner, where the tree step's estimate had them 0.28 ns ahead. So the
# repair stage, which reads the extraction, measures each gated branch's port registers against the
# mean there, and delays a branch that is more than 0.3 ns early with buffers at its gate's output,
# until it is within 0.1 ns. A gate whose branch is more than 0.3 ns late is moved up its clock buffer
# chain instead, to the net that brings it nearest the mean. Sourced by flow/common/eco.tcl after the
# parasitics are read and before timing repair, which then sees the new clock arrivals.

# data ports: all but the clocks, the resets and the scan controls. The scan inputs and outputs count,
# since the chains' first and last flip-flops are port registers at sign-off too.
set ::rfs_port_clock_skip {core_clk apb_pclk core_rst_n apb_presetn scan_en scan_mode}
set ::rfs_port_clock_early 0.3
set ::rfs_port_clock_target 0.1
set ::rfs_port_clock_corner slow

proc rfs_data_ports {direction} {
  set found {}
  foreach port [get_ports -filter "direction == $direction"] {
    set keep 1
    foreach pattern $::rfs_port_clock_skip {
      if {[string match $pattern [get_full_name $port]]} {
        set keep 0
      }
    }
    if {$keep} {
      lappend found $port
    }
  }
  return $found
}

# full names of the instances that capture from an input port or launch to an output port
proc rfs_port_registers {} {
  set found [dict create]
  set paths [find_timing_paths -from [rfs_data_ports input] -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach path $paths {
    set pin [get_property $path endpoint]
    if {![$pin is_top_level_port]} {
      dict set found [get_full_name [$pin instance]] 1
    }
  }
  # every register that reaches an output, not only the worst one of each
  set paths [find_timing_paths -to [rfs_data_ports output] -path_delay max -group_path_count 100000 \
    -endpoint_path_count 2000 -unique_paths_to_endpoint]
  foreach path $paths {
    set pin [get_property $path startpoint]
    if {![$pin is_top_level_port]} {
      dict set found [get_full_name [$pin instance]] 1
    }
  }
  return [dict keys $found]
}

# the clock gate that a register's clock pin hangs under, through the tree's buffers; empty if none
proc rfs_branch_gate {sta_instance} {
  set instance [sta::sta_to_db_inst $sta_instance]
  set pin [$instance findITerm CLK]
  if {$pin eq "NULL"} {
    return ""
  }
  set net [$pin getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_*lgcp* $master]} {
      return [$driver getName]
    }
    if {![string match sg13g2_buf_* $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# deviation of each gated branch's port registers from the mean, in ns: {gate {count deviation}}
proc rfs_branch_deviations {clock registers} {
  lassign [::clock_arrival::measure $clock] name pins means
  set mean [dict get $means $::rfs_port_clock_corner]
  set wanted [dict create]
  foreach register $registers {
    dict set wanted $register 1
  }
  set sums [dict create]
  dict for {pin corners} $pins {
    if {![dict exists $wanted [get_full_name [$pin instance]]]} {
      continue
    }
    set gate [rfs_branch_gate [$pin instance]]
    set deviation [expr {([dict get $corners $::rfs_port_clock_corner] - $mean) * 1e9}]
    dict lappend sums $gate $deviation
  }
  set found [dict create]
  dict for {gate deviations} $sums {
    dict set found $gate [list [llength $deviations] [expr {[tcl::mathop::+ {*}$deviations] / [llength $deviations]}]]
  }
  return [list [expr {$mean * 1e9}] $found]
}

# arrival at a pin of the database in ns, late rising edge
proc rfs_pin_arrival {iterm} {
  set instance [sta::find_instance [[$iterm getInst] getName]]
  set pin [sta::Instance_find_pin $instance [[$iterm getMTerm] getName]]
  return [get_property $pin arrival_max_rise]
}

# A late gate is moved up its clock buffer chain to the net that brings it nearest the mean, and
# the buffers that then drive nothing are removed.
proc rfs_advance_gate {gate deviation} {
  set block [ord::get_db_block]
  set clock_pin [[$block findInst $gate] findITerm CLK]
  set start [rfs_pin_arrival $clock_pin]
  set net [$clock_pin getNet]
  set best_net $net
  set best_left $deviation
  for {set step 0} {$step < 12} {incr step} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set input [[$driver getInst] findITerm A]
    set net [$input getNet]
    set left [expr {$deviation - ($start - [rfs_pin_arrival $input])}]
    if {abs($left) < abs($best_left)} {
      set best_net $net
      set best_left $left
    }
  }
  set old_net [$clock_pin getNet]
  if {$best_net eq $old_net} {
    return 0
  }
  $clock_pin disconnect
  $clock_pin connect $best_net
  set removed 0
  set net $old_net
  while {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [[lindex [$net getITerms] 0] getInst]
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
  puts [format "port clock: %s moved up its clock chain, %d buffers removed, %+.3f ns expected" $gate $removed $best_left]
  return $removed
}

proc rfs_balance_port_clock {clock} {
  set registers [rfs_port_registers]
  lassign [rfs_branch_deviations $clock $registers] mean branches
  puts "port clock: $clock mean [format %.3f $mean] ns at $::rfs_port_clock_corner, [llength $registers] port registers"
  set block [ord::get_db_block]
  set index 0
  dict for {gate figures} $branches {
    lassign $figures count deviation
    set label [expr {$gate eq "" ? "(no gate)" : $gate}]
    puts [format "port clock: %-45s %3d registers %+.3f ns" $label $count $deviation]
    if {$gate eq ""} {
      continue
    }
    if {$deviation > $::rfs_port_clock_early} {
      rfs_advance_gate $gate $deviation
      continue
    }
    if {$deviation > -$::rfs_port_clock_early} {
      continue
    }
    set instance [$block findInst $gate]
    lassign [$instance getLocation] x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set root [[$instance findITerm GCLK] getNet]
    # one buffer first, to measure its delay on the gate's output
    set name port_clock_delay_${index}
    insert_buffer -buffer_cell sg13g2_buf_4 -net [$root getName] -location $location -buffer_name ${name}_0 -net_name ${name}_0
    set buffer ""
    foreach term [$root getITerms] {
      if {[$term isInputSignal]} {
        set buffer [get_cells [[$term getInst] getName]]
      }
    }
    set step [expr {[get_property [get_pins -of_objects $buffer -filter "direction == output"] arrival_max_rise] -
      [get_property [get_pins -of_objects $buffer -filter "direction == input"] arrival_max_rise]}]
    set stages [expr {int(ceil((-$deviation - $::rfs_port_clock_target) / $step))}]
    for {set stage 1} {$stage < $stages} {incr stage} {
      insert_buffer -buffer_cell sg13g2_buf_4 -net [$root getName] -location $location -buffer_name ${name}_$stage -net_name ${name}_$stage
    }
    puts [format "port clock: %s delayed by %d buffers of %.3f ns" $label $stages $step]
    incr index
  }
  lassign [rfs_branch_deviations $clock $registers] mean branches
  dict for {gate figures} $branches {
    lassign $figures count deviation
    puts [format "port clock after: %-45s %3d registers %+.3f ns" [expr {$gate eq "" ? "(no gate)" : $gate}] $count $deviation]
  }
}

rfs_balance_port_clock core_clk

# The routed top's sign-off reads hold at the return inputs 0.12 to 0.15 ns below this stage's own
# figure (T28, T29), where the routed wires and the register that at_mean_arrival takes as reference
# both differ. The cause was not traced further. T29, repaired against -0.1 ns here, missed the
# constraints' -0.2 ns by 0.121 ns at mret_valid, so the return inputs are repaired against -0.35 ns.
set_input_delay {*}[at_mean_arrival core_clk] -min -0.35 [get_ports {mret_valid mret_data[*] mret_tag[*]}]
