source flow/setup.tcl
source flow/clock.tcl

set ::clock_tree_built 1
load_design 4_global_route
set block [ord::get_db_block]
set reports $results/reports
file mkdir $reports

set bus_names [pass_through_bus_names]
source_hook pass_through_bus

# fill and detailed route
fill_and_route $reports/route_drc.rpt $results/route_failed.odb route

# extracted timing
# The kit has one set of extraction rules, so both corners read the same parasitics.
proc extract_routes {} {
  global platform results corners
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $results/6_final.spef
  foreach corner $corners {
    read_spef -corner $corner $results/6_final.spef
  }
}
extract_routes

# hold on the extracted routes
# Hold is brought to the block's margin once more on the extracted parasitics, since sign-off's extraction
# reads hold lower than this one. Every cell that was there stays locked, and only the new delay cells and
# the nets they split are placed and routed again.
set routed_hold [sta::worst_slack -min]
utl::report [format "route: hold %.1f ps on the extracted routes" $routed_hold]
if {$routed_hold < $routed_hold_margin} {
  set placed {}
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] 1
  }
  remove_fillers
  global_route -start_incremental
  set hold_repair_options {}
  source_hook hold_repair
  unset_dont_use {HB*}
  repair_timing -hold -hold_margin $routed_hold_margin -setup_margin $hold_setup_margin_ps {*}$hold_repair_options
  set_dont_use {HB*}

  set added {}
  set held {}
  foreach inst [$block getInsts] {
    if {![dict exists $placed [$inst getName]]} {
      lappend added $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  foreach inst $added {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental -congestion_report_file $reports/route_hold_congestion.rpt
  utl::report "route: [llength $added] hold cells added on the extracted routes"
  fill_and_route $reports/route_drc.rpt $results/route_failed.odb route
  extract_routes
}

# hold ends that the setup margin held back
# Hold repair leaves an end under its margin where a delay cell would take its setup slack below
# hold_setup_margin_ps. Such ends are counted here, so that each can get a delay cell on its own branch.
set blocked 0
set short [find_timing_paths -path_delay min -slack_max $routed_hold_margin -group_path_count 100000 \
  -endpoint_path_count 1]
foreach end $short {
  set pin [get_property $end endpoint]
  set setup [get_property [lindex [find_timing_paths -path_delay max -to $pin] 0] slack]
  if {$setup < $hold_setup_margin_ps} {
    incr blocked
    utl::report [format "route: hold end %s at %.1f ps with %.1f ps of setup slack" [get_full_name $pin] \
      [get_property $end slack] $setup]
  }
}
utl::report [format "route: %d hold ends under %.1f ps, %d of them held back by the setup margin" \
  [llength $short] $routed_hold_margin $blocked]

save_stage 6_final

# the final netlist leaves out fill and decap as well as taps, so equivalence and simulation read logic alone
write_verilog -remove_cells {TAPCELL_ASAP7_75t_* FILLER*_ASAP7_75t_* DECAPx*_ASAP7_75t_*} $results/6_final.v
report_clock_summary $reports/route_clock.rpt
report_worst_slack -max -digits 1 > $reports/route_wns.rpt
report_worst_slack -min -digits 1 >> $reports/route_wns.rpt
report_tns -digits 1 >> $reports/route_wns.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -format end > $reports/route_endpoints.rpt
report_checks -path_delay max -scenes slow -fields {fanout cap slew} > $reports/route_worst.rpt
report_checks -path_delay min -scenes fast -fields {fanout cap slew} > $reports/route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_drv.rpt

# paths between the two clocks, which carry the allowance between their pins
set crossing_report $reports/route_clock_crossing.rpt
file delete $crossing_report
foreach {launch capture} {clk axi_clk axi_clk clk} {
  report_checks -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max -scenes slow -group_path_count 3 -format end >> $crossing_report
  report_checks -from [get_clocks $launch] -to [get_clocks $capture] -path_delay min -scenes fast -group_path_count 3 -format end >> $crossing_report
}
report_design_area > $reports/route_area.rpt
