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
# Hold repair also mends the slew of a net that its own cells load, under the name load_slew<n>, and an HB
# cell of that name can come from nowhere else.
set hold_cells {}
set foreign_delay_cells {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  if {[regexp {^hold[0-9]+$} $name]} {
    lappend hold_cells $cell
  } elseif {[string match HB* $master] && [regexp {^load_slew[0-9]+$} $name]} {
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

# register to register causes
# Each cell takes the first cause that its worst path fits. A direct hop at FF leaves about 30 ps over the
# hold time and the 8 ps uncertainty, so a capture clock later than the launch by more than half of that,
# after the common path credit, is taken as the cause.
set register_causes {{clock crossing} {late gated branch} {late capture branch} {direct hop} other}
set late_capture_ps 15.0

proc register_hold_cause {name path_end} {
  set launch_clock [get_property $path_end startpoint_clock]
  set capture_clock [get_property $path_end endpoint_clock]
  if {$launch_clock eq "" || $capture_clock eq ""} {
    error "hold cells: $name: worst hold path without a launch or capture clock"
  }
  if {[get_property $launch_clock name] ne [get_property $capture_clock name]} {
    return "clock crossing"
  }

  # The data path's pins run back from the end through the start to the clock source.
  set start [get_full_name [get_property $path_end startpoint]]
  set data_pins [[$path_end path] pins]
  set at [lsearch -exact [lmap pin $data_pins {get_full_name $pin}] $start]
  set launch_pin [lindex $data_pins [expr {$at + 1}]]
  if {$at < 0 || $launch_pin eq "" || ![get_property $launch_pin is_register_clock]} {
    error "hold cells: $name: no register clock pin behind $start"
  }
  set capture_path [$path_end target_clk_path]
  if {[$capture_path edge] ne "^"} {
    error "hold cells: $name: worst hold path captured on a falling clock edge"
  }

  # clock branches
  set launch [get_property $launch_pin arrival_min_rise]
  set capture [expr {1e12 * [$path_end target_clk_arrival]}]
  set late [expr {$capture - $launch - 1e12 * abs([$path_end check_crpr])}]
  set gated 0
  foreach pin [concat [lrange $data_pins [expr {$at + 1}] end] [$capture_path pins]] {
    if {[get_property $pin is_port]} {
      continue
    }
    if {[get_property [get_lib_cells -of_objects [get_property $pin instance]] is_clock_gate]} {
      set gated 1
    }
  }
  if {$late > $::late_capture_ps} {
    return [expr {$gated ? "late gated branch" : "late capture branch"}]
  }

  # logic between the registers
  set end_instance [get_full_name [get_property [get_property $path_end endpoint] instance]]
  set start_instance [get_full_name [get_property [get_property $path_end startpoint] instance]]
  foreach point [get_property $path_end points] {
    set instance [get_property [get_property $point pin] instance]
    set instance_name [get_full_name $instance]
    if {$instance_name in [list $start_instance $end_instance] || [regexp {^hold[0-9]+$} $instance_name]} {
      continue
    }
    set master [get_lib_cells -of_objects $instance]
    if {![get_property $master is_buffer] && ![get_property $master is_inverter]} {
      return other
    }
  }
  return "direct hop"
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
  set cause_counts {}
  foreach cell $hold_cells {
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set ends [find_timing_paths -path_delay min -through $output -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    set cause ""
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
        set cause [register_hold_cause [get_full_name $cell] $worst]
        dict incr cause_counts $cause
      }
      set end_name [get_full_name $end]
    }
    puts $handle [join [list [get_full_name $cell] $group $slack $end_name $cause] \t]
  }
  close $handle
  foreach cause $register_causes {
    if {[dict exists $cause_counts $cause]} {
      puts "hold cells: [dict get $cause_counts $cause] register to register cells, $cause"
    }
  }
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

# The FF session gives every register to register cell one of the causes and no other cell a cause, so a
# line that breaks this stops the table rather than leave a cell out of either count.
set groups {}
set causes {}
set register_ends {}
set handle [open $classes]
while {[gets $handle line] >= 0} {
  lassign [split $line \t] name group slack end_name cause
  if {$group eq "register to register" && $cause ni $register_causes} {
    error "hold cells: register to register cell $name has no known cause in $classes: '$cause'"
  }
  if {$group ne "register to register" && $cause ne ""} {
    error "hold cells: cell $name of $group has a cause in $classes: '$cause'"
  }
  set cell [get_cells $name]
  set area [get_property [get_lib_cells -of_objects $cell] area]
  lassign [sta::instance_power $cell [sta::cmd_scene]] internal switching leakage total
  foreach {key value} [list count 1 area $area power $total leakage $leakage] {
    if {![dict exists $groups $group $key]} {
      dict set groups $group $key 0
    }
    dict set groups $group $key [expr {[dict get $groups $group $key] + $value}]
  }

  if {$cause ne ""} {
    foreach {key value} [list count 1 area $area power $total leakage $leakage] {
      if {![dict exists $causes $cause $key]} {
        dict set causes $cause $key 0
      }
      dict set causes $cause $key [expr {[dict get $causes $cause $key] + $value}]
    }
    dict set causes $cause ends $end_name 1
    dict set register_ends $end_name 1
    if {![dict exists $causes $cause slack] || $slack < [dict get $causes $cause slack]} {
      dict set causes $cause slack $slack
    }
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

# register to register by cause
# Every cause is listed, with no cells too, so that releases compare line by line. The slack is the worst
# FF hold slack of the cells' paths, with the cells in place.
puts $output ""
puts $output "register to register by cause"
puts $output [format "%-22s %6s %6s %10s %10s %10s %9s" cause cells ends area_um2 power_uW leakage_nW slack_ps]
set total {count 0 area 0 power 0 leakage 0}
foreach cause $register_causes {
  if {![dict exists $causes $cause]} {
    puts $output [format "%-22s %6d %6d %10.2f %10.2f %10.2f %9s" $cause 0 0 0 0 0 -]
    continue
  }
  set entry [dict get $causes $cause]
  dict set entry ends [dict size [dict get $entry ends]]
  puts $output [format "%-22s %6d %6d %10.2f %10.2f %10.2f %9.1f" $cause [dict get $entry count] \
    [dict get $entry ends] [dict get $entry area] [expr {1e6 * [dict get $entry power]}] \
    [expr {1e9 * [dict get $entry leakage]}] [dict get $entry slack]]
  foreach key {count area power leakage} {
    dict set total $key [expr {[dict get $total $key] + [dict get $entry $key]}]
  }
}
puts $output [format "%-22s %6d %6d %10.2f %10.2f %10.2f" all [dict get $total count] [dict size $register_ends] \
  [dict get $total area] [expr {1e6 * [dict get $total power]}] [expr {1e9 * [dict get $total leakage]}]]
close $output
