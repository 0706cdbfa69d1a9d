source flow/setup.tcl

load_design 2_1_global
set reports $results/reports
file mkdir $reports

# repair and legalize
estimate_parasitics -placement
repair_drivers
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# scan enable tree
set scan_enable [[ord::get_db_block] findNet scan_en]
utl::report "place: scan_en drives [llength [$scan_enable getITerms]] pins after repair"

# timing at the slow corner
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $reports/place_wns.rpt
report_tns -digits 1 >> $reports/place_wns.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -format end > $reports/place_endpoints.rpt
report_checks -path_delay max -corner slow -fields {fanout cap slew} > $reports/place_worst.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_drv.rpt
report_design_area > $reports/place_area.rpt

# vote and crossbar stages
foreach unit {vote crossbar} {
  set ends {}
  foreach cell [all_registers -cells] {
    if {[string match "u_$unit.*" [get_full_name $cell]]} {
      lappend ends $cell
    }
  }
  report_checks -path_delay max -corner slow -to $ends -group_path_count 3 -fields {fanout cap slew} \
    > $reports/place_$unit.rpt
}

# static drop, an estimate from default activity with the grid fed over its M7 straps
set_pdnsim_net_voltage -net VDD -voltage 0.63 -corner slow
set_pdnsim_net_voltage -net VSS -voltage 0.0 -corner slow
analyze_power_grid -net VDD -corner slow -source_type STRAPS
analyze_power_grid -net VSS -corner slow -source_type STRAPS

# congestion
global_route -verbose -allow_congestion -congestion_report_file $reports/place_congestion.rpt

save_stage 2_2_place
