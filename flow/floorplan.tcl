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

# die and core of the given size with the platform's tracks and the routing layers; the core's left, bottom
# and top edges in um stand in core_left, core_bottom and core_top for the block's floorplan file
proc init_outline {die_width die_height core_space} {
  global site platform signal_layers clock_layers core_left core_bottom core_top
  initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_space $core_space [expr {$die_width - $core_space}] [expr {$die_height - $core_space}]]
  source $platform/openRoad/make_tracks.tcl
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set core_left $core_space
  set core_bottom $core_space
  set core_top [expr {$die_height - $core_space}]
}

# outline, macros, pins, rows and taps of the block
source flow/$flow_block/floorplan.tcl

# scan flops
swap_scan_flops

source flow/pdn.tcl

save_stage 1_floorplan
