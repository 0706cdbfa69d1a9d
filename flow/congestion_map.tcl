# gcell capacity and usage of every routing layer, as the last global route of a stage left them in its
# database
foreach name {CONGESTION_ODB CONGESTION_CSV} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "congestion: $name is not set"
  }
}
read_db $::env(CONGESTION_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "congestion: $::env(CONGESTION_ODB) holds no gcell grid"
}
set xs [$grid getGridX]
set ys [$grid getGridY]
set layers {}
foreach name {M2 M3 M4 M5 M6 M7} {
  lappend layers [$tech findLayer $name]
}

set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}

# a gcell whose centre lies on a macro is marked, since the macro's obstruction counts as usage there
proc on_macro {x y} {
  foreach box $::macro_boxes {
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return 1
    }
  }
  return 0
}

set step_x [expr {[lindex $xs 1] - [lindex $xs 0]}]
set step_y [expr {[lindex $ys 1] - [lindex $ys 0]}]
set handle [open $::env(CONGESTION_CSV) w]
puts $handle [join [concat {x_um y_um macro} [concat {*}[lmap layer $layers {list [$layer getName]_capacity [$layer getName]_usage}]]] ,]
set used 0
for {set column 0} {$column < [llength $xs]} {incr column} {
  for {set row 0} {$row < [llength $ys]} {incr row} {
    set line [list [format %.3f [expr {double([lindex $xs $column]) / $dbu}]] \
      [format %.3f [expr {double([lindex $ys $row]) / $dbu}]] \
      [on_macro [expr {[lindex $xs $column] + $step_x / 2}] [expr {[lindex $ys $row] + $step_y / 2}]]]
    foreach layer $layers {
      set usage [$grid getUsage $layer $column $row]
      lappend line [$grid getCapacity $layer $column $row] $usage
      set used [expr {$used + $usage}]
    }
    puts $handle [join $line ,]
  }
}
close $handle
if {$used == 0} {
  error "congestion: no usage recorded in $::env(CONGESTION_ODB)"
}
utl::report "congestion: [llength $xs] x [llength $ys] gcells written to $::env(CONGESTION_CSV)"
