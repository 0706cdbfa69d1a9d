set corners {slow fast}

# setup slack that hold repair keeps in every stage, in ps
set hold_setup_margin_ps 65

# midway between the early and late arrival of the rising clock edge, in ps
proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc sram_clock_pins {} {
  global macro_master
  set pins {}
  foreach inst [get_cells -hierarchical -filter "ref_name == $macro_master"] {
    lappend pins [get_pins [get_full_name $inst]/rclk] [get_pins [get_full_name $inst]/wclk]
  }
  return $pins
}

# register clock pins of the core clock that exchange data with axi_clk
proc crossing_clock_pins {} {
  set names {}
  foreach {from to side} {axi_clk clk endpoint clk axi_clk startpoint} {
    foreach end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -group_path_count 100000 \
        -endpoint_path_count 1] {
      set cell [get_cells -of_objects [get_property $end $side]]
      lappend names [get_full_name $cell]/CLK
    }
  }
  return [get_pins [lsort -unique $names]]
}

# arrival statistics of clk, with the SRAM clock pins counted as sinks, and of axi_clk against the
# core registers it exchanges data with
proc clock_summary {corner} {
  global macro_master
  set registers {}
  foreach pin [all_registers -clock clk -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq $macro_master} {
      continue
    }
    lappend registers [clock_arrival $pin $corner]
  }
  set srams [lmap pin [sram_clock_pins] {clock_arrival $pin $corner}]
  set axi [lmap pin [all_registers -clock axi_clk -clock_pins] {clock_arrival $pin $corner}]
  set crossing [lmap pin [crossing_clock_pins] {clock_arrival $pin $corner}]

  # pins that the clock does not reach yet, such as SRAMs before they join the tree
  foreach list {registers srams axi crossing} {
    set $list [lsearch -all -inline -not -exact [set $list] ""]
  }
  if {[llength $srams] == 0} {
    set srams [list [mean $registers]]
  }
  set sinks [concat $registers $srams]
  return [dict create \
    registers [llength $registers] \
    register_min [tcl::mathfunc::min {*}$registers] \
    register_max [tcl::mathfunc::max {*}$registers] \
    register_mean [mean $registers] \
    sram_min [tcl::mathfunc::min {*}$srams] \
    sram_max [tcl::mathfunc::max {*}$srams] \
    skew [expr {[tcl::mathfunc::max {*}$sinks] - [tcl::mathfunc::min {*}$sinks]}] \
    axi_mean [mean $axi] \
    crossing_mean [mean $crossing] \
    axi_offset [expr {[mean $axi] - [mean $crossing]}]]
}

proc report_clock_summary {file} {
  global corners
  set handle [open $file w]
  puts $handle [format "%-6s %9s %9s %9s %9s %9s %9s %9s %9s %9s" corner registers reg_min reg_mean reg_max \
    sram_min sram_max skew axi_mean axi_offset]
  foreach corner $corners {
    set summary [clock_summary $corner]
    dict with summary {
      puts $handle [format "%-6s %9d %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" $corner $registers \
        $register_min $register_mean $register_max $sram_min $sram_max $skew $axi_mean $axi_offset]
    }
  }
  close $handle
  set handle [open $file]
  utl::report [string trimright [read $handle]]
  close $handle
}

# tree rules of the block
source flow/$flow_block/clock.tcl
