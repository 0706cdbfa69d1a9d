set design xbs_slice

# A derivative's files carry its level name, while the cell in them keeps the module name.
set view_name $design
if {[info exists ::env(VIEW_NAME)]} {
  set view_name $::env(VIEW_NAME)
}
set platform $::env(FLOW_HOME)/platforms/asap7
set results $::env(FLOW_RESULTS)
set views $::env(VIEWS_DIR)
set process $::env(VIEW_CORNER)
set corner [string tolower $process]
set mode $::env(VIEW_MODE)
set_thread_count $::env(FLOW_THREADS)

# With several corners loaded every model would take the slow clock-to-output.
source flow/corner_views.tcl
read_corner_views $process
read_db $results/6_final.odb

# parasitics
# the kit has a single set of extraction rules, so the three files differ only in their names
# The timer takes the extracted values only once they are read back from a file. The shift model's
# session writes a scratch copy, so that two sessions never write one file.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $views/${view_name}_$corner.spef
if {$mode ne "func"} {
  set spef $views/${view_name}_${mode}_$corner.spef.scratch
}
write_spef $spef
read_spef $spef
if {$mode ne "func"} {
  file delete $spef
}

# timing model
# The constraints are read without set_driving_cell, which the model would otherwise add to every arc.
# The functional model is named after the corner alone.
set model ${view_name}_$corner
if {$mode ne "func"} {
  set model ${view_name}_${mode}_$corner
}
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
write_timing_model -library_name $model -cell_name $design $views/$model.lib
report_clock_latency -digits 1

# mean insertion delay of each clock, which the hand-off constraints add to the port budgets
set handle [open $views/${view_name}_${mode}_$corner.insertion.json w]
puts $handle [format {{"clk": %.2f, "axi_clk": %.2f}} [mean_clock_arrival clk] [mean_clock_arrival axi_clk]]
close $handle
