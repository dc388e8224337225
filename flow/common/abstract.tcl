source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(RFS_ABSTRACT_SOURCE)
set level $::env(DESIGN_NAME)
set corner $::env(CORNERS)
set out [expr {[info exists ::env(RFS_ABSTRACT_OUT)] ? $::env(RFS_ABSTRACT_OUT) : $::env(RESULTS_DIR)}]
set model $out/${level}_$corner.lib
set data_slews $::env(RFS_ABSTRACT_DATA_SLEWS)
set clock_slews $::env(RFS_ABSTRACT_CLOCK_SLEWS)
set resets [expr {[info exists ::env(RFS_ABSTRACT_RESETS)] ? $::env(RFS_ABSTRACT_RESETS) : {}}]
set points $::env(OBJECTS_DIR)/abstract_$corner
file mkdir $points

# The views are written from a copy of the constraints without set_driving_cell, since write_timing_model
# counts a driving cell at the clock port into every arc and set_drive 0 does not remove it.
set derates {min 1.0 max 1.0}
set source [open $::env(RESULTS_DIR)/$stage.sdc]
set views_sdc $::env(OBJECTS_DIR)/${stage}_views_${corner}_$::env(RFS_ABSTRACT_PASS).sdc
set copy [open $views_sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell *" [string trim $line]]} {
    puts $copy $line
  }
  if {[regexp {^set_timing_derate -(early|late) ([0-9.]+)} [string trim $line] -> side factor]} {
    dict set derates [dict get {early min late max} $side] $factor
  }
}
close $source
close $copy

# write_timing_model drops set_timing_derate, so the ocv pass reads every library twice with its delays
# scaled by the derates of the constraints, and takes only the setup and hold values from that model.
# The clock-to-output arcs stay nominal, because the chip derates them as cell arcs.
set ocv [expr {$::env(RFS_ABSTRACT_PASS) eq "ocv"}]

proc scale_delays {source target factor} {
  set input [open $source]
  set output [open $target w]
  set depth 0
  set group -1
  set values 0
  while {[gets $input line] >= 0} {
    set text [string trim $line]
    if {$group < 0 && [regexp {^cell_(rise|fall)\s*\(} $text]} {
      set group $depth
    }
    if {$group >= 0 && ($values || [string match "values*" $text])} {
      set values [expr {![string match "*;" $text]}]
      set parts [split $line \"]
      for {set i 1} {$i < [llength $parts]} {incr i 2} {
        set numbers [lmap number [split [lindex $parts $i] ,] {format %.6g [expr {[string trim $number] * $factor}]}]
        lset parts $i [join $numbers ", "]
      }
      set line [join $parts \"]
    }
    incr depth [expr {[regexp -all "\{" $line] - [regexp -all "\}" $line]}]
    if {$group >= 0 && $depth <= $group} {
      set group -1
    }
    puts $output $line
  }
  close $input
  close $output
}

proc scale_resistance {source target factor} {
  set input [open $source]
  set output [open $target w]
  while {[gets $input line] >= 0} {
    if {[regexp {^\*R_UNIT\s+(\S+)\s+(\S+)} $line -> unit name]} {
      set line "*R_UNIT [expr {$unit * $factor}] $name"
    }
    puts $output $line
  }
  close $input
  close $output
}

# Hand-off views and the slice's views for the top name the corner's own parasitics.
proc read_parasitics {} {
  if {[info exists ::env(RFS_ABSTRACT_SPEF)]} {
    set spef $::env(RFS_ABSTRACT_SPEF)
  } elseif {[file exists $::env(RESULTS_DIR)/$::stage.spef]} {
    set spef $::env(RESULTS_DIR)/$::stage.spef
  } else {
    estimate_parasitics -placement
    return
  }
  if {!$::ocv} {
    read_spef $spef
    return
  }
  dict for {side factor} $::derates {
    set copy $::env(OBJECTS_DIR)/abstract_${::corner}_$side.spef
    scale_resistance $spef $copy $factor
    read_spef -$side $copy
  }
}

# libraries and design
if {$ocv} {
  define_corners $corner
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    dict for {side factor} $derates {
      set copy $::env(OBJECTS_DIR)/[file rootname [file tail $library]]_$side.lib
      scale_delays $library $copy $factor
      read_liberty -corner $corner -$side $copy
    }
  }
  read_db $::env(RESULTS_DIR)/$stage.odb
  read_sdc $::env(RESULTS_DIR)/$stage.sdc
  if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
    source $::env(LAYER_PARASITICS_FILE)
  } else {
    source $::env(PLATFORM_DIR)/setRC.tcl
  }
} else {
  load_design $stage.odb $stage.sdc
}

# Every input's slew behind the driving cell of the level's constraints must lie inside the stated
# range, so that the tables below hold it.
read_parasitics
foreach port [all_inputs] {
  set name [get_full_name $port]
  set range [expr {[llength [get_clocks -quiet $name]] ? $clock_slews : $data_slews}]
  foreach slew [list [get_property $port slew_max_rise] [get_property $port slew_max_fall]] {
    if {$slew < [lindex $range 0] || $slew > [lindex $range end]} {
      error "$name: slew $slew behind the driving cell is outside [lindex $range 0] to [lindex $range end]"
    }
  }
}
sta::clear_sta
read_sdc $views_sdc
if {[string index $stage 0] >= 4} {
  set_propagated_clock [all_clocks]
}
read_parasitics
set_clock_latency -source 0 [all_clocks]

# one model a pair of clock and data slews
set clocks [lmap clock [all_clocks] {get_full_name [lindex [get_property $clock sources] 0]}]
set data {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clocks} {
    lappend data $port
  }
}
set pass [expr {$ocv ? "ocv" : "nominal"}]
foreach clock_slew $clock_slews {
  foreach data_slew $data_slews {
    set_input_transition $clock_slew [get_ports $clocks]
    set_input_transition $data_slew $data
    write_timing_model -scene $corner -library_name ${level}_$corner $points/${pass}_${clock_slew}_$data_slew.lib
  }
}

# The corners' sessions run side by side, and the abstract, which no corner changes, is written by
# the slow corner's.
if {!$ocv && $corner ne "slow"} {
  exit
}
if {!$ocv} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
  set lef_path $out/$level.lef
  source $::env(RFS_FLOW)/common/lef_antenna.tcl

  # The chip's grid takes the layers named here, where the level has only its supply straps, which are
  # pins. Their obstruction over the whole outline is dropped, so the grid can reach the straps.
  if {[info exists ::env(RFS_ABSTRACT_FREE_LAYERS)]} {
    set path $out/$level.lef
    set stream [open $path]
    set lines [split [read $stream] "\n"]
    close $stream
    set kept {}
    set obstruction 0
    set drop 0
    foreach line $lines {
      set words [regexp -all -inline {\S+} $line]
      if {[lindex $words 0] eq "OBS"} {
        set obstruction 1
      } elseif {$obstruction && [lindex $words 0] eq "END"} {
        set obstruction 0
        set drop 0
      } elseif {$obstruction && [lindex $words 0] eq "LAYER"} {
        set drop [expr {[lindex $words 1] in $::env(RFS_ABSTRACT_FREE_LAYERS)}]
      }
      if {!$drop} {
        lappend kept $line
      }
    }
    set stream [open $path w]
    puts -nonewline $stream [join $kept "\n"]
    close $stream
  }
  exit
}

# The ocv pass joins the models into one view, after the nominal pass of the same corner. Setup, hold,
# recovery and removal values come from the derated models, as tables over the clock's slew (index_1)
# and the constrained pin's slew (index_2). Clock-to-output arcs and the clock tree's latency come from
# the nominal models, over the clock's slew. Reset ports keep no arc, since every check on them would
# hold the clock latency to their synchronizer, and they are bounded at the chip instead.
proc read_lines {path} {
  set stream [open $path]
  set lines [split [read $stream] "\n"]
  close $stream
  return $lines
}

proc values_of {line} {
  if {![regexp {values\("([^"]*)"\)} $line -> text]} {
    error "values not understood: $line"
  }
  return [lmap number [split $text ,] {string trim $number}]
}

set reference [read_lines $points/nominal_[lindex $clock_slews 0]_[lindex $data_slews 0].lib]
set models [dict create]
foreach kind {nominal ocv} {
  foreach clock_slew $clock_slews {
    foreach data_slew $data_slews {
      set lines [read_lines $points/${kind}_${clock_slew}_$data_slew.lib]
      if {[llength $lines] != [llength $reference]} {
        error "$kind model at $clock_slew/$data_slew does not match the others line for line"
      }
      dict set models $kind,$clock_slew,$data_slew $lines
    }
  }
}

set clock_axis [join $clock_slews ", "]
set data_axis [join $data_slews ", "]
set merged {}
set depth 0
set pin ""
set group ""
set drop -1
set type ""
set table ""
set within 0
for {set i 0} {$i < [llength $reference]} {incr i} {
  set line [lindex $reference $i]
  set text [string trim $line]
  foreach key [dict keys $models] {
    set other [lindex [dict get $models $key] $i]
    if {$other ne $line && ![string match "values(*" [string trim $other]]} {
      error "model $key differs outside its values at line [expr {$i + 1}]: $other"
    }
  }
  set before $depth
  incr depth [expr {[regexp -all "\{" $line] - [regexp -all "\}" $line]}]

  regexp {^(pin|bus)\("?([^")]+)"?\)} $text -> group pin
  if {$drop >= 0} {
    if {$depth <= $drop} {
      set drop -1
    }
    continue
  }
  if {$text eq "timing() \{"} {
    if {$pin in $resets} {
      set drop $before
      continue
    }
    set type ""
  }
  regexp {^timing_type\s*:\s*(\w+)} $text -> type

  # table templates ahead of the first type or cell group
  if {![info exists templates] && [regexp {^(type|cell)\s*\(} $text]} {
    set templates 1
    set indent [string range $line 0 [expr {[string first [string index $text 0] $line] - 1}]]
    lappend merged "${indent}lu_table_template(constraint_slews) \{" \
      "$indent  variable_1 : related_pin_transition;" "$indent  variable_2 : constrained_pin_transition;" \
      "$indent  index_1(\"$clock_axis\");" "$indent  index_2(\"$data_axis\");" "$indent\}" \
      "${indent}lu_table_template(clock_slew) \{" "$indent  variable_1 : input_net_transition;" \
      "$indent  index_1(\"$clock_axis\");" "$indent\}" \
      "${indent}lu_table_template(clock_slew_load) \{" "$indent  variable_1 : input_net_transition;" \
      "$indent  variable_2 : total_output_net_capacitance;" "$indent  index_1(\"$clock_axis\");" \
      "$indent  index_2(\"[join [values_of $load_axis] {, }]\");" "$indent\}"
  }
  if {[regexp {^variable_1\s*:\s*total_output_net_capacitance} $text]} {
    set load_axis [lindex $reference [expr {$i + 1}]]
    regsub {index_1} [string trim $load_axis] {values} load_axis
  }

  # stated slew range of every input
  if {$text eq "direction : input;"} {
    lappend merged $line
    set range [expr {[llength [get_clocks -quiet $pin]] ? $clock_slews : $data_slews}]
    lappend merged [regsub {direction.*} $line "max_transition : [lindex $range end];"]
    continue
  }

  # table headers
  if {[regexp {^(\w+)\((scalar|template_1)\) \{$} $text -> name table] && $name ne "lu_table_template"} {
    set within 1
    set indent [string range $line 0 [expr {[string first $name $line] - 1}]]
    if {[regexp {^(setup|hold|recovery|removal)_} $type]} {
      set kind constraint
      lappend merged "$indent$name\(constraint_slews) \{"
    } elseif {$table eq "scalar"} {
      set kind latency
      lappend merged "$indent$name\(clock_slew) \{"
    } else {
      set kind load
      lappend merged "$indent$name\(clock_slew_load) \{"
    }
    continue
  }
  if {$within && [string match "index_1(*" $text]} {
    if {$kind eq "load"} {
      set indent [string range $line 0 [expr {[string first index_1 $line] - 1}]]
      lappend merged "${indent}index_1(\"$clock_axis\");" "${indent}index_2(\"[join [values_of [regsub {index_1} $text {values}]] {, }]\");"
    }
    continue
  }
  if {$within && [string match "values(*" $text]} {
    set within 0
    set indent [string range $line 0 [expr {[string first values $line] - 1}]]
    set rows {}
    foreach clock_slew $clock_slews {
      if {$kind eq "constraint"} {
        lappend rows [join [lmap data_slew $data_slews {
          values_of [lindex [dict get $models ocv,$clock_slew,$data_slew] $i]
        }] ", "]
      } else {
        lappend rows [join [values_of [lindex [dict get $models nominal,$clock_slew,[lindex $data_slews 0]] $i]] ", "]
      }
    }
    if {$kind eq "latency"} {
      lappend merged "${indent}values(\"[join $rows {, }]\");"
    } else {
      lappend merged "${indent}values(\"[join $rows {", "}]\");"
    }
    continue
  }
  lappend merged $line
}
set stream [open $model w]
puts -nonewline $stream [join $merged "\n"]
close $stream
