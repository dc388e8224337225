# Synthesis leaves one tie cell for each constant of a module, and the flow keeps them shared.
# Once the loads are placed, each tie net is cut into groups of eight neighbouring pins with a tie
# cell of their own, which keeps within the fanout limit at a fraction of one tie cell for every pin.
set block [ord::get_db_block]
set group 8
set band [ord::microns_to_dbu 20.0]
set created 0

set ties {}
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_tie(hi|lo)$} [[$inst getMaster] getName]]} {
    lappend ties $inst
  }
}

foreach tie $ties {
  set output ""
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  set net [$output getNet]
  if {$net eq "NULL"} {
    continue
  }

  # loads in a serpentine through horizontal bands
  set keyed {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $output} {
      continue
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $x $y $iterm]
  }
  if {[llength $keyed] <= $group} {
    continue
  }
  set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]

  set parts [split_even $keyed [expr {([llength $keyed] + $group - 1) / $group}]]
  set first 1
  foreach part $parts {
    set x [expr {[tcl::mathop::+ {*}[lmap item $part {lindex $item 2}]] / [llength $part]}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $part {lindex $item 3}]] / [llength $part]}]
    if {$first} {
      set driver $tie
      set first 0
    } else {
      incr created
      set driver [odb::dbInst_create $block [$tie getMaster] "[$tie getName]_$created"]
      set part_net [odb::dbNet_create $block "[$net getName]_$created"]
      foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect $part_net
        }
      }
      foreach item $part {
        set iterm [lindex $item 4]
        $iterm disconnect
        $iterm connect $part_net
      }
    }
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
  }
}
puts "tie cells: [llength $ties] shared, $created added for groups of $group"
