source flow/setup.tcl
source flow/clock.tcl
source flow/scan.tcl

load_design 2_2_place
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# pass-through bus
set bus_names [pass_through_bus_names]
source_hook pass_through_bus

set reports $results/reports
file mkdir $reports

# port buffers
# Every switching port meets its logic through a buffer placed at its pin, so the top level sees one
# known load and driver. Ports that synthesis already gave a buffer keep that one. The new buffers are
# dont_touch, because setup repair takes out those on the reset ports, whose paths have no hold check.
set core [$block getCoreArea]
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {!$bare} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
  # the pass-through exit's buffers get a name of their own, since the revision B ECO moves them
  set prefix [expr {[string match "pt_out*" [$bterm getName]] ? "pt_out_buffer" : "port_buffer"}]
  lappend port_buffers [get_full_name [insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R \
    -buffer_name $prefix -net_name port_buffer -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]]
}
set_dont_touch [get_cells $port_buffers]
detailed_placement
utl::report "cts: [llength $port_buffers] port buffers"

# clock wires are estimated as M5, which the trees mostly use, instead of the platform's 51 ohm/um average
set_wire_rc -clock -layer M5

# SRAM clock pins
# The tree builder would give the SRAMs a macro tree of their own, well ahead of the registers, so their
# clock pins stay off the net until the register tree stands.
set clock_net [$block findNet clk]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    lappend srams $inst
    foreach pin {rclk wclk} {
      [$inst findITerm $pin] disconnect
    }
  }
}

# trees
set tree_options {}
source_hook clock_tree
clock_tree_synthesis {*}$tree_options
report_cts -out_file $reports/cts_tree.rpt
set ::clock_tree_built 1
estimate_parasitics -placement
report_clock_summary $reports/cts_clock_tree.rpt

# last buffers of the ungated clk tree, which drive registers, and the net above each tree net
set leaf_buffers {}
set queue [list $clock_net]
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set driven [[$inst findITerm Y] getNet]
    set above($driven) $net
    lappend queue $driven
    foreach load [$driven getITerms] {
      if {[string match SDFH* [[[$load getInst] getMaster] getName]]} {
        lappend leaf_buffers [list $inst $driven]
        break
      }
    }
  }
}

# SRAM clock buffers
# Each SRAM gets a strong buffer of its own at its clock pins (50 fF together), fed from the tree net
# two levels above the registers next to it. The SRAM is then clocked about 15 ps ahead of them, so the
# read path gains that time and the input hold needs fewer delay cells, while the skew stays well
# inside 80 ps.
set buffer_master [[ord::get_db] findMaster $sram_clock_master]
set sram_levels $sram_clock_levels
set register_mean [dict get [clock_summary slow] register_mean]
foreach sram $srams {
  set pin_box [[lindex [[[$sram findITerm rclk] getMTerm] getMPins] 0] getBBox]
  set box [$sram getBBox]
  set pin_x [expr {[$sram getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
  set pin_y [expr {[$box yMin] + [$pin_box yMin]}]

  set nearest ""
  foreach leaf $leaf_buffers {
    lassign $leaf inst leaf_net
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $leaf_net]
    }
  }
  set source [lindex $nearest 1]
  for {set level 0} {$level < $sram_levels && [info exists above($source)]} {incr level} {
    set source $above($source)
  }

  set name [string map {. _ \\ {} [ _ ] {}} [$sram getName]]_clock
  set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
  $buffer setLocation [expr {$pin_x + round(1.08 * $dbu)}] [expr {$pin_y - round(0.27 * $dbu)}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net

  # The tree builder sizes a buffer for the loads it was given. A weak one above an SRAM buffer would
  # delay its own registers (a BUFx2 there made 150 registers 40 ps late), so it is made a BUFx12f.
  set driver [[$source getFirstOutput] getInst]
  if {[regexp {^BUFx(\d+)} [[$driver getMaster] getName] -> drive] && $drive < 10} {
    utl::report "cts: [$driver getName] ([[$driver getMaster] getName]) above [$buffer getName] becomes a BUFx12f"
    $driver swapMaster [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
  }
  foreach pin {rclk wclk} {
    [$sram findITerm $pin] connect $net
  }
}
estimate_parasitics -placement
foreach sram $srams {
  utl::report [format "cts: %s clocked %.1f ps ahead of the mean register" [$sram getName] \
    [expr {$register_mean - [clock_arrival [get_pins [$sram getName]/rclk] slow]}]]
}
global_connect
detailed_placement

# axi_clk insertion delay
# The AXI tree is much shallower than the core tree, so buffers at its root delay it toward the core
# registers that it exchanges data with. A buffer costs about twice as much at SS as at FF, so the chain
# stops where the larger of the two offsets is least.
set axi_pin [lindex [[$block findBTerm axi_clk] getBPins] 0]
set axi_box [$axi_pin getBBox]
set axi_x [expr {double([$axi_box xMin] + [$axi_box xMax]) / 2 / $dbu}]
set axi_y [expr {double([$axi_box yMax]) / $dbu + 1.0}]

# The block's delay master: SLVT buffers scale between SS and FF as the core tree does, where an RVT chain
# left axi_clk 16 ps early at FF.
set delay_master $axi_delay_master
set axi_buffers 0
set previous ""
while {$axi_buffers < 30} {
  estimate_parasitics -placement
  set offsets [lmap corner $corners {dict get [clock_summary $corner] axi_offset}]
  if {$previous ne ""} {
    set predicted [lmap now $offsets before $previous {expr {2 * $now - $before}}]
    if {[tcl::mathfunc::max {*}[lmap value $predicted {expr {abs($value)}}]] >= \
        [tcl::mathfunc::max {*}[lmap value $offsets {expr {abs($value)}}]]} {
      break
    }
  }
  set previous $offsets
  insert_buffer -net axi_clk -buffer_cell $delay_master -buffer_name axi_clk_delay -net_name axi_clk_delay \
    -location [list $axi_x [expr {$axi_y + 0.27 * $axi_buffers}]]
  incr axi_buffers
}
utl::report [format "cts: %d buffers ahead of the axi_clk tree, offsets %.1f ps at SS and %.1f at FF" \
  $axi_buffers {*}$offsets]
detailed_placement

# scan chains along the built tree
estimate_parasitics -placement
set scan_arrival {}
foreach inst [scan_flops] {
  dict set scan_arrival [$inst getName] [clock_arrival [get_pins [get_full_name [sta::db_inst_to_sta $inst]]/CLK] fast]
}
reorder_scan_chains $scan_arrival
detailed_placement

# timing repair
# Port budgets count from the mean register arrival, so the constraints are read again on the built tree.
read_constraints
estimate_parasitics -placement
report_clock_summary $reports/cts_clock_before_repair.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

repair_drivers
repair_timing -setup -setup_margin 10

# The platform bars the HB delay cells with the other fractional sizes. Hold repair gets them back,
# since one of them does the work of two or three BUFx2 at FF on the port inputs.
# Hold repair keeps setup slack above hold_setup_margin_ps (flow/clock.tcl), so that delay for a hold miss
# goes on the branch to that end rather than on a segment that a setup-critical path shares, such as those
# of the clock crossings, which carry 50 ps more hold uncertainty.
set hold_repair_options {}
source_hook hold_repair
unset_dont_use {HB*}
repair_timing -hold -hold_margin 5 -setup_margin $hold_setup_margin_ps {*}$hold_repair_options
set_dont_use {HB*}
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

# reports
estimate_parasitics -placement
report_clock_summary $reports/cts_clock.rpt
report_worst_slack -max -digits 1 > $reports/cts_wns.rpt
report_worst_slack -min -digits 1 >> $reports/cts_wns.rpt
report_tns -digits 1 >> $reports/cts_wns.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -format end > $reports/cts_endpoints.rpt
report_checks -path_delay max -scenes slow -fields {fanout cap slew} > $reports/cts_worst.rpt
report_checks -path_delay min -scenes fast -fields {fanout cap slew} > $reports/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_drv.rpt
report_clock_skew > $reports/cts_skew.rpt
report_design_area > $reports/cts_area.rpt

save_stage 3_cts
