# The first cell of every input net stands at its pin, so that the pin's capacitance in the level's
# Liberty view is that cell's and a short stub, and the chip's driver sees no wire of the level. Ports
# that arrive without a buffer of their own (the clocks, and the scan and test controls that are held by
# case analysis) get one here. The net between pin and buffer is kept from repair, so that no cell is
# added ahead of the buffer, and the buffer is placed at the core's edge next to the pin for legalization
# to settle.
set block [ord::get_db_block]
set core [$block getCoreArea]
set clocks {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clocks [get_full_name $source]
  }
}
set inserted 0
set placed 0

foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    puts "port cells: $name has no load"
    continue
  }

  # own buffer
  set first [[lindex $loads 0] getInst]
  if {[llength $loads] > 1 || ![string match sg13g2_buf_* [[$first getMaster] getName]]} {
    set master [expr {$name in $clocks ? "sg13g2_buf_16" : "sg13g2_buf_4"}]
    set first [odb::dbInst_create $block [[ord::get_db] findMaster $master] "port_buffer_$inserted"]
    set inner [odb::dbNet_create $block "port_net_$inserted"]
    foreach load $loads {
      $load disconnect
      $load connect $inner
    }
    [$first findITerm A] connect $net
    [$first findITerm X] connect $inner
    incr inserted
  }

  # beside the pin, inside the core
  set pin [$bterm getBBox]
  set master [$first getMaster]
  set x [expr {([$pin xMin] + [$pin xMax] - [$master getWidth]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax] - [$master getHeight]) / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $first setLocation $x $y
  $first setPlacementStatus PLACED
  $net setDoNotTouch 1
  incr placed
}
puts "port cells: $placed placed at their pins, $inserted buffers added"
