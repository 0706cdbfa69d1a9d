set design xbs_slice

# the block whose setup, floorplan and clock files the flow reads (flow/BLOCK/), chosen by make
if {![info exists ::env(FLOW_BLOCK)] || ![file isdirectory flow/$::env(FLOW_BLOCK)]} {
  error "setup: FLOW_BLOCK names no block folder under flow"
}
set flow_block $::env(FLOW_BLOCK)
set platform $::env(FLOW_HOME)/platforms/asap7
set results $::env(FLOW_RESULTS)
set_thread_count $::env(FLOW_THREADS)

set macro_master fakeregfile_128x64
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set vt_tags {R L SL}
set signal_layers M2-M7
set clock_layers M4-M7

# technology and cell views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag $vt_tags {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform/lef/$macro_master.lef

# corners
define_corners slow fast
set corner_names {slow SS fast FF}
foreach {corner process} $corner_names {
  foreach tag $vt_tags {
    set vt ${tag}VT
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    foreach group {AO OA SIMPLE} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_211120.lib.gz
    }
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }

  # the register file has a typical view only, derated in the constraints
  read_liberty -corner $corner $platform/lib/NLDM/$macro_master.lib
}

# cells the flow never inserts
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* SDFL*}

# a query in the constraints that matches nothing stops the flow, while the helpers that the
# constraints call may still come back empty
proc read_constraints {} {
  set commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach command $commands {
    rename ::$command ::loose_$command
    proc ::$command {args} [format {
      set found [loose_%1$s {*}$args]
      if {[info level] == 1 && [llength $found] == 0 && "-quiet" ni $args} {
        error "constraints: %1$s $args matches nothing"
      }
      return $found
    } $command]
  }
  set failed [catch {read_sdc $::env(FLOW_SDC)} message]
  foreach command $commands {
    rename ::$command {}
    rename ::loose_$command ::$command
  }
  if {$failed} {
    error $message
  }
}

# unconstrained endpoints
# The timer writes a single endpoint as "There is 1 unconstrained endpoint", so both forms are read. Its
# numbered messages can land in the report when this is the first timing command; any other line stops
# the stage as well.
proc check_unconstrained {report} {
  check_setup -unconstrained_endpoints -verbose > $report
  set handle [open $report]
  set text [read $handle]
  close $handle
  if {[regexp {There (?:is|are) ([0-9]+) unconstrained endpoints?} $text -> count]} {
    error "unconstrained endpoints: $count in $report"
  }
  foreach line [split $text "\n"] {
    if {[string trim $line] ne "" && ![regexp {^\[(WARNING|INFO) [A-Z]+-[0-9]+\] } $line]} {
      error "unconstrained: unread line in $report: $line"
    }
  }
  utl::report "unconstrained: none"
}

# a stage starts from the netlist or from the database of the stage before
proc load_design {stage} {
  global design platform results signal_layers clock_layers
  if {$stage eq "netlist"} {
    read_verilog $::env(FLOW_NETLIST)
    link_design $design
    read_constraints
  } else {
    read_db $results/$stage.odb
    read_constraints
    set_routing_layers -signal $signal_layers -clock $clock_layers
  }
  source $platform/setRC.tcl
}

# slew, capacitance and fanout repair
# The functional constraints hold scan_en and test_mode at 0, and the timer then propagates no slew along
# their nets, which sign-off still checks. Where the block's setup asks for it, the two ports are released
# for the repair alone, so that their buffer trees are repaired like any other net.
proc repair_drivers {args} {
  if {$::repair_test_nets} {
    unset_case_analysis [get_ports {scan_en test_mode}]
  }
  repair_design {*}$args
  if {$::repair_test_nets} {
    set_case_analysis 0 [get_ports {scan_en test_mode}]
  }
}

# settings of a particular router live with the tool files and are sourced where the flow asks for them
proc source_hook {name} {
  if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/$name.tcl]} {
    uplevel #0 [list source $::env(FLOW_HOOKS)/$name.tcl]
  }
}

# pass-through bus
# The bus is found by the names of the stage-2 registers, whose D pins it drives. Spare tie nets and port
# buffers are dont_touch as well, so dont_touch alone does not mark it.
proc pass_through_bus_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^u_pass_through\.data_out\\?\[[0-9]+\\?\]} [$inst getName]]} {
      lappend names [[[$inst findITerm D] getNet] getName]
    }
  }
  if {[llength $names] != 272} {
    error "pass-through: [llength $names] bus nets found by name"
  }
  utl::report "pass-through: 272 bus nets found by name"
  return $names
}

# fill and detailed route
# Fill and decap cells go in ahead of the router, which then keeps its wires clear of their M1. Every
# threshold voltage needs its own, so that each gap takes the implant of its neighbours. A route that did
# not close stops the stage before its database is written.
proc fill_and_route {report failed label} {
  filler_placement {DECAPx*_ASAP7_75t_* FILLER*_ASAP7_75t_*}
  global_connect
  check_placement -verbose

  detailed_route -output_drc $report -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  set handle [open $report]
  set violations [regexp -all {violation type} [read $handle]]
  close $handle
  utl::report "$label: $violations violations left by the router"
  if {$violations > 0} {
    write_db $failed
    error "$label: $violations violations in $report"
  }
}

proc save_stage {name} {
  global results tap_master
  write_db $results/$name.odb
  write_def $results/$name.def
  write_verilog -remove_cells $tap_master $results/$name.v
}

# settings that may differ between the blocks
source flow/$flow_block/setup.tcl
