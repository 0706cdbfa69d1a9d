source flow/setup.tcl
source flow/scan.tcl

load_design netlist

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# core size
# every DFFHQN counts as its SDFH twin, since the swap follows the floorplan
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $macro_master} {
    lappend macros $inst
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    continue
  }
  if {[regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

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

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_space $core_space [expr {$die_width - $core_space}] [expr {$die_height - $core_space}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set core_left $core_space
set core_bottom $core_space
set core_top [expr {$die_height - $core_space}]

# macros
# bank k serves ports 2k and 2k+1, and port 0 lies at the north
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

# two columns of four fit only above about 143 um of core
set channel 10.0
if {$core_height < 4 * $macro_height + 8.0} {
  set columns 3
} else {
  set columns 2
}
set port_band [expr {$core_height / 16.0}]

# 2.16 um is a whole number of rows and of M4 tracks, so the macro pins land on tracks
set macro_grid 2.16
set lowest [expr {ceil($core_bottom / $macro_grid - 1e-6) * $macro_grid}]
set highest [expr {floor(($core_top - $macro_height) / $macro_grid + 1e-6) * $macro_grid}]
set pitch [expr {ceil(($macro_height + 2.0) / $macro_grid) * $macro_grid}]
for {set column 0} {$column < $columns} {incr column} {
  set stack {}
  foreach entry $banks {
    lassign $entry bank inst
    if {$bank % $columns == $column} {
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

  set x [expr {$core_left + $column * ($macro_width + $channel)}]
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

source flow/pins.tcl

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

# scan flops
swap_scan_flops

source flow/pdn.tcl

save_stage 1_floorplan
