set views $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set sdc $::env(HANDOFF_SDC)

# the block's timing model alone, under a top that only instantiates it
set view_name xbs_slice
if {[info exists ::env(VIEW_NAME)]} {
  set view_name $::env(VIEW_NAME)
}
set model ${view_name}_$corner
if {$mode ne "func"} {
  set model ${view_name}_${mode}_$corner
}
read_liberty $views/$model.lib
read_verilog $views/handoff/${view_name}_chip.v
link_design xbs_slice_chip

# the make rule reads every warning between these two lines as a fault of the constraints
puts "handoff: reading [file tail $sdc]"
read_sdc $sdc
puts "handoff: read [file tail $sdc]"

# every path through the model is constrained
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
report_checks -path_delay max -group_path_count 3 -format end -digits 1
report_checks -path_delay min -group_path_count 3 -format end -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
