set scan_chain_count 16
set scan_gate_master AND2x2_ASAP7_75t_R

proc scan_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "scan: net $name not found"
  }
  return $net
}

# every DFFHQN flop becomes the SDFH flop of the same drive and Vt, both with QN only
proc swap_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [scan_net scan_en]
  set count 0

  foreach inst [$block getInsts] {
    set old_master [$inst getMaster]
    # spare flops stay out of the chains, should a later change swap again
    if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(R|L|SL)$} [$old_master getName] -> drive vt] || \
        [regexp {^spare[0-9]+_dff_} [$inst getName]]} {
      continue
    }
    set master [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
    if {$master eq "NULL"} {
      error "scan: no SDFH$drive for [$inst getName]"
    }

    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set inst [odb::dbInst_create $block $master $name]
    foreach {pin net} $nets {
      if {$net ne "NULL"} {
        [$inst findITerm $pin] connect $net
      }
    }

    # scan_en feeds SI as well until the chains are stitched
    [$inst findITerm SE] connect $scan_enable
    [$inst findITerm SI] connect $scan_enable
    incr count
  }
  utl::report "scan: $count flops swapped"
  return $count
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# up the west half of the strip and down the east half, so that both ends lie at the south edge
proc order_strip {flops} {
  set entries {}
  foreach inst $flops {
    lassign [inst_center $inst] x y
    lappend entries [list $inst $x $y]
  }
  set entries [lsort -integer -index 1 $entries]
  set half [expr {[llength $entries] / 2}]
  set west [lsort -integer -index 2 [lrange $entries 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 2 [lrange $entries $half end]]
  set order {}
  foreach entry [concat $west $east] {
    lappend order [lindex $entry 0]
  }
  return $order
}

# flops whose D comes straight from a reset pin: never the last of a chain
proc synchronizer_first_stages {} {
  set stages {}
  foreach port {rst_n axi_rst_n} {
    foreach pin [get_fanout -from [get_ports $port] -endpoints_only -flat] {
      lappend stages [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]
    }
  }
  return $stages
}

# the constant that drove a scan output goes, with every cell left without a load behind it
proc remove_unloaded {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set driver [$net getFirstOutput]
  odb::dbNet_destroy $net
  if {$driver eq "NULL"} {
    return
  }
  set inst [$driver getInst]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach input $inputs {
    remove_unloaded $input
  }
}

proc stitch_scan_chains {} {
  global scan_chain_count scan_gate_master
  set block [ord::get_db_block]
  set db [ord::get_db]

  # flops by clock domain
  set axi_names {}
  foreach cell [all_registers -clock axi_clk -cells] {
    lappend axi_names [[sta::sta_to_db_inst $cell] getName]
  }
  set core_flops {}
  set axi_flops {}
  foreach inst [scan_flops] {
    if {[lsearch -exact $axi_names [$inst getName]] >= 0} {
      lappend axi_flops $inst
    } else {
      lappend core_flops $inst
    }
  }

  # fifteen strips of equal count across the core, one chain each
  set core_chains [expr {$scan_chain_count - 1}]
  set entries {}
  foreach inst $core_flops {
    lappend entries [list $inst [lindex [inst_center $inst] 0]]
  }
  set entries [lsort -integer -index 1 $entries]
  set total [llength $entries]
  set chains {}
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $total / $core_chains}]
    set last [expr {($chain + 1) * $total / $core_chains - 1}]
    set strip {}
    foreach entry [lrange $entries $first $last] {
      lappend strip [lindex $entry 0]
    }
    lappend chains [order_strip $strip]
  }
  lappend chains [order_strip $axi_flops]

  set first_stages [synchronizer_first_stages]
  set test_mode [scan_net test_mode]
  set gate_master [$db findMaster $scan_gate_master]

  for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set order [lindex $chains $chain]

    # a synchronizer's first stage at the end swaps places with its neighbour
    if {[lsearch -exact $first_stages [[lindex $order end] getName]] >= 0} {
      set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
    }

    set previous [scan_net "scan_in\[$chain\]"]
    foreach inst $order {
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_[$inst getId]"]
        [$inst findITerm QN] connect $previous
      }
    }

    # scan_out is held low outside test mode
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$port getNet]
    $port disconnect
    if {$old_net ne "NULL"} {
      remove_unloaded $old_net
    }
    set out_net [$block findNet "scan_out\[$chain\]"]
    if {$out_net eq "NULL"} {
      set out_net [odb::dbNet_create $block "scan_out\[$chain\]"]
    }
    $port connect $out_net
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $test_mode
    [$gate findITerm Y] connect $out_net
    lassign [inst_center [lindex $order end]] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED

    utl::report "scan: chain $chain has [llength $order] flops"
  }
}
