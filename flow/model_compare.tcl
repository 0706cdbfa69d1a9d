set side $::env(COMPARE_SIDE)
set mode $::env(COMPARE_MODE)
set process [string toupper $::env(COMPARE_CORNER)]
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(FLOW_THREADS)

foreach name {COMPARE_SDC COMPARE_OUT} {
  if {![info exists ::env($name)]} { error "model_compare: $name is not set" }
}
if {$side eq "flat"} {
  set inputs [list $::env(COMPARE_DEF) $::env(COMPARE_SPEF) $::env(COMPARE_SDC) $::env(COMPARE_LIBERTY)]
  if {![info exists ::env(COMPARE_DELAYS)]} { error "model_compare: COMPARE_DELAYS is not set" }
} else {
  set inputs [list $::env(COMPARE_LIB) $::env(COMPARE_NETLIST) $::env(COMPARE_SDC)]
}
foreach file $inputs {
  if {![file readable $file]} { error "model_compare: cannot read $file" }
}

if {$side eq "flat"} {
  # Sign-off keeps edited copies of some libraries under its own folder, by their full path. Without its copy
  # of the sequential cells the worst hold in shift at SS was 19.96 ps instead of sign-off's 15.01 ps.
  proc read_signed_liberty {path} {
    set copy $::env(COMPARE_LIBERTY)$path
    if {[file exists $copy]} {
      set path $copy
    }
    read_liberty $path
  }

  source flow/corner_views.tcl
  read_corner_views $process read_signed_liberty
  read_def $::env(COMPARE_DEF)

  # the extractor writes a divider of its own
  set spef $::env(COMPARE_SPEF)
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /

  # The signed-off constraints source the common file by a path from the project's top folder.
  set ::clock_tree_built 1
  source $::env(COMPARE_SDC)
  foreach clock [all_clocks] {
    set_propagated_clock $clock
  }
  set_operating_conditions -analysis_type on_chip_variation
  set sta_recovery_removal_checks_enabled 1
  set sta_gated_clock_checks_enabled 1

  # the port delays as the timer holds them, from which the comparison takes the signed-off budgets
  set_cmd_units -time ps
  write_sdc -no_timestamp -digits 3 $::env(COMPARE_DELAYS)
} else {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${process}_nldm_220122.lib.gz
  read_liberty $::env(COMPARE_LIB)
  read_verilog $::env(COMPARE_NETLIST)
  link_design xbs_slice_chip
  read_sdc $::env(COMPARE_SDC)

  # the outside driver that sign-off gives every input
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

# worst slack at every port
# A port that reaches no check gets a slack property of minus its arrival, so a negative slack is taken
# again from the worst path through the port, and a port with no path gets none. Searching every port
# this way would take a quarter of an hour.
proc format_slack {value} {
  if {![string is double -strict $value] || abs($value) > 1e9} {
    return -
  }
  format %.2f $value
}

proc path_slack {port direction side} {
  set through [expr {$direction eq "input" ? "-from" : "-to"}]
  set worst -
  foreach path [find_timing_paths $through $port -path_delay $side -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "-" || $slack < $worst} {
      set worst $slack
    }
  }
  format_slack $worst
}

set handle [open $::env(COMPARE_OUT) w]
foreach port [get_ports *] {
  set direction [get_property $port direction]
  if {$direction ni {input output}} continue
  set name [get_full_name $port]
  if {[llength [get_clocks -quiet $name]]} continue
  set setup [format_slack [get_property $port slack_max]]
  set hold [format_slack [get_property $port slack_min]]
  if {($setup ne "-" && $setup < 0) || ($hold ne "-" && $hold < 0)} {
    set setup [path_slack $port $direction max]
    set hold [path_slack $port $direction min]
  }
  puts $handle [join [list port $name $direction $setup $hold] \t]
}
puts $handle [join [list worst max [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd max]]]] \t]
puts $handle [join [list worst min [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd min]]]] \t]
if {$side eq "flat"} {
  foreach clock {clk axi_clk} {
    puts $handle [join [list arrival $clock [format %.2f [mean_clock_arrival $clock]]] \t]
  }
}
close $handle
puts "model_compare: wrote $::env(COMPARE_OUT)"
