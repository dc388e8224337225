set model [expr {[info exists ::env(RFS_PORT_VIEW)] && $::env(RFS_PORT_VIEW) ne ""}]

# With RFS_PORT_SLEWS, the slews of a flat run's ports.txt, every input is driven by a ramp at that
# slew instead of its driving cell, which leaves out the view's lumped pin.
set ramp [expr {[info exists ::env(RFS_PORT_SLEWS)] && $::env(RFS_PORT_SLEWS) ne ""}]
if {$ramp} {
  proc set_driving_cell {args} {}
}

if {!$model} {
  source [file join [file dirname [info script]] timing_session.tcl]
} else {
  set level $::env(RFS_LEVEL)
  set mode $::env(RFS_MODE)
  set corner $::env(RFS_CORNER)
  set out $::env(RFS_OUT)
  file mkdir $out

  # the level's Liberty view in a wrapper with the level's own ports
  set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
  read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib
  read_liberty $::env(RFS_PORT_VIEW)
  set stream [open $::env(RFS_PORT_NETLIST)]
  set declarations {}
  set names {}
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
      lappend declarations "  $direction $range$name;"
      lappend names $name
    }
  }
  close $stream
  set wrapper [file join $out wrapper.v]
  set stream [open $wrapper w]
  puts $stream "module ${level}_view ([join $names {, }]);"
  puts $stream [join $declarations "\n"]
  puts $stream "  $level u_view ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
  puts $stream "endmodule"
  close $stream
  read_verilog $wrapper
  link_design ${level}_view
  if {[get_property [get_cells u_view] ref_name] ne $level || [sta::Instance_liberty_cell [get_cells u_view]] eq "NULL"} {
    puts "FAIL $level has no Liberty view in [file tail $::env(RFS_PORT_VIEW)]"
    exit 1
  }

  set ::env(SIGNOFF_MODE) $mode
  set ::env(SIGNOFF_CORNER) $cell_corner
  set ::env(SIGNOFF_ROLE) [dict get {slow slow typ typical fast fast} $corner]
  set ::clock_tree_built 1
  source $::env(RFS_SDC)
  set_propagated_clock [all_clocks]
}

# Reset ports are asynchronous inputs. Their view has no arc, and the flat run holds their delay to
# every pin that they reach against the bound that the chip is given.
set resets [dict create]
if {[info exists ::env(RFS_PORT_RESETS)]} {
  foreach entry $::env(RFS_PORT_RESETS) {
    lassign [split $entry =] name bound
    dict set resets $name $bound
  }
}

# Port budgets count from a register's clock arrival, which the view does not have, so its port delays
# count from the clock pin. The view's slacks are moved by the difference between the arrival that the
# reference run recorded and the arrival at the view's clock pin, late for setup and early for hold.
set reference [dict create]
set reset_reference [dict create]
set arrivals [dict create]
if {[info exists ::env(RFS_PORT_REFERENCE)] && $::env(RFS_PORT_REFERENCE) ne ""} {
  set stream [open $::env(RFS_PORT_REFERENCE)]
  foreach line [split [read $stream] "\n"] {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      arrival { dict set arrivals [lindex $words 1] [lrange $words 2 3] }
      port { dict set reference [lindex $words 1],[lindex $words 3] [lindex $words 4] }
      reset { dict set reset_reference [lindex $words 1] [lindex $words 2] }
      slew {}
      "" {}
      default {
        puts "FAIL line not understood in $::env(RFS_PORT_REFERENCE): $line"
        exit 1
      }
    }
  }
  close $stream
  if {![dict size $reference]} {
    puts "FAIL no port slacks in $::env(RFS_PORT_REFERENCE)"
    exit 1
  }
}

set lines {}

# slews that the driving cells give the inputs in the flat run
if {!$model} {
  foreach port [all_inputs] {
    lappend lines "slew [get_full_name $port] [get_property $port slew_max_rise] [get_property $port slew_max_fall]"
  }
}
if {$ramp} {
  set stream [open $::env(RFS_PORT_SLEWS)]
  foreach line [split [read $stream] "\n"] {
    if {[lindex $line 0] eq "slew"} {
      lassign $line - name rise fall
      set_input_transition -rise $rise [get_ports $name]
      set_input_transition -fall $fall [get_ports $name]
    }
  }
  close $stream
}

if {!$model} {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock label
    set pin $::clock_arrival::chosen($key)
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    dict set arrivals $clock [list $late $early]
    lappend lines "arrival $clock $late $early $label"
  }
}

# Reset ports: the largest delay from the pin over its hundred worst paths in the flat run, and no
# clocked arc in the view, since such an arc holds the clock latency to the register at its end.
set reset_flat [dict create]
set reset_view [dict create]
dict for {name bound} $resets {
  set port [get_ports -quiet $name]
  if {$port eq ""} {
    puts "FAIL reset $name is no port of $level"
    exit 1
  }
  set ends [find_timing_paths -from $port -path_delay max -group_path_count 100 -endpoint_path_count 1 -unconstrained]
  if {$model} {
    set arcs 0
    foreach end $ends {
      set clock [get_property $end endpoint_clock]
      if {$clock ne "NULL" && $clock ne ""} {
        incr arcs
      }
    }
    dict set reset_view $name $arcs
    continue
  }
  if {![llength $ends]} {
    puts "FAIL reset $name reaches no timed pin"
    exit 1
  }
  set delay 0
  foreach end $ends {
    set points [get_property $end points]
    set delay [expr {max($delay, [get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival])}]
  }
  dict set reset_flat $name $delay
  lappend lines [format "reset %s %.4f" $name $delay]
}

# worst slack of the paths from each input and to each output
set slacks [dict create]
foreach direction {input output} {
  set ports [expr {$direction eq "input" ? [all_inputs] : [all_outputs]}]
  foreach port $ports {
    set name [get_full_name $port]
    if {[llength [get_clocks -quiet $name]] || [dict exists $resets $name]} {
      continue
    }
    foreach check {setup hold} delay {max min} {
      set side [expr {$direction eq "input" ? "-from" : "-to"}]
      set ends [find_timing_paths $side $port -path_delay $delay -group_path_count 1 -sort_by_slack]
      if {![llength $ends]} {
        continue
      }
      set end [lindex $ends 0]
      set slack [get_property $end slack]
      if {![string is double -strict $slack]} {
        continue
      }
      # a bounded path from an asynchronous input counts from no clock
      set clock [get_property $end [expr {$direction eq "input" ? "startpoint_clock" : "endpoint_clock"}]]
      set clock [expr {$clock eq "NULL" || $clock eq "" ? "none" : [get_full_name $clock]}]
      if {$model && $clock ne "none"} {
        if {![dict exists $arrivals $clock]} {
          puts "FAIL no reference arrival for $clock"
          exit 1
        }
        set pin [get_pins u_view/[get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]]
        lassign [dict get $arrivals $clock] late early
        set late [expr {$late - [get_property $pin arrival_max_rise]}]
        set early [expr {$early - [get_property $pin arrival_min_rise]}]
        set shift [dict get [dict create input,setup [expr {-$late}] input,hold $early output,setup $late output,hold [expr {-$early}]] \
          $direction,$check]
        set slack [expr {$slack + $shift}]
      }
      dict set slacks $name,$check $slack
      lappend lines [format "port %s %s %s %.4f %s" $name $direction $check $slack $clock]
    }
  }
}
set stream [open [file join $out ports.txt] w]
puts $stream [join $lines "\n"]
close $stream
puts "[dict size $slacks] port checks written to [file join $out ports.txt]"

set label "ports $level $mode $corner"
set summary [open [file join $out summary.txt] w]
set failures 0
dict for {name bound} $resets {
  if {!$model} {
    set delay [dict get $reset_flat $name]
    set verdict [expr {$delay > $bound ? "FAIL" : "PASS"}]
    puts $summary [format "%s reset      %s delay %.3f bound %.3f %s" $label $name $delay $bound $verdict]
  } elseif {![dict exists $reset_reference $name]} {
    set verdict FAIL
    puts $summary "$label reset      $name has no flat delay in the reference FAIL"
  } else {
    set arcs [dict get $reset_view $name]
    set verdict [expr {$arcs ? "FAIL" : "PASS"}]
    puts $summary [format "%s reset      %s %s, flat delay %.3f bound %.3f %s" $label $name \
      [expr {$arcs ? "has $arcs clocked arc(s) in the view" : "has no arc in the view"}] [dict get $reset_reference $name] $bound $verdict]
  }
  if {$verdict eq "FAIL"} {
    incr failures
  }
}
if {![dict size $reference]} {
  puts $summary "$label [dict size $slacks] checks, reference"
  close $summary
  exit [expr {$failures ? 1 : 0}]
}

# differences from the reference, by interface
set tolerance $::env(RFS_PORT_TOLERANCE)
set groups [dict create]
dict for {key slack} $slacks {
  lassign [split $key ,] name check
  set group "[lindex [split $name _] 0] $check"
  if {![dict exists $reference $key]} {
    dict lappend groups $group [list $name only_here $slack]
    continue
  }
  dict lappend groups $group [list $name [expr {$slack - [dict get $reference $key]}] $slack [dict get $reference $key]]
}
dict for {key slack} $reference {
  if {![dict exists $slacks $key] && ![dict exists $resets [lindex [split $key ,] 0]]} {
    lassign [split $key ,] name check
    puts $summary "$label FAIL $name $check is timed in the reference and not here"
    incr failures
  }
}
foreach group [lsort [dict keys $groups]] {
  set entries [dict get $groups $group]
  set compared [lsearch -all -inline -not -index 1 $entries only_here]
  set only [expr {[llength $entries] - [llength $compared]}]
  if {![llength $compared]} {
    puts $summary [format "%s %-10s %4d checks only here" $label $group $only]
    continue
  }
  set worst_here [tcl::mathfunc::min {*}[lmap entry $compared {lindex $entry 2}]]
  set worst_reference [tcl::mathfunc::min {*}[lmap entry $compared {lindex $entry 3}]]
  set sorted [lsort -real -index 1 $compared]
  lassign [lindex $sorted 0] low_port low
  lassign [lindex $sorted end] high_port high
  set verdict [expr {$high > $tolerance ? "FAIL" : "PASS"}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  puts $summary [format "%s %-10s %4d checks worst %7.3f reference %7.3f difference %7.3f (%s) to %7.3f (%s)%s %s" $label $group \
    [llength $compared] $worst_here $worst_reference $low $low_port $high $high_port \
    [expr {$only ? ", $only only here" : ""}] $verdict]
}
close $summary
exit [expr {$failures ? 1 : 0}]
