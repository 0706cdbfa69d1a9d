source flow/setup.tcl
source flow/scan.tcl

load_design 1_floorplan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the register of a pass-through bit with the inverters and buffers between it, its pin and the other stage
proc pass_through_cells {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set way {}
  for {set depth 0} {$depth < 4} {incr depth} {
    if {[string match pt_in* $port]} {
      set next {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend next $iterm
        }
      }
      if {[llength $next] != 1} {
        error "pass-through: $port fans out to [llength $next] pins"
      }
      set iterm [lindex $next 0]
    } else {
      set iterm [$net getFirstOutput]
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      break
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      error "pass-through: $port meets $master"
    }
    lappend way $inst
    foreach other [$inst getITerms] {
      if {[$other getSigType] eq "SIGNAL" && $other ne $iterm} {
        set net [$other getNet]
      }
    }
  }
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    error "pass-through: no register found from $port"
  }

  # stage 1 drives the bus through an inverter of its own
  if {[string match pt_in* $port]} {
    foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
      set load [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$load getMaster] getName]]} {
        lappend way $load
      }
    }
  }
  return [concat $inst $way]
}

# bus between the stages
# each bit crosses the core as one net from a strong inverter in the stage 1 rows, with no repeater, so
# that no pass-through cell is placed over the crossbar
set bus_nets {}
set strong [[ord::get_db] findMaster INVx4_ASAP7_75t_R]
for {set bit 0} {$bit < 272} {incr bit} {
  set driver [lindex [pass_through_cells "pt_in\[$bit\]"] end]
  if {[string match SDFH* [[$driver getMaster] getName]]} {
    lappend bus_nets [[$driver findITerm QN] getNet]
  } else {
    $driver swapMaster $strong
    lappend bus_nets [[$driver findITerm Y] getNet]
  }
}
set bus_names [lmap net $bus_nets {$net getName}]
set_dont_touch [get_nets $bus_names]
source_hook pass_through_bus

# pass-through registers
# stage 1 fills rows under the north edge and stage 2 rows above the south edge, each bit over its own pin,
# so that the bus crosses the core as straight wires and no pass-through cell lands in the crossbar
set pin_file [open $results/$design.pins.csv]
set pin_x {}
foreach line [split [read $pin_file] "\n"] {
  if {[regexp {^pt_out\[([0-9]+)\],M5,([0-9.]+),} $line -> bit x]} {
    dict set pin_x $bit $x
  }
}
close $pin_file
set bits [dict size $pin_x]

set site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]
set band_width [expr {[dict get $pin_x [expr {$bits - 1}]] - [dict get $pin_x 0]}]
set group_width 0.0
foreach port {"pt_in[0]" "pt_out[0]"} {
  set width 0.0
  foreach inst [pass_through_cells $port] {
    set width [expr {$width + double([[$inst getMaster] getWidth]) / $dbu}]
  }
  set group_width [expr {max($group_width, $width)}]
}
set row_count [expr {int(ceil($bits * $group_width / (0.9 * $band_width)))}]

set rows_by_y {}
foreach row [$block getRows] {
  dict lappend rows_by_y [[$row getBBox] yMin] $row
}
set row_ys [lsort -integer [dict keys $rows_by_y]]

set occupied {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

proc free_at {y x width} {
  global occupied rows_by_y
  set inside 0
  foreach row [dict get $rows_by_y $y] {
    set box [$row getBBox]
    if {$x >= [$box xMin] && $x + $width <= [$box xMax]} {
      set inside 1
    }
  }
  if {!$inside} {
    return 0
  }
  if {[dict exists $occupied $y]} {
    foreach span [dict get $occupied $y] {
      if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
        return 0
      }
    }
  }
  return 1
}

foreach {stage port_prefix} {1 pt_in 2 pt_out} {
  if {$stage == 1} {
    set stage_rows [lrange [lreverse $row_ys] 0 [expr {$row_count - 1}]]
  } else {
    set stage_rows [lrange $row_ys 0 [expr {$row_count - 1}]]
  }
  for {set bit 0} {$bit < $bits} {incr bit} {
    set cells [pass_through_cells "$port_prefix\[$bit\]"]
    set width 0
    foreach inst $cells {
      incr width [[$inst getMaster] getWidth]
    }
    set y [lindex $stage_rows [expr {$bit % $row_count}]]
    set row [lindex [dict get $rows_by_y $y] 0]
    set origin [[$row getBBox] xMin]
    set site [expr {round($site_width * $dbu)}]
    set target [expr {round([dict get $pin_x $bit] * $dbu - $width / 2.0)}]
    set target [expr {$origin + round(double($target - $origin) / $site) * $site}]
    set x ""
    for {set step 0} {$step < 400} {incr step} {
      foreach candidate [list [expr {$target + $step * $site}] [expr {$target - $step * $site}]] {
        if {$x eq "" && [free_at $y $candidate $width]} {
          set x $candidate
        }
      }
      if {$x ne ""} {
        break
      }
    }
    if {$x eq ""} {
      error "pass-through: no room for bit $bit of stage $stage"
    }
    dict lappend occupied $y [list $x [expr {$x + $width}]]
    foreach inst $cells {
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      incr x [[$inst getMaster] getWidth]
    }
  }
}
utl::report "pass-through: $bits bits a stage in $row_count rows"

# global placement
global_placement -timing_driven -routability_driven -density $placement_density

# spare cells, placed among the logic that global placement has spread
source flow/spares.tcl

# scan chains by location
stitch_scan_chains
global_connect

# constraints and supplies
file mkdir $results/reports
check_unconstrained $results/reports/global_unconstrained.rpt

set unpowered 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unpowered
    }
  }
}
if {$unpowered > 0} {
  error "global placement: $unpowered supply pins without a net"
}

# cells stand off their rows until detailed placement, so only the grid and the macros are judged here
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage 2_1_global
