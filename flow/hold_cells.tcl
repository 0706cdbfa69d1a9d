set design xbs_slice
set process $::env(HOLD_CORNER)
set classes $::env(HOLD_CLASSES)
set_thread_count $::env(FLOW_THREADS)

foreach name {HOLD_NETLIST HOLD_SPEF HOLD_SDC} {
  if {![file readable $::env($name)]} {
    error "hold cells: $name $::env($name) is not readable"
  }
}
if {$process ni {FF TT}} {
  error "hold cells: corner $process is neither FF nor TT"
}

# The cells are sorted at FF, where hold was repaired, and counted at TT.
source flow/corner_views.tcl
read_corner_views $process

read_verilog $::env(HOLD_NETLIST)
link_design $design
read_spef $::env(HOLD_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]
set_cmd_units -time ps -capacitance fF

# hold cells
# Hold repair names its cells hold<n>, and they must all be new since placement. The HB delay cells are
# barred everywhere else in the flow, so one under another name would mean a count that misses cells.
set hold_cells {}
set foreign_delay_cells {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  if {[regexp {^hold[0-9]+$} $name]} {
    lappend hold_cells $cell
  } elseif {[string match HB* $master]} {
    lappend foreign_delay_cells $name
  }
}
if {[llength $foreign_delay_cells]} {
  error "hold cells: delay cells outside hold repair: [lrange $foreign_delay_cells 0 9]"
}
if {[llength $hold_cells] == 0} {
  error "hold cells: no hold<n> cell in $::env(HOLD_NETLIST)"
}

proc port_group {port} {
  foreach {pattern group} {
    ing_* ing_*  sch_* sch_*  pt_in* pt_in  egr_ready* egr_ready  s_axi_* s_axi_*
    scan_* {scan_* and test_mode}  test_mode {scan_* and test_mode}  *rst_n resets
  } {
    if {[string match $pattern $port]} {
      return $group
    }
  }
  return $port
}

if {$process eq "FF"} {
  set placed_names {}
  set handle [open $::env(HOLD_PLACED_DEF)]
  set in_components 0
  while {[gets $handle line] >= 0} {
    if {[regexp {^COMPONENTS} $line]} {
      set in_components 1
    } elseif {[regexp {^END COMPONENTS} $line]} {
      break
    } elseif {$in_components && [regexp {^\s*-\s+(\S+)\s} $line -> name]} {
      dict set placed_names [string map {\\ {}} $name] 1
    }
  }
  close $handle
  if {[dict size $placed_names] == 0} {
    error "hold cells: no components in $::env(HOLD_PLACED_DEF)"
  }
  foreach cell $hold_cells {
    if {[dict exists $placed_names [get_full_name $cell]]} {
      error "hold cells: [get_full_name $cell] was there before the repairs"
    }
  }

  # Each cell goes with the worst hold path through its output: a port start names the port group,
  # otherwise the end sorts it.
  set handle [open $classes w]
  foreach cell $hold_cells {
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set ends [find_timing_paths -path_delay min -through $output -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
      set group "no timed path"
      set slack ""
      set end_name ""
    } else {
      set worst [lindex $ends 0]
      set start [get_property $worst startpoint]
      set end [get_property $worst endpoint]
      set slack [format %.1f [get_property $worst slack]]
      if {[$start is_top_level_port]} {
        set group [port_group [get_full_name $start]]
      } elseif {[$end is_top_level_port]} {
        set group "register to output"
      } elseif {[get_property [$end instance] ref_name] eq "fakeregfile_128x64"} {
        set group "SRAM inputs"
      } elseif {[get_property $end lib_pin_name] eq "SI"} {
        set group "register to scan input"
      } else {
        set group "register to register"
      }
      set end_name [get_full_name $end]
    }
    puts $handle [join [list [get_full_name $cell] $group $slack $end_name] \t]
  }
  close $handle
  exit
}

# power
# Sign-off's activity file lists a toggle density (per second) and duty for every pin. Only its values are
# read, for the pins of the hold cells, since instance power rests on the cell's own pins alone. Without
# that file the timer's default activity stands, and the table says so.
if {![file readable $classes]} {
  error "hold cells: no classes file $classes from the FF session"
}
set activity "default activity"
if {[info exists ::env(HOLD_ACTIVITY)] && $::env(HOLD_ACTIVITY) ne ""} {
  set handle [open $::env(HOLD_ACTIVITY)]
  set toggles {}
  while {[gets $handle line] >= 0} {
    if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
      dict set toggles [subst -nocommands -novariables $name] [list $density $duty]
    }
  }
  close $handle
  if {[dict size $toggles] == 0} {
    error "hold cells: no pin activity in $::env(HOLD_ACTIVITY)"
  }
  set_cmd_units -time ns
  set missing {}
  foreach cell $hold_cells {
    foreach pin [get_pins -of_objects $cell] {
      set key [string map {/ .} [get_full_name $pin]]
      if {![dict exists $toggles $key]} {
        lappend missing $key
        continue
      }
      lassign [dict get $toggles $key] density duty
      set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
    }
  }
  if {[llength $missing]} {
    error "hold cells: [llength $missing] hold cell pins without activity, such as [lindex $missing 0]"
  }
  set activity "the workload activity of $::env(HOLD_ACTIVITY)"
}

set groups {}
set handle [open $classes]
while {[gets $handle line] >= 0} {
  lassign [split $line \t] name group
  set cell [get_cells $name]
  set area [get_property [get_lib_cells -of_objects $cell] area]
  lassign [sta::instance_power $cell [sta::cmd_scene]] internal switching leakage total
  foreach {key value} [list count 1 area $area power $total leakage $leakage] {
    if {![dict exists $groups $group $key]} {
      dict set groups $group $key 0
    }
    dict set groups $group $key [expr {[dict get $groups $group $key] + $value}]
  }
}
close $handle
if {[dict size $groups] == 0} {
  error "hold cells: classes file $classes is empty"
}

set output [open $::env(HOLD_OUT) w]
puts $output "netlist $::env(HOLD_NETLIST), parasitics $::env(HOLD_SPEF)"
puts $output "cells named hold<n>, none of them in $::env(HOLD_PLACED_DEF)"
puts $output "sorted by the worst FF hold path through each, power at TT with $activity"
puts $output ""
puts $output [format "%-22s %6s %10s %10s %10s" group cells area_um2 power_uW leakage_nW]
set total {count 0 area 0 power 0 leakage 0}
foreach group [lsort [dict keys $groups]] {
  set entry [dict get $groups $group]
  puts $output [format "%-22s %6d %10.2f %10.2f %10.2f" $group [dict get $entry count] [dict get $entry area] \
    [expr {1e6 * [dict get $entry power]}] [expr {1e9 * [dict get $entry leakage]}]]
  foreach key {count area power leakage} {
    dict set total $key [expr {[dict get $total $key] + [dict get $entry $key]}]
  }
}
puts $output [format "%-22s %6d %10.2f %10.2f %10.2f" all [dict get $total count] [dict get $total area] \
  [expr {1e6 * [dict get $total power]}] [expr {1e9 * [dict get $total leakage]}]]

# cells by master
puts $output ""
set masters {}
foreach cell $hold_cells {
  dict incr masters [get_property $cell ref_name]
}
foreach master [lsort [dict keys $masters]] {
  puts $output [format "%-22s %6d" $master [dict get $masters $master]]
}
close $output
