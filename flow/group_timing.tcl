set design xbs_slice

# A placed or globally routed layout (GROUP_DEF) is timed with wires estimated from placement, as the flow's
# stages judge it; a routed one with its netlist and extracted parasitics.
set placed [expr {[info exists ::env(GROUP_DEF)] && $::env(GROUP_DEF) ne ""}]
set inputs [expr {$placed ? {GROUP_DEF} : {GROUP_NETLIST GROUP_SPEF}}]
foreach name [concat $inputs {GROUP_SDC GROUP_CORNER GROUP_MODE GROUP_REVISION GROUP_OUT SPEED_GRADE_MHZ FLOW_THREADS}] {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "group timing: $name is not set"
  }
}
foreach name [concat $inputs GROUP_SDC] {
  if {![file readable $::env($name)]} {
    error "group timing: $name $::env($name) is not readable"
  }
}

set process $::env(GROUP_CORNER)
set mode $::env(GROUP_MODE)
set output $::env(GROUP_OUT)
set paths_file [file rootname $output].paths
if {$process ni {SS FF}} {
  error "group timing: corner $process is neither SS nor FF"
}
if {$mode ni {func shift}} {
  error "group timing: mode $mode is neither func nor shift"
}
set_thread_count $::env(FLOW_THREADS)

source flow/corner_views.tcl
read_corner_views $process

if {$placed} {
  read_def $::env(GROUP_DEF)
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
} else {
  read_verilog $::env(GROUP_NETLIST)
  link_design $design
  read_spef $::env(GROUP_SPEF)
}

# As at sign-off, port budgets are measured on the built tree and the clocks are propagated.
set ::clock_tree_built 1
read_sdc $::env(GROUP_SDC)
set_propagated_clock [all_clocks]
set_cmd_units -time ps

if {$placed} {
  estimate_parasitics -placement
  set unannotated "estimated"
} else {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "group timing: no count of unannotated drivers"
  }
}

# cells and ports by kind
set srams [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"]
if {[llength $srams] != 8} {
  error "group timing: [llength $srams] SRAM instances instead of 8"
}
set gates [get_cells -hierarchical -filter "ref_name =~ ICGx*"]
if {[llength $gates] == 0} {
  error "group timing: no clock gates"
}
set register_names {}
foreach cell [all_registers -cells] {
  dict set register_names [get_full_name $cell] 1
}

proc without {objects removed} {
  set gone [lmap object $removed { get_full_name $object }]
  lmap object $objects { if {[get_full_name $object] in $gone} continue; set object }
}

set egr_ready [get_ports {egr_ready[*]}]
set resets [get_ports {rst_n axi_rst_n}]
set axi_inputs [concat [get_ports -filter "direction == input" s_axi_*] [get_ports {scan_in[15]}]]
set axi_outputs [concat [get_ports -filter "direction == output" s_axi_*] [get_ports {scan_out[15]}]]
set clk_inputs [without [all_inputs] [concat $egr_ready $resets $axi_inputs [get_ports {clk axi_clk}]]]
set clk_outputs [without [all_outputs] $axi_outputs]

set clk_registers [without [all_registers -clock clk -cells] $srams]
set axi_registers [without [all_registers -clock axi_clk -cells] $srams]
set clk_data [get_pins -of_objects $clk_registers -filter "direction == input && is_clock != 1"]
set axi_data [get_pins -of_objects $axi_registers -filter "direction == input && is_clock != 1"]
set gate_enables [get_pins -of_objects $gates -filter "name == ENA"]
set sram_inputs [get_pins -of_objects $srams -filter "direction == input && is_clock != 1"]

proc pin_kind {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {$master eq "fakeregfile_128x64"} {
    return sram
  }
  if {[string match ICGx* $master]} {
    return [expr {[get_property $pin name] eq "ENA" ? "gate_enable" : "gate"}]
  }
  if {[dict exists $::register_names [get_full_name $cell]]} {
    return register
  }
  return other
}

proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return -
  }
  return [get_full_name $clock]
}

# groups of the functional mode
# The axi_clk inputs are group 3's second clock and group 10's inputs at once.
set func_groups {
  egr_ready_gate 1 egr_ready_register 2 input_clk 3 register_clk 4 register_sram 5 sram_read 6
  output_clk 7 axi_to_clk 8 clk_to_axi 9 register_axi 10 input_axi {3, 10} output_axi 10 reset 11
}

proc func_group {end start_name start_kind end_kind launch capture} {
  if {$start_name in {rst_n axi_rst_n}} {
    return [expr {[$end is_path_delay] ? "reset" : ""}]
  }
  if {[string match {egr_ready\[*\]} $start_name]} {
    if {$capture ne "clk"} {
      return ""
    }
    return [expr {$end_kind eq "gate_enable" ? "egr_ready_gate" : "egr_ready_register"}]
  }
  if {$start_kind eq "sram"} {
    return sram_read
  }
  if {$launch eq "axi_clk" && $capture eq "clk"} {
    return axi_to_clk
  }
  if {$launch eq "clk" && $capture eq "axi_clk"} {
    return clk_to_axi
  }
  if {$launch ne $capture || $capture ni {clk axi_clk}} {
    return ""
  }
  set suffix [dict get {clk clk axi_clk axi} $capture]
  if {$start_kind eq "port"} {
    return [expr {$end_kind in {register gate_enable sram} ? "input_$suffix" : ""}]
  }
  if {$start_kind ne "register"} {
    return ""
  }
  switch $end_kind {
    port { return output_$suffix }
    sram { return [expr {$suffix eq "clk" ? "register_sram" : ""}] }
    register - gate_enable { return register_$suffix }
  }
  return ""
}

# group, slack, start and end of a path
# Shift mode is counted by capture clock, apart from the reset bound, which alone follows the grade there.
proc classify {end} {
  set slack [get_property $end slack]
  set start [get_property $end startpoint]
  set finish [get_property $end endpoint]
  set start_name [get_full_name $start]
  set end_name [get_full_name $finish]
  if {![string is double -strict $slack] || abs($slack) > 1e9} {
    error "group timing: slack '$slack' from $start_name to $end_name is no figure"
  }
  set launch [clock_name [get_property $end startpoint_clock]]
  set capture [clock_name [get_property $end endpoint_clock]]
  set start_kind [pin_kind $start]
  set end_kind [pin_kind $finish]
  if {$::mode eq "func"} {
    set group [func_group $end $start_name $start_kind $end_kind $launch $capture]
  } elseif {$start_name in {rst_n axi_rst_n} && [$end is_path_delay]} {
    set group reset
  } else {
    set group [expr {$capture eq "-" ? "" : $capture}]
  }
  if {$group eq ""} {
    error "group timing: no group for $start_name ($start_kind, $launch) to $end_name ($end_kind, $capture)"
  }
  return [list $group $slack $start_name $end_name]
}

if {$process eq "SS"} {
  set check setup
  set delay max
} else {
  set check hold
  set delay min
}

# worst path of every endpoint
set ends [find_timing_paths -path_delay $delay -group_path_count 100000000 -endpoint_path_count 1]
if {[llength $ends] == 0} {
  error "group timing: no $check paths"
}
set worst_of {}
foreach end $ends {
  set slack [get_property $end slack]
  set key [get_full_name [get_property $end endpoint]]
  if {![dict exists $worst_of $key] || $slack < [lindex [dict get $worst_of $key] 0]} {
    dict set worst_of $key [list $slack $end]
  }
}

# endpoints by the group of their worst path
set tally {}
dict for {key entry} $worst_of {
  set end [lindex $entry 1]
  lassign [classify $end] group slack start_name end_name
  if {![dict exists $tally $group]} {
    dict set tally $group [list 0 0 $slack 0.0 $end]
  }
  lassign [dict get $tally $group] count failing worst total worst_end
  incr count
  if {$slack < 0} {
    incr failing
    set total [expr {$total + $slack}]
  }
  if {$slack < $worst} {
    set worst $slack
    set worst_end $end
  }
  dict set tally $group [list $count $failing $worst $total $worst_end]
}

# expected groups
# The reset bound has no hold check.
if {$mode eq "func"} {
  set expected [dict keys $func_groups]
  if {$check eq "hold"} {
    set expected [lsearch -all -inline -not -exact $expected reset]
  }
} else {
  set expected [expr {$check eq "setup" ? {clk axi_clk reset} : {clk axi_clk}}]
}
foreach group $expected {
  if {![dict exists $tally $group]} {
    error "group timing: no $check endpoint in group $group"
  }
}

# worst path of each group at any endpoint
# An endpoint whose worst path belongs to another group hides this group's paths from the count above
# (the SRAM read into the deskew match registers, for one), so each group is also searched on its own.
set searches [list \
  egr_ready_gate [list $egr_ready $gate_enables] \
  egr_ready_register [list $egr_ready [concat $clk_data $axi_data $sram_inputs [all_outputs]]] \
  input_clk [list $clk_inputs [concat $clk_data $gate_enables $sram_inputs]] \
  register_clk [list $clk_registers [concat $clk_data $gate_enables]] \
  register_sram [list $clk_registers $sram_inputs] \
  sram_read [list $srams {}] \
  output_clk [list $clk_registers $clk_outputs] \
  axi_to_clk [list [concat $axi_registers $axi_inputs] [concat $clk_data $gate_enables $sram_inputs $clk_outputs]] \
  clk_to_axi [list [concat $clk_registers $clk_inputs] [concat $axi_data $axi_outputs]] \
  register_axi [list $axi_registers $axi_data] \
  input_axi [list $axi_inputs $axi_data] \
  output_axi [list $axi_registers $axi_outputs] \
  reset [list $resets {}]]

set group_worst {}
foreach group [dict keys $tally] {
  set worst_end [lindex [dict get $tally $group] 4]
  dict set group_worst $group [list [get_property $worst_end slack] $worst_end]
  if {$mode ne "func" || ![dict exists $searches $group]} {
    continue
  }
  lassign [dict get $searches $group] from to
  set options [list -path_delay $delay -from $from -group_path_count 50 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $to]} {
    lappend options -to $to
  }
  foreach end [find_timing_paths {*}$options] {
    lassign [classify $end] found slack
    if {$found eq $group} {
      if {$slack < [lindex [dict get $group_worst $group] 0]} {
        dict set group_worst $group [list $slack $end]
      }
      break
    }
  }
}

# results
set clk_period [get_property [get_clocks clk] period]
set axi_period [get_property [get_clocks axi_clk] period]
set paths [open $paths_file w]
puts $paths "grade $::env(SPEED_GRADE_MHZ), revision $::env(GROUP_REVISION), mode $mode, corner $process, $check"
if {$placed} {
  puts $paths "layout $::env(GROUP_DEF), wires estimated from placement, constraints $::env(GROUP_SDC)"
  puts $paths [format "clk %.3f ps, axi_clk %.3f ps, %d endpoints" $clk_period $axi_period [dict size $worst_of]]
} else {
  puts $paths "netlist $::env(GROUP_NETLIST), parasitics $::env(GROUP_SPEF), constraints $::env(GROUP_SDC)"
  puts $paths [format "clk %.3f ps, axi_clk %.3f ps, %d endpoints, %d drivers without parasitics" \
    $clk_period $axi_period [dict size $worst_of] $unannotated]
}
puts $paths ""
close $paths

proc report_path {end title} {
  set handle [open $::paths_file a]
  puts $handle $title
  close $handle
  report_checks -path_delay $::delay -from [get_property $end startpoint] -to [get_property $end endpoint] \
    -fields {fanout cap slew} -digits 1 >> $::paths_file
}

set columns {grade revision mode corner check group number endpoints failing worst_ps tns_ps worst_start worst_end
  group_worst_ps group_worst_start group_worst_end}
set rows [list [join $columns \t]]
set extra {}
foreach group [lsort [dict keys $tally]] {
  if {$group ni $expected} {
    lappend extra $group
  }
}
foreach group [concat $expected $extra] {
  lassign [dict get $tally $group] count failing worst total worst_end
  lassign [dict get $group_worst $group] path_slack path_end
  set number [expr {$mode eq "func" && [dict exists $func_groups $group] ? [dict get $func_groups $group] : "-"}]
  set row [list $::env(SPEED_GRADE_MHZ) $::env(GROUP_REVISION) $mode $process $check $group $number \
    $count $failing [format %.1f $worst] [format %.1f $total] \
    [get_full_name [get_property $worst_end startpoint]] [get_full_name [get_property $worst_end endpoint]] \
    [format %.1f $path_slack] [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  lappend rows [join $row \t]

  report_path $worst_end [format "== %s: %d endpoints, %d failing, worst %.1f ps, TNS %.1f ps" $group $count $failing $worst $total]
  if {$path_slack < $worst} {
    report_path $path_end [format "== %s at an endpoint counted in another group: %.1f ps" $group $path_slack]
  }
}

set handle [open $output.new w]
puts $handle [join $rows \n]
close $handle
file rename -force $output.new $output
puts [join $rows \n]
