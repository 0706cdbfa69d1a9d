source flow/setup.tcl
source flow/scan.tcl

load_design 1_floorplan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# follow buffers and inverters from a port to the register behind or in front of it
proc port_register {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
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
      return $inst
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      error "pass-through: $port meets $master"
    }
    foreach other [$inst getITerms] {
      if {[$other getSigType] eq "SIGNAL" && $other ne $iterm} {
        set net [$other getNet]
      }
    }
  }
  error "pass-through: no register found from $port"
}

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
set flop_width [expr {double([[[port_register "pt_out\[0\]"] getMaster] getWidth]) / $dbu}]
set band_width [expr {[dict get $pin_x [expr {$bits - 1}]] - [dict get $pin_x 0]}]
set row_count [expr {int(ceil($bits * $flop_width / (0.9 * $band_width)))}]

set core [$block getCoreArea]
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
    set inst [port_register "$port_prefix\[$bit\]"]
    set width [[$inst getMaster] getWidth]
    set y [lindex $stage_rows [expr {$bit % $row_count}]]
    set row [lindex [dict get $rows_by_y $y] 0]
    set origin [[$row getBBox] xMin]
    set site [expr {round($site_width * $dbu)}]
    set target [expr {round(([dict get $pin_x $bit] - $flop_width / 2.0) * $dbu)}]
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
      error "pass-through: no room for [$inst getName]"
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict lappend occupied $y [list $x [expr {$x + $width}]]
  }
}
utl::report "pass-through: $bits bits a stage in $row_count rows"

# global placement
global_placement -timing_driven -routability_driven -density 0.6

# scan chains by location
stitch_scan_chains

# constraints and supplies
file mkdir $results/reports
check_setup -unconstrained_endpoints -verbose > $results/reports/global_unconstrained.rpt
set report [open $results/reports/global_unconstrained.rpt]
set text [read $report]
close $report
if {[regexp {There are ([0-9]+) unconstrained endpoints} $text -> count]} {
  error "global placement: $count unconstrained endpoints"
}

# cells stand off their rows until detailed placement, so only the grid and the macros are judged here
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage 2_1_global
