set design xbs_slice
set platform $::env(FLOW_HOME)/platforms/asap7
set results $::env(FLOW_RESULTS)
set views $::env(VIEWS_DIR)
set process $::env(VIEW_CORNER)
set corner [string tolower $process]
set_thread_count $::env(FLOW_THREADS)

# One corner a session, since with several loaded every model takes the slow clock-to-output.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
foreach tag {R L SL} {
  set vt ${tag}VT
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
  foreach group {AO OA SIMPLE} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_211120.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_db $results/6_final.odb

# parasitics
# the kit has a single set of extraction rules, so the three files differ only in their names
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/${design}_$corner.spef
read_spef $views/${design}_$corner.spef

# timing model
# The constraints are read without set_driving_cell, which the model would otherwise add to every arc.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
report_clock_latency -digits 1
