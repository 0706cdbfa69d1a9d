# floorplan of the base block: outline, macros, pins, rows, taps and the revision B reserve (release 1.4)

set utilization 0.46
set aspect 1.2
set core_space 2.16
set site_width 0.054
set row_height 0.27

# die height is aspect times its width, and cells plus macros fill the core to the utilization
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set a $aspect
set b [expr {-2.0 * $core_space * (1.0 + $aspect)}]
set c [expr {4.0 * $core_space * $core_space - $core_area}]
set die_width [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
set sites [expr {int(ceil(($die_width - 2 * $core_space) / $site_width))}]
set core_width [expr {$sites * $site_width}]
set rows [expr {int(round(($core_area / $core_width) / $row_height))}]
set core_height [expr {$rows * $row_height}]
utl::report [format "floorplan: cells %.1f um2, macros %.1f um2, derived core %.3f x %.3f um" \
  $cell_area $macro_area $core_width $core_height]

# The outline was frozen with the RTL at the size derived above, and later fixes to the RTL keep it.
set sites 2368
set rows 571
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_space}]
set die_height [expr {$core_height + 2 * $core_space}]
utl::report [format "floorplan: frozen core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
  $core_width $core_height $die_width $die_height [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

init_outline $die_width $die_height $core_space

# macros
# two columns of four fit only above about 143 um of core; bank k goes to column k modulo the count
set macro_height [expr {double([[$db findMaster $macro_master] getHeight]) / $dbu}]
if {$core_height < 4 * $macro_height + 8.0} {
  set columns 3
} else {
  set columns 2
}
set macro_columns {}
for {set column 0} {$column < $columns} {incr column} {
  set banks_here {}
  for {set bank $column} {$bank < 8} {incr bank $columns} {
    lappend banks_here $bank
  }
  lappend macro_columns $banks_here
}
set macro_channel 10.0
source flow/macros.tcl

source flow/pins.tcl
source flow/$flow_block/pins.tcl

# rows and taps
# rows keep 1.08 um off the macros, and the pin side gets the same room for access
tapcell -tapcell_master $tap_master -distance 25 -halo_width_x 1.08 -halo_width_y 0.54

# revision B reserve
# half of the rows above the band stay free for the port buffers of the revision B change, and the
# blockage is cut around the taps, since a fixed cell under a partial blockage fails the placement check
set reserve_top [expr {$core_bottom + 3.24}]
set reserve_left [expr {round($revb_start * $dbu)}]
set reserve_right [expr {round(($revb_end + 0.5) * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $reserve_top * $dbu || [$box xMax] <= $reserve_left || [$box xMin] >= $reserve_right} {
    continue
  }
  set taps {}
  foreach inst [$block getInsts] {
    set tap [$inst getBBox]
    if {[$tap yMin] == [$box yMin] && [$tap xMax] > $reserve_left && [$tap xMin] < $reserve_right} {
      lappend taps [list [$tap xMin] [$tap xMax]]
    }
  }
  set x [expr {max($reserve_left, [$box xMin])}]
  foreach tap [lsort -integer -index 0 $taps] {
    if {[lindex $tap 0] > $x} {
      create_blockage -region [list [expr {double($x) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([lindex $tap 0]) / $dbu}] [expr {double([$box yMax]) / $dbu}]] -max_density 50
    }
    set x [lindex $tap 1]
  }
  set right [expr {min($reserve_right, [$box xMax])}]
  if {$right > $x} {
    create_blockage -region [list [expr {double($x) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double($right) / $dbu}] [expr {double([$box yMax]) / $dbu}]] -max_density 50
  }
}

