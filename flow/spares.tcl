# spare cells for metal-only changes
# Clusters of one fixed mix stand on a regular grid, with a second cluster in each grid square where the
# placed logic of the dense units is, and a few beside the pass-through rows. Every input is tied low
# through the cluster's own tie cells and every output is left open. The cells are FIRM, so that no later
# placement moves them, and all but the flops are dont_touch, so that repair and buffer removal keep them.
# The flops stay free of dont_touch, since the tree builder stops on a dont_touch sink, and take the core
# clock, so that a change can use them without touching the tree.

set spare_pitch 21.6
set spare_mix {
  0 dff_0 DFFHQNx1_ASAP7_75t_R
  0 dff_1 DFFHQNx1_ASAP7_75t_R
  0 nand2_0 NAND2x1_ASAP7_75t_R
  0 nand2_1 NAND2x1_ASAP7_75t_R
  0 nor2_0 NOR2x1_ASAP7_75t_R
  0 nor2_1 NOR2x1_ASAP7_75t_R
  0 tie_0 TIELOx1_ASAP7_75t_R
  1 aoi22 AOI22x1_ASAP7_75t_R
  1 oai22 OAI22x1_ASAP7_75t_R
  1 xor2 XOR2x2_ASAP7_75t_R
  1 inv_0 INVx1_ASAP7_75t_R
  1 inv_1 INVx1_ASAP7_75t_R
  1 buf BUFx2_ASAP7_75t_R
  1 tie_1 TIELOx1_ASAP7_75t_R
}
set dense_units {u_crossbar g_egress u_schedule_queue u_vote u_control_registers u_axi_lite_slave}
set logic_share 0.10
set dense_share 0.25

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# fixed cells, blockages and rows
set spare_rows {}
foreach row [$block getRows] {
  dict lappend spare_rows [[$row getBBox] yMin] $row
}
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
set site [[[lindex [$block getRows] 0] getSite] getWidth]

set fixed_spans {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
      dict lappend fixed_spans $y [list [$box xMin] [$box xMax]]
    }
  }
}
set blocked {}
foreach blockage [$block getBlockages] {
  lappend blocked [$blockage getBBox]
}

proc spare_free {y x width} {
  global spare_rows fixed_spans blocked
  if {![dict exists $spare_rows $y]} {
    return 0
  }
  set inside 0
  foreach row [dict get $spare_rows $y] {
    set box [$row getBBox]
    if {$x >= [$box xMin] && $x + $width <= [$box xMax]} {
      set inside 1
    }
  }
  if {!$inside} {
    return 0
  }
  if {[dict exists $fixed_spans $y]} {
    foreach span [dict get $fixed_spans $y] {
      if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
        return 0
      }
    }
  }
  foreach box $blocked {
    if {$x < [$box xMax] && $x + $width > [$box xMin] && $y < [$box yMax] && $y + 1 > [$box yMin]} {
      return 0
    }
  }
  return 1
}

# logic area by grid square
# Placed logic cells count by the unit that their name gives. Pass-through cells, taps and macros are
# fixed and left out.
set pitch [expr {round($spare_pitch * $dbu)}]
set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
set grid_rows [expr {int(ceil(double([$core dy]) / $pitch))}]
set logic_area [dict create]
set dense_area [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} {
    continue
  }
  lassign [$inst getLocation] x y
  set column [expr {min($columns - 1, max(0, ($x - [$core xMin]) / $pitch))}]
  set grid_row [expr {min($grid_rows - 1, max(0, ($y - [$core yMin]) / $pitch))}]
  set area [expr {double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
  set key "$column $grid_row"
  dict set logic_area $key [expr {([dict exists $logic_area $key] ? [dict get $logic_area $key] : 0.0) + $area}]
  set unit [lindex [split [$inst getName] .\[] 0]
  if {$unit in $dense_units} {
    dict set dense_area $key [expr {([dict exists $dense_area $key] ? [dict get $dense_area $key] : 0.0) + $area}]
  }
}

# cluster sites
# A cluster takes two rows, the flops and the first tie cell in the lower one. The site nearest the
# target with both rows free is taken, searching outward along the rows and then row by row.
set widths {0 0 1 0}
foreach {line role master} $spare_mix {
  lset widths $line [expr {[lindex $widths $line] + [[$db findMaster $master] getWidth]}]
}
set cluster_width [expr {max([lindex $widths 0], [lindex $widths 1])}]

proc spare_site {target_x target_y reach} {
  global core site row_height cluster_width spare_taken
  set base_y [expr {[$core yMin] + round(double($target_y - [$core yMin]) / $row_height) * $row_height}]
  set base_x [expr {[$core xMin] + round(double($target_x - $cluster_width / 2 - [$core xMin]) / $site) * $site}]
  for {set row_step 0} {$row_step <= $reach} {incr row_step} {
    foreach y [list [expr {$base_y + $row_step * $row_height}] [expr {$base_y - $row_step * $row_height}]] {
      for {set step 0} {$step < 200} {incr step} {
        foreach x [list [expr {$base_x + $step * $site}] [expr {$base_x - $step * $site}]] {
          set clear 1
          foreach taken $spare_taken {
            lassign $taken taken_x taken_y
            if {abs($taken_y - $y) < 2 * $row_height && $x < $taken_x + $cluster_width && $x + $cluster_width > $taken_x} {
              set clear 0
            }
          }
          if {$clear && [spare_free $y $x $cluster_width] && [spare_free [expr {$y + $row_height}] $x $cluster_width]} {
            return [list $x $y]
          }
        }
      }
    }
  }
  return ""
}

set targets {}
for {set column 0} {$column < $columns} {incr column} {
  for {set grid_row 0} {$grid_row < $grid_rows} {incr grid_row} {
    set left [expr {[$core xMin] + $column * $pitch}]
    set bottom [expr {[$core yMin] + $grid_row * $pitch}]
    set square [expr {double(min($pitch, [$core xMax] - $left)) * min($pitch, [$core yMax] - $bottom)}]
    set logic [expr {[dict exists $logic_area "$column $grid_row"] ? [dict get $logic_area "$column $grid_row"] : 0.0}]
    set dense [expr {[dict exists $dense_area "$column $grid_row"] ? [dict get $dense_area "$column $grid_row"] : 0.0}]
    if {$logic < $logic_share * $square} {
      continue
    }
    set right [expr {min($left + $pitch, [$core xMax])}]
    set top [expr {min($bottom + $pitch, [$core yMax])}]
    lappend targets [list [expr {($left + $right) / 2}] [expr {($bottom + $top) / 2}]]
    if {$dense >= $dense_share * $square} {
      lappend targets [list [expr {(3 * $left + $right) / 4}] [expr {(3 * $bottom + $top) / 4}]]
    }
  }
}

# beside the pass-through rows
# Stage 1 stands under the north edge and stage 2 above the south edge, each over the revision A band,
# so a cluster goes at the west and the east end of each.
set stage_x {}
set stage_y {}
foreach inst [$block getInsts] {
  if {[string match u_pass_through.* [$inst getName]] && [$inst getPlacementStatus] eq "FIRM"} {
    set box [$inst getBBox]
    lappend stage_x [$box xMin] [$box xMax]
    lappend stage_y [$box yMin]
  }
}
set band_left [tcl::mathfunc::min {*}$stage_x]
set band_right [tcl::mathfunc::max {*}$stage_x]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set north [tcl::mathfunc::min {*}[lmap y $stage_y {expr {$y > $middle ? $y : [$core yMax]}}]]
set south [tcl::mathfunc::max {*}[lmap y $stage_y {expr {$y < $middle ? $y : [$core yMin]}}]]
set spare_edge_targets [list \
  [list [expr {$band_left - $cluster_width}] [expr {[$core yMax] - 4 * $row_height}]] \
  [list [expr {$band_right + $cluster_width}] [expr {[$core yMax] - 4 * $row_height}]] \
  [list [expr {$band_left - $cluster_width}] [expr {[$core yMin] + 2 * $row_height}]] \
  [list [expr {$band_right + $cluster_width}] [expr {[$core yMin] + 2 * $row_height}]]]

# clusters
set spare_taken {}
set sites {}
foreach target [concat $targets $spare_edge_targets] {
  set found [spare_site {*}$target 12]
  if {$found eq ""} {
    utl::warn FLW 1 "spares: no room near [lmap value $target {expr {double($value) / $dbu}}]"
    continue
  }
  lappend spare_taken $found
  lappend sites $found
}

set clock_net [$block findNet clk]
set orient_names {R0 N MX FS MY FN R180 S}
set cluster 0
set spare_cells {}
foreach found $sites {
  lassign $found left y
  set prefix [format "spare%02d" $cluster]
  set ties {}
  foreach line {0 1} {
    set tie_net [odb::dbNet_create $block ${prefix}_low_$line]
    lappend ties $tie_net
  }
  set x_line [list $left $left]
  foreach {line role master} $spare_mix {
    set row_y [expr {$y + $line * $row_height}]
    set row [lindex [dict get $spare_rows $row_y] 0]
    set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$role]
    $inst setOrient [$row getOrient]
    $inst setLocation [lindex $x_line $line] $row_y
    $inst setPlacementStatus FIRM
    lset x_line $line [expr {[lindex $x_line $line] + [[$inst getMaster] getWidth]}]
    set tie_net [lindex $ties $line]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[string match tie_* $role]} {
        $iterm connect $tie_net
      } elseif {$pin eq "CLK"} {
        $iterm connect $clock_net
      } elseif {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    lappend spare_cells [list $inst $cluster $role]
  }
  incr cluster
}

# plan
# The plan holds each cell's origin as the DEF gives it, and the spare check compares every later
# database with it.
set plan [open $results/spares_plan.csv w]
puts $plan "instance,master,x,y,orient,cluster,role"
foreach entry $spare_cells {
  lassign $entry inst number role
  lassign [$inst getLocation] x y
  puts $plan [format "%s,%s,%d,%d,%s,%d,%s" [$inst getName] [[$inst getMaster] getName] $x $y \
    [dict get $orient_names [$inst getOrient]] $number $role]
}
close $plan

set untouched {}
foreach entry $spare_cells {
  lassign $entry inst number role
  if {![string match dff_* $role]} {
    lappend untouched [$inst getName]
  }
}
set_dont_touch [get_cells $untouched]
set_dont_touch [get_nets spare*_low_*]
utl::report "spares: $cluster clusters of [expr {[llength $spare_mix] / 3}] cells, [llength $targets] on the grid"
