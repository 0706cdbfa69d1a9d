set view_name xbs_slice
if {[info exists ::env(VIEW_NAME)]} {
  set view_name $::env(VIEW_NAME)
}
set platform $::env(FLOW_HOME)/platforms/asap7
set results $::env(FLOW_RESULTS)
set views $::env(VIEWS_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_db $results/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# every layer that the block uses is closed over the die, pins aside
write_abstract_lef -bloat_occupied_layers $views/$view_name.lef

# netlist without the cells that only the layout needs
write_verilog -remove_cells {TAPCELL_ASAP7_75t_* FILLER*_ASAP7_75t_* DECAPx*_ASAP7_75t_*} $views/$view_name.v

# pin order
# Pins are listed by edge, south and north from west to east, west and east from north to south.
set die [$block getDieArea]
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set gaps [list \
        [list S [expr {$y - [$die yMin]}] $x] \
        [list N [expr {[$die yMax] - $y}] $x] \
        [list W [expr {$x - [$die xMin]}] [expr {-$y}]] \
        [list E [expr {[$die xMax] - $x}] [expr {-$y}]]]
      lassign [lindex [lsort -integer -index 1 $gaps] 0] edge gap position
      lappend pins [list $edge $position [$bterm getName] [[$box getTechLayer] getName] $x $y]
    }
  }
}

# the file is named after revision A unless the caller gives a name
set pin_order ${view_name}_rev_a.pins.csv
if {[info exists ::env(VIEW_PIN_ORDER)]} {
  set pin_order $::env(VIEW_PIN_ORDER)
}
set handle [open $views/$pin_order w]
puts $handle "pin,layer,x_um,y_um,edge"
foreach edge {S N W E} {
  foreach pin [lsort -integer -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
    lassign $pin edge position name layer x y
    puts $handle [format "%s,%s,%.3f,%.3f,%s" $name $layer [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $edge]
  }
}
close $handle
utl::report "abstract: [llength $pins] pin shapes in the pin order"
