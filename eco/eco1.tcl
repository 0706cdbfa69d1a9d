source flow/setup.tcl
source flow/clock.tcl

set ::clock_tree_built 1
load_design 6_final
set block [ord::get_db_block]
set eco $::env(ECO_RESULTS)
set reports $eco/reports
file mkdir $reports

set bus_names [pass_through_bus_names]
source_hook pass_through_bus

foreach inst [$block getInsts] {
  set start([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# the plan
set handle [open $::env(ECO_PLAN)]
set plan [split [string trim [read $handle]] \n]
close $handle

global_route -start_incremental

set touched {}
proc touch {net} {
  global touched
  if {$net ne "NULL" && $net ni $touched} {
    lappend touched $net
  }
}

set spares_used 0
set pins_moved 0
foreach line $plan {
  set words [split $line]
  switch [lindex $words 0] {
    net {
      if {[$block findNet [lindex $words 1]] ne "NULL"} {
        error "eco1: net [lindex $words 1] already exists"
      }
      touch [odb::dbNet_create $block [lindex $words 1]]
    }
    connect {
      lassign [lrange $words 1 end] name pin net_name
      set inst [$block findInst $name]
      set net [$block findNet $net_name]
      if {$inst eq "NULL" || $net eq "NULL"} {
        error "eco1: $line names what the database lacks"
      }
      if {[string match spare* $name]} {
        # a spare gives up its dont_touch and its tie net before a pin moves
        if {[$inst isDoNotTouch]} {
          incr spares_used
          $inst setDoNotTouch 0
        }
      } elseif {[$inst isDoNotTouch] || [$net isDoNotTouch]} {
        error "eco1: $line touches a dont_touch cell or net"
      } else {
        incr pins_moved
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "eco1: $name has no pin $pin"
      }
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        if {[string match spare*_low_* [$old getName]]} {
          $old setDoNotTouch 0
        }
        touch $old
        $iterm disconnect
      }
      $iterm connect $net
      touch $net
    }
    disconnect {
      # a delay cell of hold repair whose register the change now feeds through its own gates
      lassign [lrange $words 1 end] name pin
      set iterm [[$block findInst $name] findITerm $pin]
      touch [$iterm getNet]
      $iterm disconnect
      incr pins_moved
    }
    default {
      error "eco1: unknown plan line $line"
    }
  }
}

# only the wires of nets whose pins changed are removed, and a net left without pins goes
set emptied 0
foreach net $touched {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    set touched [lsearch -all -inline -not -exact $touched $net]
    odb::dbNet_destroy $net
    incr emptied
  }
}
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $reports/eco1_congestion.rpt

detailed_route -output_drc $reports/eco1_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
set handle [open $reports/eco1_route_drc.rpt]
set violations [regexp -all {violation type} [read $handle]]
close $handle

# every cell where it was, fill and taps included
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists start($name)] || $start($name) ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    incr changed
  }
}
set touched_names [lsort [lmap net $touched {$net getName}]]
set handle [open $reports/eco1_nets.txt w]
puts $handle [join $touched_names \n]
close $handle
utl::report "eco1: $spares_used spares used, $pins_moved pins of other cells moved, [llength $touched] nets rerouted, $emptied emptied nets removed"
utl::report "eco1: $violations violations left by the router, $changed cells changed of [array size start]"
if {$violations > 0 || $changed > 0 || [llength [$block getInsts]] != [array size start]} {
  write_db $eco/eco1_failed.odb
  error "eco1: $violations violations, $changed cells changed"
}

write_db $eco/6_final.odb
write_def $eco/6_final.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_* FILLER*_ASAP7_75t_* DECAPx*_ASAP7_75t_*} $eco/6_final.v

# timing of the new paths
# The flow's extraction reads close to sign-off's; sign-off itself judges every path.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco/6_final.spef
foreach corner $corners {
  read_spef -corner $corner $eco/6_final.spef
}
set endpoints {}
foreach line $plan {
  lassign [split $line] kind name pin
  if {$kind eq "connect" && $pin in {D SI}} {
    lappend endpoints [get_pins $name/$pin]
  }
}
report_checks -path_delay max -scenes slow -to $endpoints -group_path_count 20 -format end > $reports/eco1_setup.rpt
report_checks -path_delay min -scenes fast -to $endpoints -group_path_count 20 -format end > $reports/eco1_hold.rpt
report_checks -path_delay max -scenes slow -to $endpoints -fields {fanout cap slew} > $reports/eco1_setup_worst.rpt
report_checks -path_delay min -scenes fast -to $endpoints -fields {fanout cap slew} > $reports/eco1_hold_worst.rpt
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set new_setup [tcl::mathfunc::min {*}[lmap pin $endpoints {get_property $pin slack_max}]]
set new_hold [tcl::mathfunc::min {*}[lmap pin $endpoints {get_property $pin slack_min}]]
utl::report [format "eco1: new paths setup %.1f ps, hold %.1f ps; design setup %.1f ps, hold %.1f ps" \
  $new_setup $new_hold $setup $hold]
