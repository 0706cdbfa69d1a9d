source flow/setup.tcl
source flow/clock.tcl

set ::clock_tree_built 1
load_design 6_final
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set eco $::env(ECO_RESULTS)
set reports $eco/reports
file mkdir $reports

set bus_names [pass_through_bus_names]
source_hook pass_through_bus

foreach inst [$block getInsts] {
  set start([$inst getName]) [$inst getLocation]
}
remove_fillers

global_route -start_incremental

# pass-through exit
# Every pt_out pin moves 938 M5 tracks east on its own layer and row of the edge. Its port buffer follows
# into the rows above the new band, while the stage-2 flop and its inverter stay on their clock leaf.
set shift [expr {round(45.024 * $dbu)}]
set core [$block getCoreArea]
set port_buffers {}
set touched {}
for {set bit 0} {$bit < 272} {incr bit} {
  set bterm [$block findBTerm "pt_out\[$bit\]"]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
  set x [expr {([$box xMin] + [$box xMax]) / 2 + $shift}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set moved_pin($bit) [list [expr {[$box xMin] + $shift}] [$box yMin] [expr {[$box xMax] + $shift}] [$box yMax] [$layer getName]]
  place_pin -pin_name "pt_out\[$bit\]" -layer [$layer getName] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -pin_size [list [expr {double([$box dx]) / $dbu}] [expr {double([$box dy]) / $dbu}]]

  set net [$bterm getNet]
  set buffer ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq "" || ![$buffer isDoNotTouch]} {
    error "eco: pt_out\[$bit\] has no port buffer"
  }
  lappend port_buffers $buffer
  lappend touched $net [[$buffer findITerm A] getNet]
  set width [[$buffer getMaster] getWidth]
  set left [expr {min(max($x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
  $buffer setLocation $left [$core yMin]
}

# pin check
set off_pin 0
for {set bit 0} {$bit < 272} {incr bit} {
  set pin [lindex [[$block findBTerm "pt_out\[$bit\]"] getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]] ne $moved_pin($bit)} {
    incr off_pin
  }
}
if {$off_pin > 0} {
  error "eco: $off_pin pt_out pins are not where the shift puts them"
}

# legalize the port buffers alone
# Every other cell is LOCKED for the placer, so only the moved buffers look for sites, and is given
# back its own status afterwards.
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $port_buffers $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# wires of the touched nets
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# The new wires all leave the stage-2 row eastward along the south edge, and a few gcell edges there
# stay a track over their adjusted capacity with real tracks free, so the detailed router decides.
global_route -end_incremental -allow_congestion -congestion_report_file $reports/eco_congestion.rpt

# timing on global routes
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
utl::report [format "eco: global route setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# fill and detailed route
fill_and_route $reports/eco_route_drc.rpt $eco/eco_failed.odb eco

# instances added and moved
# Taps, fill, decap and the SRAMs are left out, as in the placed cell count of the flow.
set added 0
set moved 0
set placed 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master] || $master eq $macro_master} {
    continue
  }
  incr placed
  set name [$inst getName]
  if {![info exists start($name)]} {
    incr added
  } elseif {[$inst getLocation] ne $start($name)} {
    incr moved
  }
}
utl::report [format "eco: %d added and %d moved of %d placed instances (%.2f%%)" $added $moved $placed \
  [expr {100.0 * ($added + $moved) / $placed}]]
if {$added + $moved > 0.02 * $placed} {
  error "eco: more than 2% of the placed instances added or moved"
}

write_db $eco/6_final.odb
write_def $eco/6_final.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_* FILLER*_ASAP7_75t_* DECAPx*_ASAP7_75t_*} $eco/6_final.v

# extracted timing
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco/6_final.spef
foreach corner $corners {
  read_spef -corner $corner $eco/6_final.spef
}
report_clock_summary $reports/eco_clock.rpt
report_worst_slack -max -digits 1 > $reports/eco_wns.rpt
report_worst_slack -min -digits 1 >> $reports/eco_wns.rpt
report_tns -digits 1 >> $reports/eco_wns.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -format end > $reports/eco_endpoints.rpt
report_checks -path_delay max -scenes slow -fields {fanout cap slew} > $reports/eco_worst.rpt
report_checks -path_delay max -scenes slow -through [get_ports pt_out*] -fields {fanout cap slew} > $reports/eco_pt_out.rpt
report_checks -path_delay min -scenes fast -fields {fanout cap slew} > $reports/eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_drv.rpt
report_design_area > $reports/eco_area.rpt
utl::report [format "eco: extracted setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
