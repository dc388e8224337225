source [file join [file dirname [info script]] timing_session.tcl]

set many 1000000
set failures 0
set label "flat $level $mode $corner"
set verdicts {}

proc slack_of {end} {
  set slack [get_property $end slack]
  if {![string is double -strict $slack]} {
    error "slack not understood: $slack"
  }
  return $slack
}

# worst slack of each endpoint over the selected paths, as {pin slack ...}
proc endpoint_slacks {delay args} {
  set found [dict create]
  foreach end [find_timing_paths -path_delay $delay -group_path_count $::many -endpoint_path_count 1 -slack_max 0.0 {*}$args] {
    set pin [get_full_name [get_property $end endpoint]]
    set slack [slack_of $end]
    if {![dict exists $found $pin] || $slack < [dict get $found $pin]} {
      dict set found $pin $slack
    }
  }
  return $found
}

proc worst_of {delay args} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack {*}$args]
  if {![llength $ends]} {
    return ""
  }
  return [slack_of [lindex $ends 0]]
}

proc verdict {check scope worst total violators} {
  if {![string is double -strict $worst] || ![string is double -strict $total]} {
    incr ::failures
    set line [format "%s %-5s %-8s no result FAIL" $::label $check $scope]
  } else {
    set pass [expr {$worst >= 0.0}]
    if {!$pass} {
      incr ::failures
    }
    set line [format "%s %-5s %-8s wns %8.3f tns %10.3f violators %5d %s" $::label $check $scope $worst $total $violators \
      [expr {$pass ? "PASS" : "FAIL"}]]
  }
  lappend ::verdicts $line
  puts $line
}

# full clock paths, so that the insertion delay of each side shows
set report_options {-format full_clock_expanded -fields {slew cap fanout} -digits 3}
sta::parse_report_path_options flat_timing report_options full_clock_expanded 0

foreach {check delay} {setup max hold min} {

  # whole design
  set worst [worst_slack -$delay]
  set total [total_negative_slack -$delay]
  set violators [sta::endpoint_violation_count $delay]
  if {abs($worst) > 1e20} {
    set worst ""
  }
  verdict $check all $worst $total $violators

  # Paths that start or end in a slice instance. Each endpoint counts once, with its worst path
  # from anywhere if it lies inside the slice, or its worst path from the slice if it lies outside.
  # The two sides are queried apart, because the timer crashed on one query with the slice's cells
  # in both -from and -to.
  foreach slice $slices {
    set cells [get_cells $slice/*]
    set to_inside [worst_of $delay -to $cells]
    set from_inside [worst_of $delay -from $cells]
    if {$to_inside eq "" || $from_inside eq ""} {
      verdict $check $slice "" "" 0
      continue
    }
    set worst [expr {min($to_inside, $from_inside)}]
    set slacks [endpoint_slacks $delay -to $cells]
    dict for {pin slack} [endpoint_slacks $delay -from $cells] {
      if {![string match $slice/* $pin]} {
        dict set slacks $pin $slack
      }
    }
    set total 0.0
    foreach slack [dict values $slacks] {
      set total [expr {$total + $slack}]
    }
    verdict $check $slice $worst $total [dict size $slacks]
  }

  # worst paths
  set ends [lrange [find_timing_paths -path_delay $delay -group_path_count 5 -sort_by_slack] 0 4]
  foreach end $ends {
    puts [format "  %8.3f %s -> %s" [slack_of $end] [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
  sta::redirect_file_begin [file join $out $check.rpt]
  sta::report_path_ends $ends
  sta::redirect_file_end

  # worst path across the slice edge in each direction
  foreach {direction side edge_name} {output "slice to top" from_slices input "top to slice" into_slices} {
    set edge_report [file join $out ${check}_edge_$edge_name.rpt]
    set pins [get_pins -quiet -filter "direction == $direction" [lmap slice $slices {string cat $slice/*}]]
    set ends [find_timing_paths -path_delay $delay -through $pins -group_path_count 1 -sort_by_slack]
    if {![llength $pins] || ![llength $ends]} {
      incr failures
      lappend verdicts [format "%s %-5s edge %s: no path FAIL" $label $check $side]
      puts [lindex $verdicts end]
      continue
    }
    set end [lindex $ends 0]
    puts [format "  edge %-12s %8.3f %s -> %s" $side [slack_of $end] [get_full_name [get_property $end startpoint]] \
      [get_full_name [get_property $end endpoint]]]
    sta::redirect_file_begin $edge_report
    sta::report_path_ends [list $end]
    sta::redirect_file_end
  }
}

# The summary goes to a file of its own, which the make target gathers.
if {[llength $estimates]} {
  lappend verdicts "$label ESTIMATE [join $estimates {; }]"
  if {![info exists ::env(ALLOW_ESTIMATE)] || $::env(ALLOW_ESTIMATE) ne "1"} {
    incr failures
    lappend verdicts "$label FAIL estimated timing, accepted only with ALLOW_ESTIMATE=1"
    puts [lindex $verdicts end]
  }
}
set stream [open [file join $out summary.txt] w]
puts $stream [join $verdicts "\n"]
close $stream

exit [expr {$failures ? 1 : 0}]
