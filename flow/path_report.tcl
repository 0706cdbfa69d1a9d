set design xbs_slice
set process $::env(PATHS_CORNER)
set output $::env(PATHS_OUT)
set_thread_count $::env(FLOW_THREADS)

foreach name {PATHS_NETLIST PATHS_SPEF PATHS_SDC} {
  if {![file readable $::env($name)]} {
    error "path report: $name $::env($name) is not readable"
  }
}
if {$process ni {SS FF}} {
  error "path report: corner $process is neither SS nor FF"
}

source flow/corner_views.tcl
read_corner_views $process

read_verilog $::env(PATHS_NETLIST)
link_design $design
read_spef $::env(PATHS_SPEF)

# The constraints measure port budgets on the built tree, and the clocks are propagated as at sign-off.
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]
set_cmd_units -time ps -capacitance fF

# Drivers without parasitics are counted in the header. On release 1.0 they are unread ports and unused
# adder carries.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
puts $annotation
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "path report: no count of unannotated nets"
}

# path groups
set sram_cells [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"]
if {[llength $sram_cells] != 8} {
  error "path report: [llength $sram_cells] SRAM instances instead of 8"
}
set register_cells {}
foreach cell [all_registers -cells] {
  if {[get_property $cell ref_name] ne "fakeregfile_128x64"} {
    lappend register_cells $cell
  }
}
set register_clocks [get_pins -of_objects $register_cells -filter "is_clock == 1"]
set register_data [all_registers -data_pins]
set sram_read_clocks [get_pins -of_objects $sram_cells -filter "name == rclk"]
set sram_inputs [get_pins -of_objects $sram_cells -filter "direction == input && is_clock != 1"]

proc note {text} {
  set handle [open $::output a]
  puts $handle $text
  close $handle
}

close [open $output w]
note "corner $process, netlist $::env(PATHS_NETLIST), parasitics $::env(PATHS_SPEF)"
note "constraints $::env(PATHS_SDC), times in ps, $unannotated nets without parasitics"
note ""

proc worst_path {title delay args} {
  set ends [find_timing_paths -path_delay $delay {*}$args -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    error "path report: no path for $title"
  }
  set worst [lindex $ends 0]
  set start [get_property $worst startpoint]
  set end [get_property $worst endpoint]
  note [format "== %s: slack %.1f ps" $title [get_property $worst slack]]
  report_checks -path_delay $delay -from $start -to $end -fields {fanout cap slew} -digits 1 >> $::output
  return $worst
}

# hold repair cells (hold<n>) that a path passes through
proc hold_cells_on {path} {
  set cells {}
  foreach point [get_property $path points] {
    set name [get_full_name [get_property $point pin]]
    if {[regexp {^(hold[0-9]+)/} $name -> cell]} {
      lappend cells $cell
    }
  }
  return [lsort -unique $cells]
}

# The sign-off report lists the five worst paths of each group, and the one with the least slack is
# excerpted as it stands, in ns.
proc excerpt_signoff {report title} {
  set handle [open $report]
  set blocks {}
  set block {}
  foreach line [split [read $handle] \n] {
    if {[string match Startpoint:* $line] && [llength $block]} {
      lappend blocks $block
      set block {}
    }
    lappend block $line
  }
  lappend blocks $block
  close $handle

  set worst {}
  foreach block $blocks {
    foreach line $block {
      if {[regexp {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $line -> slack]} {
        if {$worst eq "" || $slack < [lindex $worst 0]} {
          set worst [list $slack $block]
        }
      }
    }
  }
  if {$worst eq ""} {
    error "path report: no slack in $report"
  }

  note [format "== %s: slack %.1f ps, from %s" $title [expr {1000 * [lindex $worst 0]}] $report]
  set seen {}
  set continued 0
  foreach line [lindex $worst 1] {
    if {[regexp {^(Startpoint|Endpoint|Path Group|Path Type):} $line]} {
      note $line
      set continued [regexp {^(Startpoint|Endpoint):} $line]
    } elseif {$continued && [regexp {^\s+\(} $line]} {
      note $line
      set continued 0
    } elseif {[regexp {(data arrival time|data required time|slack \()} $line -> label]
              && $label ni $seen} {
      note $line
      lappend seen $label
      set continued 0
    } else {
      set continued 0
    }
  }
  note ""
}

set signoff_dir [expr {[info exists ::env(PATHS_SIGNOFF_TIMING)] ? $::env(PATHS_SIGNOFF_TIMING) : ""}]
if {$signoff_dir eq ""} {
  note "no sign-off timing folder was given, so the worst paths come from this session alone"
  note ""
}
if {$process eq "SS"} {
  if {$signoff_dir ne ""} {
    if {![file readable $signoff_dir/setup.rpt]} {
      error "path report: no setup.rpt in $signoff_dir"
    }
    excerpt_signoff $signoff_dir/setup.rpt "worst setup path at SS, sign-off report"
  }
  set cells [hold_cells_on [worst_path "worst setup path at SS, this session" max]]
  note "== hold repair cells on the worst setup path at SS: [llength $cells] [join $cells {, }]"
  worst_path "register to register setup" max -from $register_clocks -to $register_data
  worst_path "input to register setup" max -from [all_inputs] -to $register_data
  worst_path "register to output setup" max -from $register_clocks -to [all_outputs]
  worst_path "SRAM read setup" max -from $sram_read_clocks -to $register_data
  # The constraints already add the 50 ps allowed between the clock pins to the uncertainty of these paths.
  worst_path "clk to axi_clk setup" max -from [get_clocks clk] -to [get_clocks axi_clk]
  worst_path "axi_clk to clk setup" max -from [get_clocks axi_clk] -to [get_clocks clk]
} else {
  if {$signoff_dir ne ""} {
    if {![file readable $signoff_dir/hold.rpt]} {
      error "path report: no hold.rpt in $signoff_dir"
    }
    excerpt_signoff $signoff_dir/hold.rpt "worst hold path at FF, sign-off report"
  }
  worst_path "worst hold path at FF, this session" min
  worst_path "register to register hold" min -from $register_clocks -to $register_data
  worst_path "input to register hold" min -from [all_inputs] -to $register_data
  worst_path "register to output hold" min -from $register_clocks -to [all_outputs]
  worst_path "SRAM input hold" min -to $sram_inputs
  worst_path "clk to axi_clk hold" min -from [get_clocks clk] -to [get_clocks axi_clk]
  worst_path "axi_clk to clk hold" min -from [get_clocks axi_clk] -to [get_clocks clk]
}
