# macros in columns from the west core edge
# The block's floorplan sets macro_columns, a list of bank numbers for each column from west to east, and
# macro_channel, the room east of each column. Each bank stands level with its two ports as far as its
# column allows. Bank k serves ports 2k and 2k+1, and port 0 lies at the north.
set macro_width [expr {double([[$db findMaster $macro_master] getWidth]) / $dbu}]
set macro_height [expr {double([[$db findMaster $macro_master] getHeight]) / $dbu}]
set banks {}
foreach inst $macros {
  if {![regexp {([0-9]+)} [$inst getName] -> bank]} {
    error "floorplan: no bank number in [$inst getName]"
  }
  lappend banks [list $bank $inst]
}
set banks [lsort -integer -index 0 $banks]
set placed_banks [lsort -integer [concat {*}$macro_columns]]
if {$placed_banks ne [lsort -integer [lmap entry $banks {lindex $entry 0}]]} {
  error "floorplan: the columns hold banks $placed_banks"
}
set port_band [expr {$core_height / 16.0}]

# 2.16 um is a whole number of rows and of M4 tracks, so the macro pins land on tracks
set macro_grid 2.16
set lowest [expr {ceil($core_bottom / $macro_grid - 1e-6) * $macro_grid}]
set highest [expr {floor(($core_top - $macro_height) / $macro_grid + 1e-6) * $macro_grid}]
set pitch [expr {ceil(($macro_height + 2.0) / $macro_grid) * $macro_grid}]
for {set column 0} {$column < [llength $macro_columns]} {incr column} {
  set stack {}
  foreach entry $banks {
    lassign $entry bank inst
    if {$bank in [lindex $macro_columns $column]} {
      set center [expr {$core_top - (2 * $bank + 1) * $port_band}]
      set y [expr {round(($center - $macro_height / 2) / $macro_grid) * $macro_grid}]
      lappend stack [list $bank $inst [expr {min(max($y, $lowest), $highest)}]]
    }
  }

  # push apart neighbours that the clamping at the core edges brought too close
  for {set index 1} {$index < [llength $stack]} {incr index} {
    set above [lindex $stack $index-1 2]
    lset stack $index 2 [expr {min([lindex $stack $index 2], $above - $pitch)}]
  }
  lset stack end 2 [expr {max([lindex $stack end 2], $lowest)}]
  for {set index [expr {[llength $stack] - 2}]} {$index >= 0} {incr index -1} {
    set below [lindex $stack $index+1 2]
    lset stack $index 2 [expr {max([lindex $stack $index 2], $below + $pitch)}]
  }

  set x [expr {$core_left + $column * ($macro_width + $macro_channel)}]
  set x [expr {$core_left + ceil(($x - $core_left) / $site_width - 1e-6) * $site_width}]
  foreach entry $stack {
    lassign $entry bank inst y
    if {$y < $lowest - 1e-6 || $y > $highest + 1e-6} {
      error "floorplan: bank $bank does not fit in column $column"
    }

    # MY turns the pins, on the west edge of the view, to the east
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY
    $inst setPlacementStatus FIRM
    utl::report [format "floorplan: bank %d at %.3f %.3f" $bank $x $y]
  }
}

