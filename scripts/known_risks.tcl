source [file join [file dirname [info script]] timing_session.tcl]

set label "risks $level $corner"
set lines {}
set failures 0

# setup at the slow corner, hold at the fast one
if {![dict exists {slow setup fast hold} $corner]} {
  puts "FAIL $label: no check is read at the $corner corner"
  exit 1
}
set check [dict get {slow setup fast hold} $corner]
set delay [dict get {setup max hold min} $check]

proc say {text} {
  lappend ::lines "$::label $text"
  puts "$::label $text"
}

proc fail {row reason} {
  incr ::failures
  say "$row FAIL $reason"
}

# objects of a row, or a failure when the design has none
proc need {row kind pattern} {
  set found [get_$kind -quiet $pattern]
  if {![llength $found]} {
    fail $row "no $kind match $pattern"
  }
  return $found
}

# Paths end at the registers' data pins, since the scan data pins would time the chains instead.
proc data_pins {row cells} {
  if {![llength $cells]} {
    return {}
  }
  set pins [get_pins -quiet -of_objects $cells -filter "lib_pin_name == D"]
  if {![llength $pins]} {
    fail $row "no data pins on [llength $cells] cells"
  }
  return $pins
}

proc loads_of {net} {
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net] {
    # antenna diodes have no output and carry no logic
    if {[sta::Pin_is_leaf $pin] && [sta::Pin_is_load $pin] &&
        [llength [get_pins -quiet -of_objects [sta::Pin_instance $pin] -filter "direction == output"]]} {
      lappend loads $pin
    }
  }
  return $loads
}

# cells, buffers and the widest net on a path
proc structure {end} {
  set cells 0
  set buffers 0
  set buffer_delay 0.0
  set fanout 0
  set widest ""
  set previous ""
  set points [get_property $end points]
  set start [sta::Pin_instance [get_property [lindex $points 0] pin]]
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[sta::Pin_is_driver $pin]} {
      if {[sta::Pin_instance $pin] ne $start} {
        incr cells
        if {[sta::LibertyCell_is_buffer [sta::Instance_liberty_cell [sta::Pin_instance $pin]]]} {
          incr buffers
          set buffer_delay [expr {$buffer_delay + $arrival - $previous}]
        }
      }
      set count [llength [loads_of [sta::Pin_net $pin]]]
      if {$count > $fanout} {
        set fanout $count
        set widest [get_full_name $pin]
      }
    }
    set previous $arrival
  }
  # data delay from the launching register's clock pin
  set launch ""
  foreach pin [get_pins -of_objects $start] {
    if {[get_property $pin is_register_clock]} {
      set launch [get_property $pin arrival_max_rise]
    }
  }
  if {![string is double -strict $launch]} {
    return ""
  }
  set data [expr {$arrival - $launch}]
  return [format "cells %d, buffers %d taking %.2f of %.2f ns, fanout %d at %s" $cells $buffers $buffer_delay $data $fanout $widest]
}

# worst slack of a row, with the path's structure where asked
proc slack_row {row detail args} {
  foreach object [lsearch -all -inline -not -regexp $args {^-}] {
    if {![llength $object]} {
      return
    }
  }
  set end [lindex [find_timing_paths -path_delay $::delay -group_path_count 1 -sort_by_slack {*}$args] 0]
  set slack [expr {$end eq "" ? "" : [get_property $end slack]}]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    fail $row "no timed $::check path"
    return
  }
  set text [format "%s %s %.3f from %s to %s" $row $::check $slack \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  if {$detail && $::check eq "setup"} {
    set cells [structure $end]
    if {$cells eq ""} {
      fail $row "no clock arrival at the start of [get_full_name [get_property $end startpoint]]"
      return
    }
    append text ", $cells"
  }
  say $text
}

# value and limit of a net's slew or capacitance check, as the timer reports them
proc check_of {kind net} {
  sta::redirect_string_begin
  report_check_types -max_$kind -net $net -verbose -digits 3
  set report [sta::redirect_string_end]
  if {![regexp "max $kind +(\[0-9.\]+)" $report -> limit] || ![regexp "\n$kind +(\[0-9.\]+)" $report -> value]} {
    return {}
  }
  return [list $value $limit]
}

if {$level eq "rfs_top"} {

  # return bus, from the return router into each slice
  foreach slice $slices {
    slack_row "return $slice" 0 -through [need "return $slice" pins $slice/ret_*]
  }
  slack_row "return west" 0 -from [need "return west" ports mret_*]

  if {$check eq "setup"} {
    foreach slice $slices {
      set row "return $slice"
      set worst ""
      foreach port [get_pins -quiet $slice/ret_*] {
        foreach pin [loads_of [get_nets -quiet [get_full_name $port]]] {
          set slew [get_property $pin slew_max]
          if {[string is double -strict $slew] && ($worst eq "" || $slew > [lindex $worst 0])} {
            set worst [list $slew $pin $port]
          }
        }
      }
      if {$worst eq ""} {
        fail $row "no slew behind the return pins"
        continue
      }
      lassign $worst slew pin port
      lassign [check_of slew [sta::Pin_net $pin]] value limit
      if {$limit eq ""} {
        fail $row "no slew limit at [get_full_name $pin]"
        continue
      }
      say [format "%s slew %.3f limit %s at %s (%s) behind %s" $row $slew $limit [get_full_name $pin] \
        [get_property [sta::Pin_instance $pin] ref_name] [file tail [get_full_name $port]]]
    }

    # Drivers of the return bus, found back from each slice pin through repeaters to the router's registers.
    set drivers [dict create]
    foreach port [get_pins -quiet u_slice*/ret_*] {
      set net [get_nets -quiet -of_objects $port]
      set origin ""
      for {set step 0} {$step < 20} {incr step} {
        set driver {}
        foreach pin [get_pins -quiet -of_objects $net] {
          if {[sta::Pin_is_leaf $pin] && [sta::Pin_is_driver $pin]} {
            lappend driver $pin
          }
        }
        if {[llength $driver] != 1} {
          break
        }
        set instance [sta::Pin_instance $driver]
        dict set drivers [get_full_name $driver] [list $net [get_property $instance ref_name]]
        set cell [sta::Instance_liberty_cell $instance]
        if {![sta::LibertyCell_is_buffer $cell] && ![sta::LibertyCell_is_inverter $cell]} {
          set origin [get_full_name $driver]
          break
        }
        set net [sta::Pin_net [lindex [get_pins -of_objects $instance -filter "direction == input"] 0]]
      }
      if {![string match u_ret_route/* $origin]} {
        fail "return load" "[get_full_name $port] is not driven from u_ret_route"
      }
    }
    set worst ""
    dict for {name entry} $drivers {
      lassign $entry net cell
      lassign [check_of capacitance $net] value limit
      if {$value eq ""} {
        fail "return load" "no capacitance check on $name"
        continue
      }
      if {$worst eq "" || $value > [lindex $worst 0]} {
        set worst [list $value $limit $name $cell]
      }
    }
    if {$worst eq ""} {
      fail "return load" "no return-bus driver found"
    } else {
      lassign $worst value limit name cell
      say [format "return load %s pF limit %s on %s (%s), %d drivers" $value $limit $name $cell [dict size $drivers]]
    }
  }

  # gather path, hop by hop
  slack_row "gather rob_read" 0 -through [need "gather rob_read" pins u_slice*/rob_read]
  slack_row "gather rob_data" 0 -through [need "gather rob_data" pins u_slice*/rob_data*] \
    -to [data_pins "gather rob_data" [need "gather rob_data" cells u_gather/channel_data*]]
  slack_row "gather channel" 0 -from [need "gather channel" cells u_gather/channel_*] \
    -to [data_pins "gather channel" [need "gather channel" cells u_gather/gather_*]]
  slack_row "gather register" 0 -from [need "gather register" cells u_gather/gather_*] \
    -to [data_pins "gather register" [need "gather register" cells u_gather/pix_*]]
  slack_row "gather output" 0 -from [need "gather output" cells u_gather/pix_data*] \
    -to [need "gather output" ports pix_data*]

  # slice ports, clock, reset and scan aside
  foreach slice $slices {
    set ports {}
    foreach pin [get_pins -quiet $slice/*] {
      if {![regexp {^(core_clk|rst_n|scan_\w+)(\[\d+\])?$} [file tail [get_full_name $pin]]]} {
        lappend ports $pin
      }
    }
    if {![llength $ports]} {
      fail "ports $slice" "no data ports"
      continue
    }
    slack_row "ports $slice" 0 -through $ports
  }

  # pick of the request arbiter, setup only
  if {$check eq "setup"} {
    # from registers only, because the memory's ready input reaches the same registers without the pick
    set grants [need "arbiter pick" cells u_req_arb/req_credit*]
    set outputs [need "arbiter pick" cells u_req_arb/mreq_*]
    slack_row "arbiter pick" 1 -from [all_registers] -to [data_pins "arbiter pick" [concat $grants $outputs]]
  }

} else {

  # rebank, the macro's read and the select after the read register
  slack_row "rebank read" 0 -from [need "rebank read" cells u_rob/*u_macro] \
    -to [data_pins "rebank read" [need "rebank read" cells u_rob/g_capture*]]
  slack_row "rebank select" 1 -from [need "rebank select" cells u_rob/g_capture*] \
    -to [data_pins "rebank select" [need "rebank select" cells rob_data*]]
  slack_row "rebank bank" 1 -from [need "rebank bank" cells u_rob/captured_bank*] \
    -to [data_pins "rebank bank" [need "rebank bank" cells rob_data*]]

  # one-cycle pick
  set winners [need "pick winner" cells u_window/winner_*]
  slack_row "pick winner" 1 -to [data_pins "pick winner" $winners]
  # the descriptor is what the select mux loads, so the same-row bits and the urgency are left out
  set descriptor {}
  foreach cell $winners {
    if {![regexp {winner_(row_mates|urgent)} [get_full_name $cell]]} {
      lappend descriptor $cell
    }
  }
  if {![llength $descriptor]} {
    fail "pick descriptor" "no descriptor registers among the winner registers"
  }
  slack_row "pick descriptor" 1 -to [data_pins "pick descriptor" $descriptor]
  slack_row "pick hit" 1 -to [data_pins "pick hit" [need "pick hit" cells u_window/entry_hit*]]
}

if {[llength $estimates]} {
  say "ESTIMATE [join $estimates {; }]"
  if {![info exists ::env(ALLOW_ESTIMATE)] || $::env(ALLOW_ESTIMATE) ne "1"} {
    fail estimate "estimated timing, accepted only with ALLOW_ESTIMATE=1"
  }
}
set stream [open [file join $out summary.txt] w]
puts $stream [join $lines "\n"]
close $stream

exit [expr {$failures ? 1 : 0}]
