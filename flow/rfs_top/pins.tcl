proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# pins spread evenly from start to end along one edge, alternating two layers on the cell grid
proc spread {names edge start end layers} {
  set die [[ord::get_db_block] getDieArea]
  set die_left [ord::dbu_to_microns [$die xMin]]
  set die_right [ord::dbu_to_microns [$die xMax]]
  set die_bottom [ord::dbu_to_microns [$die yMin]]
  set die_top [ord::dbu_to_microns [$die yMax]]
  set step [expr {($end - $start) / [llength $names]}]
  set index 0
  foreach name $names {
    set position [expr {$start + ($index + 0.5) * $step}]
    set layer [lindex $layers [expr {$index % 2}]]
    switch $edge {
      north {
        set location [list [expr {round($position / 0.48) * 0.48}] [expr {$die_top - 0.5}]]
        set size {0.26 1.0}
      }
      south {
        set location [list [expr {round($position / 0.48) * 0.48}] [expr {$die_bottom + 0.5}]]
        set size {0.26 1.0}
      }
      west {
        set location [list [expr {$die_left + 0.5}] [expr {round($position / 0.42) * 0.42}]]
        set size {1.0 0.26}
      }
      east {
        set location [list [expr {$die_right - 0.5}] [expr {round($position / 0.42) * 0.42}]]
        set size {1.0 0.26}
      }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    incr index
  }
}

set die [[ord::get_db_block] getDieArea]
set die_left [ord::dbu_to_microns [$die xMin]]
set die_bottom [ord::dbu_to_microns [$die yMin]]
set die_top [ord::dbu_to_microns [$die yMax]]
set middle [expr {($die_bottom + $die_top) / 2.0}]
set column 350.0

# motion input on the north half of the west edge, memory ports on its south half
spread [concat mv_valid mv_ready [bus mv_data 96]] west [expr {$middle + 60.0}] [expr {$die_top - 40.0}] {Metal3 Metal5}
spread {core_clk core_rst_n} west [expr {$middle - 20.0}] [expr {$middle + 20.0}] {Metal3 Metal5}
spread [concat mret_valid [bus mret_tag 10] [bus mret_data 64] mret_credit mreq_valid mreq_ready [bus mreq_data 48]] \
  west [expr {$die_bottom + 40.0}] [expr {$middle - 60.0}] {Metal3 Metal5}

# interpolator output on the east edge, level with the central channel
spread [concat pix_credit pix_valid [bus pix_data 64]] east [expr {$middle - 300.0}] [expr {$middle + 300.0}] {Metal3 Metal5}

# apb at the west end of the north edge, over its registers
spread [concat apb_pclk apb_presetn apb_psel apb_penable apb_pwrite [bus apb_paddr 12] [bus apb_pwdata 32] \
  [bus apb_prdata 32] apb_pready apb_pslverr] north [expr {$die_left + 20.0}] [expr {$die_left + $column}] {Metal2 Metal4}

# scan on the south edge under the west column
spread [concat scan_en scan_mode [bus scan_in 9] [bus scan_out 9]] south [expr {$die_left + 40.0}] [expr {$die_left + $column - 20.0}] {Metal2 Metal4}
