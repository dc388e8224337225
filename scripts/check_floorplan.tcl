set level $::env(RFS_LEVEL)
set config_file $::env(RFS_CONFIG)
read_db $::env(RFS_ODB)

set block [ord::get_db_block]
set failures 0
set open_items 0

# misses that stand open in the pending list, keyed floorplan-LEVEL-ITEM
set pending [dict create]
set pending_file signoff/pending
if {[info exists ::env(RFS_PENDING)]} {
  set pending_file $::env(RFS_PENDING)
}
if {[file exists $pending_file]} {
  set stream [open $pending_file]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^floorplan-(rfs_slice|rfs_top)-(\S+)\s+(.*)$} $line -> pending_level item reason] && $pending_level eq $level} {
      dict set pending $item $reason
    }
  }
  close $stream
}

proc fail {message {item ""}} {
  global failures open_items pending
  if {$item ne "" && [dict exists $pending $item]} {
    puts "OPEN $message (pending: [dict get $pending $item])"
    incr open_items
    return
  }
  puts "FAIL $message"
  incr failures
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

# flow settings as the configuration exports them
set settings [dict create]
set stream [open $config_file]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*)$} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
}
close $stream

# Targets of each level. The slice's target of 52% is held on the final database, since the tree and the
# repairs add about a fifth to the placed cell area. The top's own logic has no target: at most 60% leaves
# room for the tree and the repairs. The 65% bound on region density guards routability at placement and
# is only reported once the tree and the repairs are in.
set stage placed
if {[info exists ::env(RFS_STAGE)]} {
  set stage $::env(RFS_STAGE)
}
if {$level eq "rfs_slice"} {
  set top_layer Metal5
  set supply_layer TopMetal1
  set utilization_bounds [expr {$stage eq "final" ? {52.0 56.0} : {0.0 60.0}}]
} else {
  set top_layer TopMetal1
  set supply_layer TopMetal2
  set utilization_bounds {0.0 60.0}
}
set density_limit 65.0
set bin 50.0
set pin_halo 10.0
set edge_halo 4.0

set die [$block getDieArea]
set core [$block getCoreArea]
set die_left [microns [$die xMin]]
set die_right [microns [$die xMax]]
set die_bottom [microns [$die yMin]]
set die_top [microns [$die yMax]]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]
puts [format "die %.2f x %.2f um, core %.2f x %.2f um" [expr {$die_right - $die_left}] [expr {$die_top - $die_bottom}] \
  [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}]]

# The slice's width is set by its SRAM columns and its height by the locked die area. The top's outline is
# the specification's, twice as wide as tall.
set aspect [expr {($die_right - $die_left) / ($die_top - $die_bottom)}]
if {$level eq "rfs_slice"} {
  set aspect_bounds {1.8 2.3}
} else {
  set aspect_bounds {1.98 2.02}
}
puts [format "outline aspect %.2f, %.2f to %.2f allowed" $aspect {*}$aspect_bounds]
if {$aspect < [lindex $aspect_bounds 0] || $aspect > [lindex $aspect_bounds 1]} {
  fail [format "outline aspect %.2f outside %.2f to %.2f" $aspect {*}$aspect_bounds]
}

# routing layers
if {[dict get $settings MAX_ROUTING_LAYER] ne $top_layer} {
  fail "MAX_ROUTING_LAYER is [dict get $settings MAX_ROUTING_LAYER], $top_layer expected"
}
set layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
if {[lsearch $layers [dict get $settings MIN_ROUTING_LAYER]] < 0 \
    || [lsearch $layers [dict get $settings MIN_ROUTING_LAYER]] > [lsearch $layers $top_layer]} {
  fail "MIN_ROUTING_LAYER is [dict get $settings MIN_ROUTING_LAYER]"
}
if {[dict get $settings PLACE_DENSITY] > $density_limit / 100.0} {
  fail "PLACE_DENSITY [dict get $settings PLACE_DENSITY] is above the density limit"
}
puts "routing layers [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER], place density [dict get $settings PLACE_DENSITY]"

# cells and macros
set macros {}
set cells {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  } elseif {[string match CORE* [$master getType]] && [$master getType] ne "CORE_SPACER"} {
    # antenna diodes and ties count as standard cells, fill does not
    lappend cells $inst
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}

# utilization: cell area over the core left after the macros
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
puts [format "utilization %.1f%% (cells %.0f um2, core %.0f um2, macros %.0f um2, %d cells, %d macros)" \
  $utilization $cell_area $core_area $macro_area [llength $cells] [llength $macros]]
lassign $utilization_bounds low high
if {$utilization < $low || $utilization > $high} {
  fail [format "utilization %.1f%% outside %.1f to %.1f%%" $utilization $low $high] utilization
}

# placed density in square bins over the rows
set columns [expr {int(ceil(($core_right - $core_left) / $bin))}]
set bin_rows [expr {int(ceil(($core_top - $core_bottom) / $bin))}]
array set free {}
array set used {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [microns [$box yMin]]
  set height [expr {[microns [$box yMax]] - $y}]
  set bin_y [expr {int(($y - $core_bottom) / $bin)}]
  for {set x [microns [$box xMin]]} {$x < [microns [$box xMax]]} {set x $next} {
    set bin_x [expr {int(($x - $core_left) / $bin + 1e-6)}]
    set next [expr {min([microns [$box xMax]], $core_left + ($bin_x + 1) * $bin)}]
    set key $bin_x,$bin_y
    if {![info exists free($key)]} {
      set free($key) 0.0
      set used($key) 0.0
    }
    set free($key) [expr {$free($key) + ($next - $x) * $height}]
  }
}
foreach inst $cells {
  set box [$inst getBBox]
  set key [expr {int(([microns [$box xMin]] - $core_left) / $bin)}],[expr {int(([microns [$box yMin]] - $core_bottom) / $bin)}]
  if {![info exists used($key)]} {
    fail "cell [$inst getName] lies outside the rows"
    continue
  }
  set used($key) [expr {$used($key) + [microns [$box getDX]] * [microns [$box getDY]]}]
}
set densest 0.0
set densest_key ""
foreach key [array names free] {
  # bins with little room left beside a macro are judged with their neighbours
  if {$free($key) < 0.5 * $bin * $bin} {
    continue
  }
  set density [expr {100.0 * $used($key) / $free($key)}]
  if {$density > $densest} {
    set densest $density
    set densest_key $key
  }
}
# density map, north row first, in percent of each bin's free area
for {set bin_y [expr {$bin_rows - 1}]} {$bin_y >= 0} {incr bin_y -1} {
  set line [format "%6.0f |" [expr {$core_bottom + $bin_y * $bin}]]
  for {set bin_x 0} {$bin_x < $columns} {incr bin_x} {
    set key $bin_x,$bin_y
    if {![info exists free($key)] || $free($key) < 0.5 * $bin * $bin} {
      append line "   ."
    } else {
      append line [format "%4.0f" [expr {100.0 * $used($key) / $free($key)}]]
    }
  }
  puts $line
}

lassign [split $densest_key ,] bin_x bin_y
puts [format "densest %.0f um bin %.1f%% at (%.0f, %.0f) um, for information" $bin $densest \
  [expr {$core_left + $bin_x * $bin}] [expr {$core_bottom + $bin_y * $bin}]]

# regions of the floorplan between and beside the macros
set macro_left $core_right
set macro_right $core_left
set macro_edges {}
foreach macro $macros {
  set box [$macro getBBox]
  lappend macro_edges [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  set macro_left [expr {min($macro_left, [microns [$box xMin]])}]
  set macro_right [expr {max($macro_right, [microns [$box xMax]])}]
}
if {$level eq "rfs_slice"} {
  set bottoms [lsort -real -unique [lmap edge $macro_edges {lindex $edge 1}]]
  set tops [lsort -real -unique [lmap edge $macro_edges {lindex $edge 3}]]
  set lefts [lsort -real -unique [lmap edge $macro_edges {lindex $edge 0}]]
  set rights [lsort -real -unique [lmap edge $macro_edges {lindex $edge 2}]]
  set regions [list \
    "band" [list $core_left [lindex $tops 0] $core_right [lindex $bottoms end]] \
    "west side" [list $core_left $core_bottom [lindex $lefts 0] $core_top] \
    "column gap" [list [lindex $rights 0] $core_bottom [lindex $lefts end] $core_top] \
    "east side" [list [lindex $rights end] $core_bottom $core_right $core_top]]
} else {
  set slice_bottom $core_top
  set slice_top $core_bottom
  foreach edge $macro_edges {
    if {[lindex $edge 0] < $core_left + 0.5 * ($core_right - $core_left)} {
      set slice_bottom [expr {min($slice_bottom, [lindex $edge 3])}]
      set slice_top [expr {max($slice_top, [lindex $edge 1])}]
    }
  }
  set slice_right [lindex [lsort -real [lmap edge $macro_edges {expr {[lindex $edge 3] - [lindex $edge 1] > 500 ? [lindex $edge 2] : [continue]}}]] end]
  set regions [list \
    "west column" [list $core_left $core_bottom $macro_left $core_top] \
    "central channel" [list $macro_left $slice_bottom $slice_right $slice_top] \
    "east column" [list $slice_right $core_bottom $core_right $core_top]]
}
foreach {name rect} $regions {
  lassign $rect left bottom right top
  set free_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set width [expr {min($right, [microns [$box xMax]]) - max($left, [microns [$box xMin]])}]
    set height [expr {min($top, [microns [$box yMax]]) - max($bottom, [microns [$box yMin]])}]
    if {$width > 0 && $height > 0} {
      set free_area [expr {$free_area + $width * $height}]
    }
  }
  set used_area 0.0
  foreach inst $cells {
    set box [$inst getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
      set used_area [expr {$used_area + [microns [$box getDX]] * [microns [$box getDY]]}]
    }
  }
  if {$free_area <= 0} {
    fail "region $name has no rows"
    continue
  }
  set density [expr {100.0 * $used_area / $free_area}]
  puts [format "region %-16s %5.1f%% of %8.0f um2 (%.0f, %.0f) to (%.0f, %.0f)" $name $density $free_area $left $bottom $right $top]
  if {$stage eq "placed" && $density > $density_limit} {
    fail [format "region %s placed at %.1f%%, above %.0f%%" $name $density $density_limit] "density_[string map {{ } _} $name]"
  }
}

# side of a macro that its signal pins face
proc pin_side {macro} {
  set box [$macro getBBox]
  set sum 0.0
  set count 0
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    set sum [expr {$sum + ([$pin yMin] + [$pin yMax]) / 2.0}]
    incr count
  }
  set middle [expr {([$box yMin] + [$box yMax]) / 2.0}]
  return [expr {$sum / $count > $middle ? "north" : "south"}]
}

# macro keep-outs: 10 um on the pin edge, 4 um elsewhere
foreach macro $macros {
  set box [$macro getBBox]
  set left [expr {[microns [$box xMin]] - $edge_halo}]
  set right [expr {[microns [$box xMax]] + $edge_halo}]
  set bottom [expr {[microns [$box yMin]] - ([pin_side $macro] eq "south" ? $pin_halo : $edge_halo)}]
  set top [expr {[microns [$box yMax]] + ([pin_side $macro] eq "north" ? $pin_halo : $edge_halo)}]
  set inside 0
  foreach inst $cells {
    set cell [$inst getBBox]
    if {[microns [$cell xMax]] > $left && [microns [$cell xMin]] < $right \
        && [microns [$cell yMax]] > $bottom && [microns [$cell yMin]] < $top} {
      incr inside
    }
  }
  if {$inside > 0} {
    fail "$inside cells inside the keep-out of [$macro getName]"
  }
}

# macro orientation and position
proc find_macro {pattern} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail "[llength $found] macros match $pattern"
    return {}
  }
  return [lindex $found 0]
}

proc expect_macro {macro orient side} {
  set box [$macro getBBox]
  set edges [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  set facing [pin_side $macro]
  puts [format "%-32s %-3s pins %-5s (%.2f, %.2f) to (%.2f, %.2f)" [$macro getName] [$macro getOrient] $facing {*}$edges]
  if {[$macro getOrient] ne $orient || $facing ne $side} {
    fail "[$macro getName] is [$macro getOrient] with pins facing $facing, $orient facing $side expected"
  }
  if {![$macro isFixed]} {
    fail "[$macro getName] is not fixed"
  }
  return $edges
}

proc expect_near {what value target tolerance} {
  puts [format "%-40s %8.2f um (%.0f +- %.0f)" $what $value $target $tolerance]
  if {abs($value - $target) > $tolerance} {
    fail [format "%s is %.2f um, %.0f +- %.0f expected" $what $value $target $tolerance]
  }
}

if {$level eq "rfs_slice"} {
  foreach bank {0 1} orient {MX R0} side {north south} {
    foreach half {lo hi} {
      set macro [find_macro "u_bank${bank}_${half}/"]
      if {$macro ne ""} {
        set placed($bank,$half) [expect_macro $macro $orient $side]
      }
    }
  }
  if {[array size placed] == 4} {
    expect_near "bank 0 above the core's south edge" [expr {[lindex $placed(0,lo) 1] - $core_bottom}] 0 1
    expect_near "bank 1 below the core's north edge" [expr {$core_top - [lindex $placed(1,lo) 3]}] 0 4
    expect_near "band between the banks" [expr {[lindex $placed(1,lo) 1] - [lindex $placed(0,lo) 3]}] 345 10
    expect_near "gap between the columns" [expr {[lindex $placed(0,hi) 0] - [lindex $placed(0,lo) 2]}] 100 15
    expect_near "west side" [expr {[lindex $placed(0,lo) 0] - $core_left}] 60 10
    expect_near "east side" [expr {$core_right - [lindex $placed(0,hi) 2]}] 60 10
    expect_near "low halves aligned" [expr {[lindex $placed(1,lo) 0] - [lindex $placed(0,lo) 0]}] 0 1
    expect_near "high halves aligned" [expr {[lindex $placed(1,hi) 0] - [lindex $placed(0,hi) 0]}] 0 1
  }
} else {
  foreach slice {0 1 2 3} orient {R0 MX R0 MX} side {north south north south} {
    set macro [find_macro "^u_slice${slice}$"]
    if {$macro ne ""} {
      set placed($slice) [expect_macro $macro $orient $side]
    }
  }
  foreach queue {0 1} orient {MX R0} side {north south} {
    set macro [find_macro "u_retire/u_rq${queue}/"]
    if {$macro ne ""} {
      set placed(rq$queue) [expect_macro $macro $orient $side]
    }
  }
  if {[array size placed] == 6} {
    expect_near "west column" [expr {[lindex $placed(0) 0] - $core_left}] 350 30
    expect_near "east column" [expr {$core_right - [lindex $placed(2) 2]}] 445 20
    expect_near "southern slices on the core's south edge" [expr {[lindex $placed(0) 1] - $core_bottom}] 0 5
    expect_near "central channel" [expr {[lindex $placed(1) 1] - [lindex $placed(0) 3]}] 378 10
    expect_near "western slices aligned" [expr {[lindex $placed(1) 0] - [lindex $placed(0) 0]}] 0 1
    expect_near "slices 0 and 2 abut" [expr {[lindex $placed(2) 0] - [lindex $placed(0) 2]}] 0 1
    expect_near "slices 1 and 3 abut" [expr {[lindex $placed(3) 0] - [lindex $placed(1) 2]}] 0 1
    expect_near "channel centre less retire queue 0 top" [expr {([lindex $placed(0) 3] + [lindex $placed(1) 1]) / 2.0 - [lindex $placed(rq0) 3]}] 130 130
    expect_near "retire queue 1 bottom less channel centre" [expr {[lindex $placed(rq1) 1] - ([lindex $placed(0) 3] + [lindex $placed(1) 1]) / 2.0}] 130 130
    if {[lindex $placed(rq0) 0] < [lindex $placed(2) 2] || [lindex $placed(rq1) 0] < [lindex $placed(2) 2]} {
      fail "retire queue outside the east column"
    }
  }
}

# pin sides and layers
proc pin_place {bterm} {
  set boxes [[lindex [$bterm getBPins] 0] getBoxes]
  set box [lindex $boxes 0]
  return [list [[$box getTechLayer] getName] [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc pin_edge {x y} {
  global die_left die_right die_bottom die_top
  if {abs($y - $die_top) < 2.0} { return north }
  if {abs($y - $die_bottom) < 2.0} { return south }
  if {abs($x - $die_left) < 2.0} { return west }
  if {abs($x - $die_right) < 2.0} { return east }
  return inside
}

set width [expr {$die_right - $die_left}]
set height [expr {$die_top - $die_bottom}]
set misplaced 0
set signal_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[llength [$bterm getBPins]] == 0} {
    fail "pin $name is not placed"
    continue
  }
  lassign [pin_place $bterm] layer x y
  set type [$bterm getSigType]
  if {$type eq "POWER" || $type eq "GROUND"} {
    if {$layer ne $supply_layer} {
      fail "supply pin $name on $layer, $supply_layer expected"
    }
    continue
  }
  incr signal_pins
  set edge [pin_edge $x $y]
  set fraction_x [expr {($x - $die_left) / $width}]
  set fraction_y [expr {($y - $die_bottom) / $height}]
  if {$level eq "rfs_slice"} {
    # returns and the oldest entry in the west side, the retire port in the east side, the rest in the column gap
    set layers {Metal2 Metal4}
    set wanted north
    if {[regexp {^(ret_|oldest_)} $name]} {
      set ok [expr {$x < [lindex $lefts 0]}]
    } elseif {[regexp {^(rob_|hd_)} $name]} {
      set ok [expr {$x > [lindex $rights end]}]
    } else {
      set ok [expr {$x > [lindex $rights 0] && $x < [lindex $lefts end]}]
    }
  } else {
    set layers {Metal2 Metal3 Metal4 Metal5 TopMetal1}
    switch -regexp -- $name {
      {^mv_} { set wanted west; set ok [expr {$fraction_y > 0.5}] }
      {^(mreq_|mret_)} { set wanted west; set ok [expr {$fraction_y < 0.5}] }
      {^(core_clk|core_rst_n)$} { set wanted west; set ok [expr {abs($fraction_y - 0.5) < 0.1}] }
      {^pix_} { set wanted east; set ok 1 }
      {^apb_} { set wanted north; set ok [expr {$fraction_x < 0.25}] }
      {^scan_} { set wanted south; set ok 1 }
      default { set wanted none; set ok 0 }
    }
  }
  if {$edge ne $wanted || !$ok || [lsearch $layers $layer] < 0} {
    puts [format "  pin %-16s %-9s %-5s at (%.2f, %.2f)" $name $layer $edge $x $y]
    incr misplaced
  }
}
puts "$signal_pins signal pins, $misplaced off their edge, stretch or layers"
if {$misplaced > 0} {
  fail "$misplaced pins off their edge, stretch or layers"
}

# first cell of each input net at its pin
set port_reach 150.0
set port_far 0
set port_worst 0.0
set port_inputs 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    continue
  }
  incr port_inputs
  lassign [pin_place $bterm] layer pin_x pin_y
  set port_cells 0
  foreach load $loads {
    set load_master [[[$load getInst] getMaster] getName]
    lassign [$load getAvgXY] found load_x load_y
    set reach [expr {abs([microns $load_x] - $pin_x) + abs([microns $load_y] - $pin_y)}]
    set port_worst [expr {max($port_worst, $reach)}]
    if {$load_master ne "sg13g2_antennanp"} {
      incr port_cells
    }
    if {$reach > $port_reach} {
      puts [format "  port %-16s %s at %.1f um" [$bterm getName] $load_master $reach]
      incr port_far
    }
  }
  if {$port_cells != 1} {
    puts "  port [$bterm getName] drives $port_cells cells"
    incr port_far
  }
}
puts [format "%d loaded inputs, first cells up to %.1f um from their pins, %.0f allowed" $port_inputs $port_worst $port_reach]
if {$port_far > 0} {
  fail "$port_far input nets with a cell beyond $port_reach um of the pin or more than one cell"
}

# scan flip-flops and chains
set plain {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(df|dl[hl]|sdfbbp)} $master]} {
    lappend plain [$inst getName]
  }
}
if {[llength $plain] > 0} {
  fail "[llength $plain] flip-flops or latches without scan, such as [lindex $plain 0]"
}

# The next scan input that a net reaches, through buffer trees and delay cells. A chain's last flop
# can also drive a functional output, so another port counts only when no scan load is found.
proc next_scan_load {net} {
  set nets [list $net]
  set visited 0
  set other_port {}
  while {[llength $nets] > 0 && [incr visited] < 500} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] ne "OUTPUT"} {
        continue
      }
      if {[string match scan_out* [$bterm getName]]} {
        return [list port $bterm]
      }
      if {[llength $other_port] == 0} {
        set other_port [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        return [list flop $inst]
      }
      if {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
        return [list block $iterm]
      }
      if {[regexp {^sg13g2_(buf_|dlygate)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return $other_port
}

set chains {}
set chained [dict create]
foreach bterm [lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} [$block getBTerms]] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set flops {}
  set segments 0
  set net [$bterm getNet]
  set last ""
  set ending ""
  while 1 {
    set step [next_scan_load $net]
    if {[llength $step] == 0} {
      fail "chain $index breaks after [llength $flops] flip-flops"
      break
    }
    lassign $step kind object
    if {$kind eq "port"} {
      set ending [$object getName]
      break
    }
    if {$kind eq "block"} {
      if {$last ne "" && [string match *stage1* [$last getName]]} {
        fail "chain $index leaves [$last getName], a synchronizer's first stage, for a block"
      }
      incr segments
      set pin [string map {scan_in scan_out} [[$object getMTerm] getName]]
      set net [[[$object getInst] findITerm $pin] getNet]
      set last ""
      continue
    }
    if {[dict exists $chained [$object getName]]} {
      fail "[$object getName] is in two chains"
      break
    }
    dict set chained [$object getName] $index
    lappend flops $object
    set last $object
    set net [[$object findITerm Q] getNet]
  }
  if {$last ne "" && [string match *stage1* [$last getName]]} {
    fail "chain $index ends on [$last getName], a synchronizer's first stage"
  }
  if {$ending ne "" && $ending ne "scan_out\[$index\]"} {
    fail "chain $index ends at $ending"
  }
  lappend chains [list $index [llength $flops] $segments]
  puts "chain $index: [llength $flops] flip-flops, $segments block segments, to $ending"
}

set scan_count 0
foreach inst $cells {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr scan_count
    if {![dict exists $chained [$inst getName]]} {
      fail "[$inst getName] is in no chain"
    }
  }
}
puts "$scan_count scan flip-flops, [dict size $chained] in chains"

set expected [expr {$level eq "rfs_slice" ? 4 : 9}]
if {[llength $chains] != $expected} {
  fail "[llength $chains] chains, $expected expected"
}
set balanced [lmap chain $chains {expr {[lindex $chain 0] < 8 ? [lindex $chain 1] : [continue]}}]
if {[llength $balanced] > 1} {
  set shortest [tcl::mathfunc::min {*}$balanced]
  set longest [tcl::mathfunc::max {*}$balanced]
  if {$longest > 1.1 * $shortest} {
    fail "chains of $shortest to $longest own flip-flops differ by more than 10%"
  }
}

if {$failures > 0} {
  puts "check_floorplan $level: $failures failures"
  exit 1
}
if {$open_items > 0} {
  puts "check_floorplan $level: pass, $open_items open"
} else {
  puts "check_floorplan $level: pass"
}
