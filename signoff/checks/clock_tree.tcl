set database $::env(CLOCK_TREE_DB)
set process $::env(CLOCK_TREE_CORNER)
set skew_limit $::env(CLOCK_SKEW_LIMIT_PS)
set match_limit $::env(CLOCK_MATCH_LIMIT_PS)

if {![file exists $database]} {
  puts "clock_skew $process: FAIL cannot run: missing database $database"
  puts "clock_match $process: FAIL cannot run: missing database $database"
  exit 1
}

# one corner a session, so that every arrival is that corner's
source flow/corner_views.tcl
read_corner_views $process
set platform $::env(FLOW_HOME)/platforms/asap7
read_db $database

if {[info exists ::env(CLOCK_TREE_EDIT)] && $::env(CLOCK_TREE_EDIT) ne ""} {
  source $::env(CLOCK_TREE_EDIT)
}

read_sdc $::env(CLOCK_TREE_SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

# a routed database is extracted, a placed one estimated
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
if {[$clock_net getWire] ne "NULL"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(CLOCK_TREE_SPEF)
  read_spef $::env(CLOCK_TREE_SPEF)
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics estimated
}

proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc spread {pins} {
  set low ""
  set high ""
  foreach pin $pins {
    set value [arrival $pin]
    if {$low eq "" || $value < [arrival $low]} {
      set low $pin
    }
    if {$high eq "" || $value > [arrival $high]} {
      set high $pin
    }
  }
  return [list $low $high]
}

proc mean {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [arrival $pin]}]
  }
  return [expr {$total / [llength $pins]}]
}

# clk sinks: register clock pins and both clock pins of every register file
set sinks [all_registers -clock clk -clock_pins]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if {[get_property $pin is_clock] && [lsearch -exact $sinks $pin] < 0} {
        lappend sinks $pin
      }
    }
  }
}
set failed 0

if {[llength $sinks] == 0} {
  puts "clock_skew $process: FAIL cannot run: no clk sinks"
  incr failed
} else {
  lassign [spread $sinks] early late
  set skew [expr {[arrival $late] - [arrival $early]}]
  set verdict [expr {$skew <= $skew_limit ? "PASS" : "FAIL"}]
  puts [format "clock_skew %s: %s %.1f ps over %d clk sinks (limit %s ps, %s), earliest %.1f ps at %s, latest %.1f ps at %s" \
    $process $verdict $skew [llength $sinks] $skew_limit $parasitics [arrival $early] [get_full_name $early] \
    [arrival $late] [get_full_name $late]]
  incr failed [expr {$verdict ne "PASS"}]
}

# crossing registers: axi_clk registers with a clk register in their fan-in or fan-out, and those clk registers
set core_registers {}
foreach cell [all_registers -clock clk -cells] {
  dict set core_registers [get_full_name $cell] 1
}
set axi_pins {}
set core_pins {}
foreach cell [all_registers -clock axi_clk -cells] {
  set name [get_full_name $cell]
  set others [concat [get_fanin -to [get_pins $name/D] -startpoints_only -flat] \
    [get_fanout -from [get_pins $name/QN] -endpoints_only -flat]]
  set crossing 0
  foreach pin $others {
    set other [get_cells -quiet -of_objects $pin]
    if {$other ne "" && [dict exists $core_registers [get_full_name $other]]} {
      dict set core_pins [get_full_name $other] 1
      set crossing 1
    }
  }
  if {$crossing} {
    lappend axi_pins [get_pins $name/CLK]
  }
}
set core_clock_pins {}
foreach name [dict keys $core_pins] {
  lappend core_clock_pins [get_pins $name/CLK]
}

if {[llength $axi_pins] == 0 || [llength $core_clock_pins] == 0} {
  puts "clock_match $process: FAIL cannot run: no registers between clk and axi_clk"
  incr failed
} else {
  set difference [expr {[mean $axi_pins] - [mean $core_clock_pins]}]
  set verdict [expr {abs($difference) <= $match_limit ? "PASS" : "FAIL"}]
  lassign [spread $axi_pins] axi_early axi_late
  lassign [spread $core_clock_pins] core_early core_late
  puts [format "clock_match %s: %s axi_clk %+.1f ps from clk at the crossing registers (limit %s ps), axi_clk %.1f to %.1f ps at %d registers, clk %.1f to %.1f ps at %d registers" \
    $process $verdict $difference $match_limit [arrival $axi_early] [arrival $axi_late] [llength $axi_pins] \
    [arrival $core_early] [arrival $core_late] [llength $core_clock_pins]]
  incr failed [expr {$verdict ne "PASS"}]
}

exit [expr {$failed > 0}]
