set level $::env(RFS_LEVEL)
set mode $::env(RFS_MODE)
set corner $::env(RFS_CORNER)
set out $::env(RFS_OUT)
file mkdir $out

set problems {}
set estimates {}

proc problem {message} {
  lappend ::problems $message
  puts "FAIL $message"
}

proc stop_on_problems {} {
  if {[llength $::problems]} {
    puts "FAIL [llength $::problems] input problem(s), nothing timed"
    exit 1
  }
}

proc require_file {what path} {
  if {$path eq "" || ![file readable $path]} {
    problem "$what missing: $path"
    return 0
  }
  return 1
}

# corner names as sign-off writes them, and the views of each
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set libraries [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib]
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist} {
  lappend libraries $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$sram_corner.lib
}

# inputs of the level
set slices {}
set netlists [list $::env(RFS_SLICE_NETLIST)]
set parasitics {}
if {$level eq "rfs_top"} {
  set slices {u_slice0 u_slice1 u_slice2 u_slice3}
  set netlists [list $::env(RFS_TOP_NETLIST) $::env(RFS_SLICE_NETLIST)]
  lappend parasitics [list "" $::env(RFS_TOP_SPEF)]
  foreach slice $slices {
    lappend parasitics [list $slice $::env(RFS_SLICE_SPEF)]
  }
} else {
  lappend parasitics [list "" $::env(RFS_SLICE_SPEF)]
}
set constraints $::env(RFS_SDC)

foreach library $libraries {
  require_file "liberty" $library
}
foreach netlist $netlists {
  require_file "netlist" $netlist
}
foreach constraint $constraints {
  require_file "constraints" $constraint
}

# A path may name the corner as CORNER, as sign-off's parasitics/CORNER.spef does.
set spef_files {}
set shared {}
foreach entry $parasitics {
  lassign $entry instance pattern
  if {$pattern eq "none"} {
    lappend estimates "no parasitics for [expr {$instance eq {} ? $level : $instance}], pin loads only"
    continue
  }
  set path [string map [list CORNER $cell_corner] $pattern]
  if {$path eq $pattern && $path ni $shared} {
    lappend shared $path
    puts "note: $path serves every corner"
  }
  if {[require_file "parasitics" $path]} {
    lappend spef_files [list $instance $path]
  }
}
if {[info exists ::env(RFS_ESTIMATED)] && $::env(RFS_ESTIMATED) ne ""} {
  lappend estimates $::env(RFS_ESTIMATED)
}
stop_on_problems

# cells and macros
foreach library $libraries {
  if {[catch {read_liberty $library} message]} {
    problem "liberty not read: $library: $message"
  }
}
stop_on_problems

# netlists, linked as one hierarchy
foreach netlist $netlists {
  if {[catch {read_verilog $netlist} message]} {
    problem "netlist not read: $netlist: $message"
  }
}
stop_on_problems
if {[catch {link_design $level} message] || [info commands current_design] eq "" || [current_design] eq ""} {
  problem "$level not linked: $message"
}
stop_on_problems

# every leaf has a view, and every slice instance holds the slice's own cells
set unlinked 0
foreach instance [get_cells -hierarchical *] {
  if {[sta::Instance_is_leaf $instance] && [sta::Instance_liberty_cell $instance] eq "NULL"} {
    incr unlinked
    if {$unlinked <= 10} {
      puts "unlinked [get_full_name $instance] ([get_property $instance ref_name])"
    }
  }
}
if {$unlinked} {
  problem "$unlinked instance(s) without a Liberty view"
}
foreach slice $slices {
  set instance [get_cells -quiet $slice]
  if {$instance eq "" || [sta::Instance_is_leaf $instance]} {
    problem "$slice is not linked to the slice netlist"
    continue
  }
  set count [llength [get_cells -quiet $slice/*]]
  if {$count < 1000} {
    problem "$slice holds only $count cells"
  }
  puts "$slice: $count cells from [file tail $::env(RFS_SLICE_NETLIST)]"
}
stop_on_problems

# Parasitics of a flat level name its cells with slashes, which the timer would take for hierarchy.
# Such a file is read from a copy with the divider set to a bar, as sign-off does.
set spef_copies [dict create]
proc spef_to_read {path} {
  if {[dict exists $::spef_copies $path]} {
    return [dict get $::spef_copies $path]
  }
  set stream [open $path]
  set text [read $stream]
  close $stream
  set readable $path
  if {[regexp -line {^\*DIVIDER\s+/\s*$} $text] && [regexp -line {^\*(?:D_NET|\d+)\s+\S*[^\\\s]/} $text]} {
    set readable [file join $::out spef [dict size $::spef_copies].spef]
    file mkdir [file dirname $readable]
    regsub -line {^\*DIVIDER\s+/\s*$} $text {*DIVIDER |} text
    set stream [open $readable w]
    puts -nonewline $stream $text
    close $stream
  }
  dict set ::spef_copies $path $readable
  return $readable
}

foreach entry $spef_files {
  lassign $entry instance path
  set readable [spef_to_read $path]
  set arguments [expr {$instance eq "" ? {} : [list -path $instance]}]
  sta::redirect_string_begin
  set failed [catch {read_spef {*}$arguments $readable} message]
  set log [sta::redirect_string_end]
  set missing [regexp -all -line {not found} $log]
  if {$failed} {
    problem "parasitics not read: $path: $message"
  } elseif {$missing} {
    problem "parasitics of [expr {$instance eq {} ? $level : $instance}]: $missing name(s) not found in the netlist, first: [lindex [regexp -inline -line {^.*not found.*$} $log] 0]"
  } else {
    puts "parasitics [expr {$instance eq {} ? $level : $instance}]: $path"
  }
}
stop_on_problems

# Every driver with a load must be annotated, in full. Drivers without a load (unused SRAM outputs,
# open ports) have no wire to extract, and tie nets carry no timing.
if {[llength $spef_files]} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set log [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $log] || ![regexp {Found (\d+) partially unannotated drivers} $log]} {
    problem "parasitic annotation report not understood"
  } else {
    set section ""
    set counts [dict create none 0 partial 0 tied 0]
    set first [dict create]
    set unknown {}
    foreach line [split $log "\n"] {
      if {[regexp {^Found \d+ unannotated} $line]} {
        set section none
        continue
      }
      if {[regexp {^Found \d+ partially} $line]} {
        set section partial
        continue
      }
      # loads of a partly annotated driver are indented further
      if {$section eq "" || ![regexp {^ (\S.*)$} $line -> name]} {
        continue
      }
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        set net [get_nets -quiet $name]
      } else {
        set net [sta::Pin_net $pin]
        if {$net eq "NULL"} {
          set net ""
        }
      }
      if {$pin eq "" && $net eq ""} {
        lappend unknown $name
      } elseif {$net eq "" || [llength [get_pins -quiet -of_objects $net]] < 2} {
        continue
      } elseif {$pin ne "" && [sta::pin_sim_logic_value $pin] in {0 1}} {
        dict incr counts tied
      } else {
        dict incr counts $section
        if {![dict exists $first $section]} {
          dict set first $section $name
        }
      }
    }
    puts "parasitics: [dict get $counts none] loaded driver(s) unannotated, [dict get $counts partial] partly annotated,\
      [dict get $counts tied] tie net(s) left out"
    if {[llength $unknown]} {
      problem "[llength $unknown] unannotated driver name(s) not found again, first: [lindex $unknown 0]"
    }
    if {[dict get $counts none]} {
      problem "[dict get $counts none] loaded driver(s) without parasitics, first: [dict get $first none]"
    }
    if {[dict get $counts partial]} {
      problem "[dict get $counts partial] driver(s) partly annotated, first: [dict get $first partial]"
    }
  }
}
stop_on_problems

# constraints of the mode, read as sign-off reads them once the tree is built
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $cell_corner
set ::env(SIGNOFF_ROLE) [dict get {slow slow typ typical fast fast} $corner]
set ::clock_tree_built 1

# The timer ignores set_max_transition -clock_path, so the limits are kept here as well.
set clock_path_limits {}
rename set_max_transition timer_set_max_transition
proc set_max_transition {args} {
  if {[lsearch -exact $args -clock_path] >= 0} {
    set value [lindex [lsearch -inline -all -not -regexp $args {^-}] 0]
    foreach clock [get_clocks -quiet [lindex $args end]] {
      lappend ::clock_path_limits [get_full_name $clock] $value
    }
  }
  uplevel 1 [list timer_set_max_transition {*}$args]
}

foreach constraint $constraints {
  if {[catch {uplevel #0 [list source $constraint]} message]} {
    problem "constraints not read: $constraint: $message"
  }
}
stop_on_problems
set_propagated_clock [all_clocks]

foreach reason $estimates {
  puts "ESTIMATE $reason"
}
