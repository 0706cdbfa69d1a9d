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
  set start([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# the cluster nearest the middle of the crossbar
set crossbar_x 0
set crossbar_y 0
set crossbar_count 0
set crossbar_flops {}
foreach inst [$block getInsts] {
  if {[string match u_crossbar.* [$inst getName]]} {
    lassign [$inst getLocation] x y
    incr crossbar_x $x
    incr crossbar_y $y
    incr crossbar_count
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend crossbar_flops $inst
    }
  }
}
set crossbar_x [expr {$crossbar_x / $crossbar_count}]
set crossbar_y [expr {$crossbar_y / $crossbar_count}]

proc distance {inst x y} {
  lassign [$inst getLocation] inst_x inst_y
  return [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
}

set nearest ""
foreach inst [$block getInsts] {
  if {[regexp {^(spare[0-9]+)_dff_0$} [$inst getName] -> prefix]} {
    set gap [distance $inst $crossbar_x $crossbar_y]
    if {$nearest eq "" || $gap < [lindex $nearest 0]} {
      set nearest [list $gap $prefix]
    }
  }
}
set prefix [lindex $nearest 1]
set flop [$block findInst ${prefix}_dff_0]
set inverter [$block findInst ${prefix}_inv_0]
set gate [$block findInst ${prefix}_xor2]
lassign [$flop getLocation] flop_x flop_y

# toggle enable from the nearest crossbar register
set source ""
foreach inst $crossbar_flops {
  set gap [distance $inst $flop_x $flop_y]
  if {$source eq "" || $gap < [lindex $source 0]} {
    set source [list $gap $inst]
  }
}
set enable_net [[[lindex $source 1] findITerm QN] getNet]
utl::report [format "trial: %s at %.3f %.3f, enable %s" $prefix [expr {double($flop_x) / $dbu}] \
  [expr {double($flop_y) / $dbu}] [$enable_net getName]]

# metal-only change
# A toggle bit: the flop's next state is its state exclusive-or the enable, built from the cluster's
# inverter and XOR2. Only connections change, so no cell is added, moved or resized, and the fill stays.
global_route -start_incremental

set state_n [odb::dbNet_create $block ${prefix}_trial_state_n]
set state [odb::dbNet_create $block ${prefix}_trial_state]
set next [odb::dbNet_create $block ${prefix}_trial_next]
set touched [list $enable_net $state_n $state $next]

# the cells put to use give up their dont_touch, as do their tie nets
foreach inst [list $flop $inverter $gate] {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 0
    }
  }
}
foreach {inst pin net} [list $flop QN $state_n $inverter A $state_n $inverter Y $state \
    $gate A $state $gate B $enable_net $gate Y $next $flop D $next] {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL" && $old ni $touched} {
    lappend touched $old
  }
  $iterm disconnect
  $iterm connect $net
}
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $reports/trial_congestion.rpt

# detailed route
detailed_route -output_drc $reports/trial_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
set handle [open $reports/trial_route_drc.rpt]
set violations [regexp -all {violation type} [read $handle]]
close $handle
utl::report "trial: $violations violations left by the router"

# cells against the routed database
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists start($name)] || $start($name) ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    incr changed
  }
}
utl::report "trial: [llength $touched] nets rerouted, $changed cells changed of [array size start]"
if {$violations > 0 || $changed > 0 || [llength [$block getInsts]] != [array size start]} {
  write_db $eco/trial_failed.odb
  error "trial: $violations violations, $changed cells changed"
}

write_db $eco/6_final.odb
write_def $eco/6_final.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_* FILLER*_ASAP7_75t_* DECAPx*_ASAP7_75t_*} $eco/6_final.v

# timing of the change
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco/6_final.spef
foreach corner $corners {
  read_spef -corner $corner $eco/6_final.spef
}
report_checks -path_delay max -scenes slow -to [get_pins [$flop getName]/D] -fields {fanout cap slew} > $reports/trial_setup.rpt
report_checks -path_delay min -scenes fast -to [get_pins [$flop getName]/D] -fields {fanout cap slew} > $reports/trial_hold.rpt
utl::report [format "trial: setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
