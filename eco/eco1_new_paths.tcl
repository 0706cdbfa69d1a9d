# worst path into each endpoint that change 1 wired, on sign-off's parasitics, one corner a session
source flow/corner_views.tcl
set corner $::env(NEW_PATHS_CORNER)
read_corner_views $corner
read_verilog $::env(NEW_PATHS_NETLIST)
link_design xbs_slice
read_spef $::env(NEW_PATHS_SPEF)

set ::clock_tree_built 1
read_sdc constraints/xbs_slice_func.sdc
set_propagated_clock [all_clocks]
set_cmd_units -time ps -capacitance fF

# D and SI pins that the plan connects
set handle [open $::env(NEW_PATHS_PLAN)]
set endpoints {}
foreach line [split [read $handle] \n] {
  lassign [split $line] kind name pin
  if {$kind eq "connect" && $pin in {D SI}} {
    lappend endpoints [get_pins $name/$pin]
  }
}
close $handle
if {[llength $endpoints] == 0} {
  error "new paths: the plan names no D or SI pin"
}

set delay [expr {$corner eq "FF" ? "min" : "max"}]
report_checks -path_delay $delay -to $endpoints -group_path_count [llength $endpoints] -format end
report_checks -path_delay $delay -to $endpoints -fields {fanout cap slew}
