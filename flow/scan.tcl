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
  # a port's buffer stays, with its net
  if {$driver ne "NULL" && [[$driver getInst] isDoNotTouch]} {
    return
  }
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

# chains along the built tree
# A scan hop misses hold where the receiving flop is clocked later than the one that feeds it, and also
# where the two clock paths part high in the tree: hold is judged with the launch path early and the
# capture path late (5% derates each way), and only the shared part of the two paths is given back. Once
# the trees stand, the flops of each clock are therefore taken in the order of a walk down their tree:
# all flops of one leaf in a row, ordered by location, and at every branch point the later branch first,
# so a hop mostly stays on one leaf and otherwise passes between near branches toward the earlier one.
# The walk is cut into the chains' lengths of stitching, and each part goes to the chain whose pins lie
# nearest to it.

# $arrival: dict of flop name to clock arrival at FF in ps
# returns {flops sum count}: the flops below the net in walk order, with the sum and count of arrivals
proc scan_tree_walk {net arrival} {
  set direct {}
  set branches {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend direct $inst
      }
      continue
    }
    # only the trees' buffers, inverters and clock gates are walked through
    if {![regexp {^(BUF|INV|ICG)} $master]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set branch [scan_tree_walk [$output getNet] $arrival]
        if {[lindex $branch 2] > 0} {
          lappend branches $branch
        }
      }
    }
  }
  if {[llength $direct]} {
    set sum 0.0
    foreach inst $direct {
      set sum [expr {$sum + [dict get $arrival [$inst getName]]}]
    }
    lappend branches [list [order_strip $direct] $sum [llength $direct]]
  }
  set flops {}
  set sum 0.0
  set count 0
  foreach branch [lsort -decreasing -command scan_branch_compare $branches] {
    lappend flops {*}[lindex $branch 0]
    set sum [expr {$sum + [lindex $branch 1]}]
    incr count [lindex $branch 2]
  }
  return [list $flops $sum $count]
}

proc scan_branch_compare {a b} {
  set mean_a [expr {[lindex $a 1] / [lindex $a 2]}]
  set mean_b [expr {[lindex $b 1] / [lindex $b 2]}]
  return [expr {$mean_a < $mean_b ? -1 : ($mean_a > $mean_b ? 1 : 0)}]
}

# the first flop of a chain as stitched, found from scan_in through any buffers
proc scan_chain_first {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  for {set depth 0} {$depth < 4} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
        return $iterm
      }
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$next eq ""} {
      break
    }
    set net $next
  }
  error "scan: no scan input found behind scan_in\[$chain\]"
}

proc reorder_scan_chains {arrival} {
  global scan_chain_count
  set block [ord::get_db_block]
  set first_stages [synchronizer_first_stages]

  # the net that feeds each chain, and where its pins lie
  set heads {}
  set pin_x {}
  for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    lappend heads [[scan_chain_first $chain] getNet]
    set box [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
    lappend pin_x [list $chain [expr {([$box xMin] + [$box xMax]) / 2}]]
  }

  # the core chains share the walk of the clk tree, and the last chain takes the axi_clk tree
  set core_walk [lindex [scan_tree_walk [$block findNet clk] $arrival] 0]
  set axi_walk [lindex [scan_tree_walk [[$block findBTerm axi_clk] getNet] $arrival] 0]
  set walked [expr {[llength $core_walk] + [llength $axi_walk]}]
  if {$walked != [dict size $arrival] || [llength [lsort -unique [concat $core_walk $axi_walk]]] != $walked} {
    error "scan: the clock trees reach $walked scan flops, [dict size $arrival] are known"
  }
  set core_chains [expr {$scan_chain_count - 1}]
  set total [llength $core_walk]
  set parts {}
  for {set part 0} {$part < $core_chains} {incr part} {
    set order [lrange $core_walk [expr {$part * $total / $core_chains}] [expr {($part + 1) * $total / $core_chains - 1}]]
    set x 0
    foreach inst $order {
      incr x [lindex [inst_center $inst] 0]
    }
    lappend parts [list $part [expr {$x / [llength $order]}]]
  }
  # parts from west to east go to the core chains' pins from west to east, and are then cut again so that
  # every chain keeps its length of stitching
  set pins [lsort -integer -index 1 [lrange $pin_x 0 end-1]]
  set owner {}
  foreach part [lsort -integer -index 1 $parts] pin $pins {
    dict set owner [lindex $part 0] [lindex $pin 0]
  }
  set chains [dict create [expr {$scan_chain_count - 1}] $axi_walk]
  set first 0
  for {set part 0} {$part < $core_chains} {incr part} {
    set chain [dict get $owner $part]
    set length [expr {($chain + 1) * $total / $core_chains - $chain * $total / $core_chains}]
    dict set chains $chain [lrange $core_walk $first [expr {$first + $length - 1}]]
    incr first $length
  }

  # stitch every chain again before any net is cleaned up, since a chain's old head may feed another
  set emptied {}
  set summary {}
  for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set order [dict get $chains $chain]
    if {[lsearch -exact $first_stages [[lindex $order end] getName]] >= 0} {
      set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
    }
    set later 0
    for {set i 1} {$i < [llength $order]} {incr i} {
      if {[dict get $arrival [[lindex $order $i] getName]] > [dict get $arrival [[lindex $order [expr {$i - 1}]] getName]] + 4.0} {
        incr later
      }
    }
    set previous [lindex $heads $chain]
    foreach inst $order {
      set scan_input [$inst findITerm SI]
      set old [$scan_input getNet]
      $scan_input disconnect
      $scan_input connect $previous
      if {$old ne "NULL" && $old ne $previous} {
        lappend emptied $old
      }
      set previous [[$inst findITerm QN] getNet]
    }
    set gate [$block findInst "scan_out_gate_$chain"]
    set gate_input [$gate findITerm A]
    lappend emptied [$gate_input getNet]
    $gate_input disconnect
    $gate_input connect $previous
    lassign [inst_center [lindex $order end]] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    lappend summary [list $chain [llength $order] $later]
  }

  # a buffer that fed only a scan input is left without a load and goes, unless it is a port's own
  foreach net [lsort -unique $emptied] {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]] && \
        ![[$driver getInst] isDoNotTouch]} {
      remove_unloaded $net
    }
  }
  foreach entry $summary {
    lassign $entry chain length later
    utl::report "scan: chain $chain has $length flops"
    utl::report "scan: chain $chain takes $later hops to a flop clocked over 4 ps later at FF"
  }
}
