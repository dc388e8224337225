source [file join [file dirname [info script]] timing_session.tcl]

set label "clock-slew $level $mode $corner"
set failures 0

# Liberty limits by cell and pin, with each library's default for pins that give none
set pin_limits [dict create]
set default_limits [dict create]
foreach library $libraries {
  set stream [open $library]
  set depth 0
  set cell ""
  set cell_depth 0
  set pin ""
  set pin_depth 0
  set default ""
  set cells {}
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
      set cell $name
      set cell_depth $depth
      lappend cells $cell
    } elseif {$cell ne "" && [regexp {^\s*(?:pin|bus)\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
      set pin $name
      set pin_depth $depth
    }
    if {[regexp {^\s*default_max_transition\s*:\s*"?([0-9.eE+-]+)} $line -> value]} {
      set default $value
    } elseif {$pin ne "" && [regexp {max_transition\s*:\s*"?([0-9.eE+-]+)} $line -> value]} {
      dict set pin_limits $cell/$pin $value
    }
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$pin ne "" && $depth <= $pin_depth} {
      set pin ""
    }
    if {$cell ne "" && $depth <= $cell_depth} {
      set cell ""
    }
  }
  close $stream
  if {$default eq ""} {
    set default 1e30
  }
  foreach name $cells {
    dict set default_limits $name $default
  }
}

proc liberty_limit {pin} {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  set port [get_property $pin lib_pin_name]
  regsub {\[\d+\]$} $port {} bus
  foreach key [list $cell/$port $cell/$bus] {
    if {[dict exists $::pin_limits $key]} {
      return [dict get $::pin_limits $key]
    }
  }
  if {[dict exists $::default_limits $cell]} {
    return [dict get $::default_limits $cell]
  }
  return ""
}

# the SDC's clock-path limit, the tightest of the clocks at the pin
proc constraint_limit {pin} {
  set limit ""
  foreach clock [get_property $pin clocks] {
    set name [get_full_name $clock]
    foreach {limited value} $::clock_path_limits {
      if {$limited eq $name && ($limit eq "" || $value < $limit)} {
        set limit $value
      }
    }
  }
  return $limit
}

proc kind_of {pin cell} {
  if {[string match RM_IHPSG13_* $cell]} {
    return sram
  }
  if {[string match *lgcp* $cell]} {
    return gate
  }
  if {[get_property $pin is_register_clock]} {
    return register
  }
  return tree
}

# every leaf pin of the clock network
set measured {}
set unknown {}
foreach pin [get_pins -hierarchical *] {
  if {[sta::Pin_is_hierarchical $pin] || ![sta::is_clock $pin]} {
    continue
  }
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  set slew [get_property $pin slew_max]
  set limit [liberty_limit $pin]
  set sdc_limit [constraint_limit $pin]
  if {$sdc_limit ne "" && ($limit eq "" || $sdc_limit < $limit)} {
    set limit $sdc_limit
  }
  set name [get_full_name $pin]
  if {![string is double -strict $slew] || ![string is double -strict $limit]} {
    lappend unknown $name
    continue
  }
  lappend measured [list [expr {$limit - $slew}] $slew $limit [kind_of $pin $cell] $name $cell]
}
if {[llength $unknown]} {
  incr failures
  puts "$label FAIL [llength $unknown] clock pin(s) without a slew or a limit, first: [lindex $unknown 0]"
}

# Each slice's clock pin is judged by the loads that its net reaches inside the slice.
foreach slice $slices {
  set net [get_nets -quiet $slice/core_clk]
  set worst ""
  if {$net ne ""} {
    foreach pin [get_pins -quiet -of_objects $net] {
      set name [get_full_name $pin]
      if {![string match $slice/* $name] || [sta::Pin_is_hierarchical $pin] || ![sta::Pin_is_load $pin]} {
        continue
      }
      foreach entry $measured {
        if {[lindex $entry 4] eq $name && ($worst eq "" || [lindex $entry 0] < [lindex $worst 0])} {
          set worst $entry
        }
      }
    }
  }
  if {$worst eq ""} {
    incr failures
    puts "$label FAIL $slice/core_clk reaches no measured pin inside the slice"
    continue
  }
  lappend measured [lreplace $worst 3 5 slice $slice/core_clk rfs_slice]
}

set measured [lsort -real -index 0 $measured]
if {![llength $measured]} {
  incr failures
  puts "$label FAIL no clock pin found"
}

# worst pin of each kind
foreach kind {register gate sram tree slice} {
  set count 0
  set worst ""
  foreach entry $measured {
    if {[lindex $entry 3] eq $kind} {
      incr count
      if {$worst eq ""} {
        set worst $entry
      }
    }
  }
  if {$worst eq ""} {
    continue
  }
  lassign $worst slack slew limit kind name cell
  puts [format "  %-8s %6d pins, least margin %7.3f ns (%.3f against %.3f) at %s (%s)" $kind $count $slack $slew $limit $name $cell]
}

# worst pins
set report [open [file join $out clock_slew.rpt] w]
puts $report [format "%-9s %-9s %-9s %-8s %s" slack slew limit kind pin]
foreach entry $measured {
  lassign $entry slack slew limit kind name cell
  puts $report [format "%9.3f %9.3f %9.3f %-8s %s (%s)" $slack $slew $limit $kind $name $cell]
}
close $report
foreach entry [lrange $measured 0 9] {
  lassign $entry slack slew limit kind name cell
  puts [format "  %8.3f %6.3f/%6.3f %-8s %s (%s)" $slack $slew $limit $kind $name $cell]
}

set over 0
foreach entry $measured {
  if {[lindex $entry 0] < 0.0} {
    incr over
  }
}
if {[llength $measured]} {
  lassign [lindex $measured 0] slack slew limit kind name cell
  set verdict [expr {$over || $failures ? "FAIL" : "PASS"}]
  set line [format "%s pins %d over %d least margin %.3f ns (%.3f against %.3f) at %s %s" $label [llength $measured] $over \
    $slack $slew $limit $name $verdict]
} else {
  set line "$label no result FAIL"
}
if {$over} {
  incr failures
}
set lines [list $line]
puts $line

if {[llength $estimates]} {
  lappend lines "$label ESTIMATE [join $estimates {; }]"
  if {![info exists ::env(ALLOW_ESTIMATE)] || $::env(ALLOW_ESTIMATE) ne "1"} {
    incr failures
    lappend lines "$label FAIL estimated slews, accepted only with ALLOW_ESTIMATE=1"
    puts [lindex $lines end]
  }
}
set stream [open [file join $out summary.txt] w]
puts $stream [join $lines "\n"]
close $stream

exit [expr {$failures ? 1 : 0}]
