source flow/setup.tcl
source flow/clock.tcl

set ::clock_tree_built 1
load_design 3_cts
set block [ord::get_db_block]
set reports $results/reports
file mkdir $reports

set bus_names [pass_through_bus_names]
source_hook pass_through_bus

# global route, with the share of each layer kept back for the detailed router set by the block
foreach {layers adjustment} $global_route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
file delete $reports/grt_congestion.rpt $reports/grt_congestion_repaired.rpt
global_route -congestion_report_file $reports/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# repair on global routes
# Slew is repaired to 10% below the limits, since sign-off's extraction put a few long nets, such as
# test_mode to the scan output gates, up to 13 ps over 320 ps where this estimate had them under.
repair_drivers -slew_margin 10
repair_timing -setup -setup_margin 5
set hold_repair_options {}
source_hook hold_repair
unset_dont_use {HB*}
repair_timing -hold -hold_margin 5 -setup_margin $hold_setup_margin_ps {*}$hold_repair_options
set_dont_use {HB*}

global_route -start_incremental
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $reports/grt_congestion_repaired.rpt
check_placement -verbose

# overflow stops the flow here, ahead of the detailed router
if {[file exists $reports/grt_congestion_repaired.rpt]} {
  write_db $results/global_route_failed.odb
  error "global route: overflow in $reports/grt_congestion_repaired.rpt"
}

# reports
estimate_parasitics -global_routing
report_clock_summary $reports/grt_clock.rpt
report_worst_slack -max -digits 1 > $reports/grt_wns.rpt
report_worst_slack -min -digits 1 >> $reports/grt_wns.rpt
report_tns -digits 1 >> $reports/grt_wns.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -format end > $reports/grt_endpoints.rpt
report_checks -path_delay max -scenes slow -fields {fanout cap slew} > $reports/grt_worst.rpt
report_checks -path_delay min -scenes fast -fields {fanout cap slew} > $reports/grt_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/grt_drv.rpt
report_design_area > $reports/grt_area.rpt

save_stage 4_global_route
