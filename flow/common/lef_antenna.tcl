source $::env(RFS_FLOW)/common/pin_antenna.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set cells [antenna_cell_figures [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]]
set path $lef_path

# figure lines of each signal pin, on the layer of its shape
set added [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  set figures [antenna_port_figures $bterm $cells]
  set lines {}
  foreach {key keyword} {metal ANTENNAPARTIALMETALAREA cut ANTENNAPARTIALCUTAREA} {
    foreach tech_layer [$tech getLayers] {
      set layer_name [$tech_layer getName]
      if {[dict exists $figures $key $layer_name]} {
        lappend lines [format "    %s %.4f LAYER %s ;" $keyword [dict get $figures $key $layer_name] $layer_name]
      }
    }
  }
  if {[dict get $figures diff] > 0} {
    lappend lines [format "    ANTENNADIFFAREA %.5f LAYER %s ;" [dict get $figures diff] $layer]
  }
  if {[dict get $figures gate] > 0} {
    lappend lines "    ANTENNAMODEL OXIDE1 ;"
    lappend lines [format "      ANTENNAGATEAREA %.5f LAYER %s ;" [dict get $figures gate] $layer]
  }
  dict set added [$bterm getName] $lines
}

# The figures go after the pin's USE line, where the kit's cells carry theirs.
set stream [open $path]
set lines [split [read $stream] "\n"]
close $stream
set edited {}
set pin ""
set written 0
foreach line $lines {
  set words [regexp -all -inline {\S+} $line]
  if {[lindex $words 0] eq "PIN"} {
    set pin [lindex $words 1]
  }
  if {[string match "ANTENNA*" [lindex $words 0]]} {
    continue
  }
  lappend edited $line
  if {[lindex $words 0] eq "USE" && [dict exists $added $pin]} {
    lappend edited {*}[dict get $added $pin]
    dict unset added $pin
    incr written
  }
}
if {[dict size $added]} {
  utl::error FLW 920 "antenna figures of [dict size $added] ports found no pin in $path: [dict keys $added]"
}
set stream [open $path w]
puts -nonewline $stream [join $edited "\n"]
close $stream
puts "antenna figures at $written pins of $::env(DESIGN_NAME).lef"
