set level $::env(RFS_LEVEL)
set views $::env(RFS_VIEWS)
set failures 0

proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

# every file of the level
set names [list $level.gds $level.lef $level.v ${level}_func.sdc ${level}_shift.sdc]
foreach corner {slow typ fast} {
  lappend names ${level}_$corner.lib ${level}_$corner.spef
}
foreach name $names {
  if {![file size [file join $views $name]]} {
    fail "$name missing or empty"
  }
}
if {$failures} {
  exit 1
}

# the final database, then the abstract beside it
read_db $::env(RFS_ODB)
set block [ord::get_db_block]
read_lef [file join $views $level.lef]
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
  fail "$level.lef holds no macro $level"
  exit 1
}

# outline
set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set width [microns [$master getWidth]]
set height [microns [$master getHeight]]
puts [format "size %.2f x %.2f, die %.2f x %.2f" $width $height $die_width $die_height]
if {abs($width - $die_width) > 0.001 || abs($height - $die_height) > 0.001} {
  fail "abstract size differs from the die"
}

proc shapes_of_mterm {term} {
  set found {}
  foreach mpin [$term getMPins] {
    foreach box [$mpin getGeometry] {
      lappend found [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort -unique $found]
}

proc shapes_of_bterm {term} {
  set found {}
  foreach bpin [$term getBPins] {
    foreach box [$bpin getBoxes] {
      lappend found [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort -unique $found]
}

proc edge_of {shape} {
  lassign $shape layer x0 y0 x1 y1
  set width [$::master getWidth]
  set height [$::master getHeight]
  if {$y1 == $height} { return north }
  if {$y0 == 0} { return south }
  if {$x0 == 0} { return west }
  if {$x1 == $width} { return east }
  return inside
}

# edges and layers that the floorplan gives each group of pins
if {$level eq "rfs_slice"} {
  set rules {{.*} north {Metal2 Metal4}}
  set supply_layer TopMetal1
} else {
  set rules {
    {^(mv_|mreq_|mret_|core_clk$|core_rst_n$)} west {Metal3 Metal5}
    {^pix_} east {Metal3 Metal5}
    {^apb_} north {Metal2 Metal4}
    {^scan_} south {Metal2 Metal4}
  }
  set supply_layer TopMetal2
}

# pins of the abstract against the database's own
set summary [dict create]
foreach term [$master getMTerms] {
  set name [$term getName]
  set bterm [$block findBTerm $name]
  set shapes [shapes_of_mterm $term]
  if {$bterm eq "NULL"} {
    fail "pin $name is not a port of the database"
    continue
  }
  if {$shapes ne [shapes_of_bterm $bterm]} {
    fail "pin $name differs from the database ([llength $shapes] shapes)"
  }
  if {[$term getSigType] in {POWER GROUND}} {
    set layers [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
    dict lappend summary "supply $name" {*}[lmap shape $shapes {lindex $shape 0}]
    if {$layers ne [list $supply_layer]} {
      fail "supply pin $name on $layers, $supply_layer expected"
    }
    continue
  }
  if {[llength $shapes] != 1} {
    fail "pin $name has [llength $shapes] shapes"
    continue
  }
  set shape [lindex $shapes 0]
  set edge [edge_of $shape]
  set group [lindex [split $name _] 0]
  dict lappend summary $group "$edge [lindex $shape 0]"
  set matched 0
  foreach {pattern wanted layers} $rules {
    if {[regexp $pattern $name]} {
      set matched 1
      if {$edge ne $wanted || [lindex $shape 0] ni $layers} {
        fail "pin $name on the $edge edge in [lindex $shape 0], $wanted in $layers expected"
      }
      break
    }
  }
  if {!$matched} {
    fail "pin $name belongs to no group of the floorplan"
  }
}
foreach bterm [$block getBTerms] {
  if {[$master findMTerm [$bterm getName]] eq "NULL"} {
    fail "port [$bterm getName] has no pin in the abstract"
  }
}
dict for {group places} $summary {
  set counts {}
  foreach place [lsort -unique $places] {
    lappend counts "$place [llength [lsearch -all -exact $places $place]]"
  }
  puts [format "  %-12s %s" $group [join $counts {, }]]
}

# obstructions, and TopMetal2 left to the chip's grid
set blocked {}
foreach box [$master getObstructions] {
  lappend blocked [[$box getTechLayer] getName]
}
set blocked [lsort -unique $blocked]
puts "obstructions on [join $blocked {, }]"
if {"TopMetal2" in $blocked} {
  fail "the abstract blocks TopMetal2"
}

# antenna figures of the abstract against the database and the cells' own LEFs
source [file join [file dirname [info script]] .. flow common pin_antenna.tcl]
set cell_lefs [list [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_stdcell lef sg13g2_stdcell.lef]]
foreach lib [[ord::get_db] getLibs] {
  foreach cell [$lib getMasters] {
    set name [$cell getName]
    if {![$cell isBlock] || $name eq $level} {
      continue
    }
    if {[string match RM_IHPSG13_* $name]} {
      lappend cell_lefs [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_sram lef $name.lef]
    } else {
      lappend cell_lefs [file join [file dirname $views] $name $name.lef]
    }
  }
}
foreach lef $cell_lefs {
  if {![file readable $lef]} {
    fail "cell LEF $lef not readable"
  }
}
if {$failures} {
  puts "check-views $level: FAIL ($failures)"
  exit 1
}
set cells [antenna_cell_figures $cell_lefs]
set abstract [antenna_cell_figures [list [file join $views $level.lef]]]
set tolerance 0.0001
set compared 0
set largest 0.0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set name [$bterm getName]
  if {![dict exists $abstract $level/$name]} {
    continue
  }
  set expected [antenna_port_figures $bterm $cells]
  set found [dict get $abstract $level/$name]
  set checks [list gate [dict get $expected gate] [dict get $found gate] diff [dict get $expected diff] [dict get $found diff]]
  foreach key {metal cut} {
    foreach layer [lsort -unique [concat [dict keys [dict get $expected $key]] [dict keys [dict get $found $key]]]] {
      set values {}
      foreach side [list $expected $found] {
        lappend values [expr {[dict exists $side $key $layer] ? [dict get $side $key $layer] : 0.0}]
      }
      lappend checks "$key $layer" {*}$values
    }
  }
  foreach {figure database lef} $checks {
    set difference [expr {abs($database - $lef)}]
    set largest [expr {max($largest, $difference)}]
    if {$difference > $tolerance} {
      fail [format "pin %s antenna %s %.5f in the abstract, %.5f in the database" $name $figure $lef $database]
    }
  }
  incr compared
}
puts [format "antenna figures of %d pins, largest difference %.6f um2" $compared $largest]

if {$failures} {
  puts "check-views $level: FAIL ($failures)"
  exit 1
}
puts "check-views $level: PASS"
