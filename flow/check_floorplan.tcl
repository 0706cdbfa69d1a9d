set passed 0
set failed 0

proc result {name ok {detail ""}} {
  global passed failed
  if {$ok} {
    incr passed
    puts "check: PASS $name $detail"
  } else {
    incr failed
    puts "check: FAIL $name $detail"
  }
}

proc setting {file pattern} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp -line $pattern $text -> value]} {
    return ""
  }
  return $value
}

# targets of the block
# Every key must be given, with none where a check does not apply to the block. A missing block or
# targets file stops the check, since the targets of another block would judge the wrong outline.
set target_keys {settings aspect die_side_max die_area_max utilization macro_orientation macro_channel edge_order
  band_b_shift band_b_reserve partial_blockages}
set targets {}
set target_faults {}
set flow_block [expr {[info exists ::env(FLOW_BLOCK)] ? $::env(FLOW_BLOCK) : ""}]
set target_file flow/$flow_block/floorplan_targets
if {$flow_block eq ""} {
  lappend target_faults "FLOW_BLOCK is not set"
} elseif {![file isfile $target_file]} {
  lappend target_faults "FLOW_BLOCK $flow_block has no $target_file"
} else {
  set handle [open $target_file]
  foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[catch {lrange $line 1 end} value]} {
      lappend target_faults "unreadable line: $line"
      continue
    }
    set key [lindex $line 0]
    if {$key ni $target_keys} {
      lappend target_faults "unknown key $key"
    } elseif {[dict exists $targets $key]} {
      lappend target_faults "$key given twice"
    } else {
      dict set targets $key $value
    }
  }
  close $handle
  foreach key $target_keys {
    if {![dict exists $targets $key]} {
      lappend target_faults "no $key in $target_file"
    }
  }
  if {[dict exists $targets edge_order] && [dict get $targets edge_order] ni {none revision_a}} {
    lappend target_faults "edge_order is revision_a or none"
  }
  if {[dict exists $targets band_b_reserve] && [dict get $targets band_b_reserve] ne "none" && \
      [dict exists $targets band_b_shift] && [dict get $targets band_b_shift] eq "none"} {
    lappend target_faults "band_b_reserve needs band_b_shift"
  }
}
if {[llength $target_faults] > 0} {
  foreach fault $target_faults {
    result targets 0 $fault
  }
  puts "check: $passed passed, $failed failed"
  exit 1
}

proc target {key} {
  global targets
  return [dict get $targets $key]
}

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# flow settings
foreach {name value} [target settings] {
  result settings_$name [expr {[setting flow/$flow_block/floorplan.tcl "^set $name (\[0-9.\]+)\$"] == $value}]
}
result settings_chains [expr {[setting flow/scan.tcl {^set scan_chain_count ([0-9]+)$}] == 16}]
set layers [setting flow/setup.tcl {^set signal_layers (M[0-9]-M[0-9])$}]
result settings_layers [expr {$layers eq "M2-M7"}] $layers
set top_layer [setting signoff/xbs_slice.limits.toml {^top_layer = "(M[0-9])"$}]
result settings_top_layer [expr {$top_layer eq "M7"}] $top_layer

# outline
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set aspect [expr {$die_height / $die_width}]
lassign [target aspect] nominal tolerance
result aspect [expr {abs($aspect - $nominal) <= $tolerance}] [format "%.3f" $aspect]
if {[target die_side_max] ne "none"} {
  result die_size [expr {max($die_width, $die_height) <= [target die_side_max]}] \
    [format "%.3f x %.3f um" $die_width $die_height]
}
if {[target die_area_max] ne "none"} {
  set die_area [expr {$die_width * $die_height}]
  result die_area [expr {$die_area <= [target die_area_max]}] [format "%.1f um2" $die_area]
}

set macros {}
set cell_area 0.0
set macro_area 0.0
set placed_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match TAPCELL* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    if {[$inst isPlaced] && ![$inst isFixed]} {
      incr placed_cells
    }
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# utilization is judged before placement adds buffers
if {$placed_cells == 0} {
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  lassign [target utilization] nominal tolerance
  result utilization [expr {abs($utilization - $nominal) <= $tolerance}] [format "%.2f%%" $utilization]
}

# macros
result macro_count [expr {[llength $macros] == 8}] [llength $macros]
set row_height 0.27
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  result "macro_fixed $name" [$inst isFixed] [$inst getPlacementStatus]
  result "macro_inside $name" [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && \
    [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
  set offset [expr {round([$box yMin] - [$core yMin]) % round($row_height * $dbu)}]
  result "macro_on_rows $name" [expr {$offset == 0}] "[um $offset] um off"
  set west 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [[$iterm getBBox] xMax] != [$box xMax]} {
      incr west
    }
  }
  result "macro_pins_east $name" [expr {$west == 0}] "$west pins off the east edge"
  if {[target macro_orientation] ne "none"} {
    result "macro_orient $name" [expr {[$inst getOrient] eq [target macro_orientation]}] [$inst getOrient]
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && \
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      result "macro_overlap $name" 0 [$other getName]
    }
  }

  # keep-outs: no row within 1.08 um beside or 0.54 um above and below
  set halo_x [expr {round(1.08 * $dbu) - 1}]
  set halo_y [expr {round(0.54 * $dbu) - 1}]
  set crowded 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] > [$box xMin] - $halo_x && [$row_box xMin] < [$box xMax] + $halo_x && \
        [$row_box yMax] > [$box yMin] - $halo_y && [$row_box yMin] < [$box yMax] + $halo_y} {
      incr crowded
    }
  }
  result "macro_keepout $name" [expr {$crowded == 0}] "$crowded rows inside"
}

# SRAM columns
# The banks of each column, west to east, come from the arrangement that the block's floorplan script
# names, or from COMPACT_ARRANGEMENT as in that script. Each column stands one macro and one channel east
# of the one before, rounded up to a whole site.
if {[target macro_channel] ne "none"} {
  set floorplan_script flow/$flow_block/floorplan.tcl
  set arrangement [setting $floorplan_script {^set arrangement ([A-Za-z0-9_]+)$}]
  if {[info exists ::env(COMPACT_ARRANGEMENT)] && $::env(COMPACT_ARRANGEMENT) ne ""} {
    set arrangement $::env(COMPACT_ARRANGEMENT)
  }
  set handle [open $floorplan_script]
  set arrangements {}
  regexp {\nset arrangements \{(.*?)\n\}} [read $handle] -> arrangements
  close $handle

  set columns {}
  if {![catch {dict exists $arrangements $arrangement} known] && $known} {
    set columns [dict get $arrangements $arrangement]
  }
  set banks [lsort -integer [concat {*}$columns]]
  set wanted_banks {}
  for {set bank 0} {$bank < [llength $macros]} {incr bank} {
    lappend wanted_banks $bank
  }
  result macro_arrangement [expr {$banks eq $wanted_banks}] "$arrangement: $columns"

  set macro_step [expr {round([target macro_channel] * $dbu)}]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set column_banks {}
  foreach inst $macros {
    set name [$inst getName]
    if {![regexp {([0-9]+)} $name -> bank]} {
      result "macro_column $name" 0 "no bank number"
      continue
    }
    set column -1
    for {set index 0} {$index < [llength $columns]} {incr index} {
      if {$bank in [lindex $columns $index]} {
        set column $index
      }
    }
    set x [[$inst getBBox] xMin]
    if {$column < 0} {
      result "macro_column $name" 0 "bank $bank in no column at [um $x] um"
      continue
    }
    set offset [expr {$column * ([[$inst getMaster] getWidth] + $macro_step)}]
    set wanted [expr {[$core xMin] + (($offset + $site - 1) / $site) * $site}]
    result "macro_column $name" [expr {$x == $wanted}] "bank $bank of column $column at [um $x] um, wanted [um $wanted] um"
    dict lappend column_banks $column [list $bank [[$inst getBBox] yMin] [[$inst getBBox] yMax]]
  }

  # each column runs from its lowest bank at the north to its highest at the south
  foreach column [lsort -integer [dict keys $column_banks]] {
    set stack [lsort -integer -index 0 [dict get $column_banks $column]]
    set ordered 1
    for {set index 1} {$index < [llength $stack]} {incr index} {
      if {[lindex $stack $index 2] > [lindex $stack $index-1 1]} {
        set ordered 0
      }
    }
    result "macro_order column $column" $ordered "banks [lmap entry $stack {lindex $entry 0}] north to south"
  }
}

# pins
set tracks {}
foreach grid [$block getTrackGrids] {
  dict set tracks [[$grid getTechLayer] getName] $grid
}

proc on_track {layer value axis} {
  global tracks
  set grid [dict get $tracks $layer]
  if {$axis eq "x"} {
    set count [$grid getNumGridPatternsX]
  } else {
    set count [$grid getNumGridPatternsY]
  }
  for {set index 0} {$index < $count} {incr index} {
    if {$axis eq "x"} {
      lassign [$grid getGridPatternX $index] origin lines step
    } else {
      lassign [$grid getGridPatternY $index] origin lines step
    }
    if {$value >= $origin && ($value - $origin) % $step == 0 && ($value - $origin) / $step < $lines} {
      return 1
    }
  }
  return 0
}

set port_band [expr {double([$core dy]) / 16}]
set south {}
set pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        result "supply_pin_layer $name" [expr {[[$box getTechLayer] getName] eq "M7"}] [[$box getTechLayer] getName]
        break
      }
    }
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    result "pin_placed $name" 0 "[llength $bpins] pins"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict set pins $name [list $layer $x $y]

  if {[regexp {^(ing_data|egr_data)\[([0-9]+)\]$} $name -> bus bit]} {
    set port [expr {$bit / 32}]
  } elseif {[regexp {^(ing|egr)_[a-z]+\[([0-9]+)\]$} $name -> bus port]} {
  } else {
    set port ""
  }

  if {[string match ing_* $name]} {
    set side [expr {[$box xMin] == [$die xMin]}]
    set layer_ok [expr {$layer in {M4 M6}}]
    set track_ok [on_track $layer $y y]
  } elseif {[string match egr_* $name]} {
    set side [expr {[$box xMax] == [$die xMax]}]
    set layer_ok [expr {$layer in {M4 M6}}]
    set track_ok [on_track $layer $y y]
  } elseif {[string match pt_in* $name]} {
    set side [expr {[$box yMax] == [$die yMax]}]
    set layer_ok [expr {$layer eq "M5"}]
    set track_ok [on_track $layer $x x]
  } else {
    set side [expr {[$box yMin] == [$die yMin]}]
    set layer_ok [expr {$layer eq "M5"}]
    set track_ok [on_track $layer $x x]
    lappend south [list $name $x]
  }
  if {!$side || !$layer_ok || !$track_ok} {
    result "pin $name" 0 "side $side layer $layer track $track_ok"
  }
  if {$port ne ""} {
    set top [expr {[$core yMax] - $port * $port_band}]
    if {$y > $top || $y < $top - $port_band} {
      result "pin_band $name" 0 "y [um $y] outside port $port"
    }
  }
}
result pins_checked [expr {[dict size $pins] > 0}] [dict size $pins]

# order along each edge, as in the base block's revision A
if {[target edge_order] eq "revision_a"} {
  set edge_names {west {} east {} north {} south {}}
  for {set port 0} {$port < 16} {incr port} {
    dict lappend edge_names west "ing_valid\[$port\]"
    dict lappend edge_names east "egr_valid\[$port\]" "egr_ready\[$port\]"
    for {set bit [expr {32 * $port + 31}]} {$bit >= 32 * $port} {incr bit -1} {
      dict lappend edge_names west "ing_data\[$bit\]"
      dict lappend edge_names east "egr_data\[$bit\]"
    }
  }
  for {set bit 0} {$bit < 272} {incr bit} {
    dict lappend edge_names north "pt_in\[$bit\]"
    dict lappend edge_names south "pt_out\[$bit\]"
  }
  set taken [dict get $edge_names south]
  foreach pattern {sch_valid sch_data* s_axi_aw* s_axi_w* s_axi_b* s_axi_ar* s_axi_r* clk axi_clk rst_n axi_rst_n
      scan_en test_mode scan_in* scan_out*} {
    set group {}
    foreach name [dict keys $pins] {
      if {[string match $pattern $name] && $name ni $taken} {
        lappend group $name
      }
    }
    foreach name [lsort -dictionary $group] {
      dict lappend edge_names south $name
      lappend taken $name
    }
  }

  set edge_pins {west {} east {} north {} south {}}
  dict for {name place} $pins {
    lassign $place layer x y
    if {[string match ing_* $name]} {
      dict lappend edge_pins west [list $name [expr {-$y}]]
    } elseif {[string match egr_* $name]} {
      dict lappend edge_pins east [list $name [expr {-$y}]]
    } elseif {[string match pt_in* $name]} {
      dict lappend edge_pins north [list $name $x]
    } else {
      dict lappend edge_pins south [list $name $x]
    }
  }
  foreach edge {west east north south} {
    set found [lmap entry [lsort -integer -index 1 [dict get $edge_pins $edge]] {lindex $entry 0}]
    set wanted [dict get $edge_names $edge]
    set detail "[llength $found] pins"
    for {set index 0} {$index < max([llength $found], [llength $wanted])} {incr index} {
      if {[lindex $found $index] ne [lindex $wanted $index]} {
        set detail "[llength $found] pins, [lindex $found $index] at place $index where [lindex $wanted $index] belongs"
        break
      }
    }
    result "edge_order $edge" [expr {$found eq $wanted}] $detail
  }
}

# pass-through bands
# revision B moves every pt_out pin 938 M5 tracks (45.024 um) east
set pitch [expr {round(0.096 * $dbu)}]
set band_start [expr {[dict exists $pins "pt_in\[0\]"] ? [lindex [dict get $pins "pt_in\[0\]"] 1] : 0}]
set exit_start [expr {[dict exists $pins "pt_out\[0\]"] ? [lindex [dict get $pins "pt_out\[0\]"] 1] : 0}]

# the entry band stays above revision A's band, and only the exit moves
set revision A
if {[target band_b_shift] ne "none"} {
  set shift [expr {round([target band_b_shift] * $dbu)}]
  set revision [expr {$exit_start == $band_start + $shift ? "B" : "A"}]
  result revision 1 $revision
}
set exit_offset [expr {$revision eq "B" ? $shift : 0}]
set band_faults 0
for {set bit 0} {$bit < 272} {incr bit} {
  set x [expr {$band_start + $bit * $pitch}]
  foreach {port offset} [list "pt_out\[$bit\]" $exit_offset "pt_in\[$bit\]" 0] {
    if {![dict exists $pins $port] || [lindex [dict get $pins $port] 1] != $x + $offset} {
      incr band_faults
    }
  }
}
result band_a_pitch [expr {$band_faults == 0}] "$band_faults pins off the band"
result band_a_start [expr {$band_start <= [$die xMax] - round(72.0 * $dbu)}] [format "%.3f um" [um $band_start]]
if {[target band_b_shift] ne "none"} {
  set revb_start [expr {$band_start + $shift}]
  set revb_end [expr {$revb_start + 271 * $pitch}]
  result band_b_inside [expr {$revb_end + round(0.012 * $dbu) <= [$die xMax]}] [format "ends %.3f um" [um $revb_end]]
  result band_b_on_tracks [expr {[on_track M5 $revb_start x] && [on_track M5 $revb_end x]}]
  set intruders {}
  foreach entry $south {
    lassign $entry name x
    if {$x > $revb_start - $pitch && $x < $revb_end + $pitch && !($revision eq "B" && [string match "pt_out*" $name])} {
      lappend intruders $name
    }
  }
  result band_b_empty [expr {[llength $intruders] == 0}] [lrange $intruders 0 4]
}
set south [lsort -integer -index 1 $south]
set close 0
for {set index 1} {$index < [llength $south]} {incr index} {
  if {[lindex $south $index 1] - [lindex $south $index-1 1] < $pitch} {
    incr close
  }
}
result south_spacing [expr {$close == 0}] "$close pairs closer than 0.096 um"

# revision B reserve
if {[target band_b_reserve] ne "none"} {
  lassign [target band_b_reserve] reserve_height reserve_share
  set reserve 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage getMaxDensity] > 0 && [$box xMax] > $revb_start && [$box xMin] < $revb_end && \
        [$box yMin] < [$core yMin] + round($reserve_height * $dbu)} {
      incr reserve [expr {([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $dbu}]
    }
  }
  set wanted [expr {($revb_end - $revb_start) * $reserve_height}]
  result band_b_reserve [expr {$reserve >= $reserve_share * $wanted}] [format "%.1f of %.1f um2" [um $reserve] [um $wanted]]
}

# partial placement blockages
if {[target partial_blockages] ne "none"} {
  set partial 0
  foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
      incr partial
    }
  }
  result partial_blockages [expr {$partial <= [target partial_blockages]}] "$partial partial placement blockages"
}

# supplies
set unpowered 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unpowered
    }
  }
}
result supply_pins [expr {$unpowered == 0}] "$unpowered supply pins without a net"

# layers above the top one
set top_number [[$tech findLayer M7] getRoutingLevel]
set high 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] ne "NULL" && [[$wire getTechLayer] getRoutingLevel] > $top_number} {
        incr high
      }
    }
  }
}
result top_layer [expr {$high == 0}] "$high supply shapes above M7"

# placed design
if {$placed_cells > 0} {
  proc driver_through_buffers {net} {
    for {set depth 0} {$depth < 40} {incr depth} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [$bterm getName]
        }
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        return ""
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^ICG} $master]} {
        set net [[$inst findITerm CLK] getNet]
      } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
        set net [[$inst findITerm A] getNet]
      } else {
        return "[$inst getName]"
      }
    }
    return ""
  }

  proc loads_through_buffers {net} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        set loads [concat $loads [loads_through_buffers [[$inst findITerm Y] getNet]]]
      } else {
        lappend loads $iterm
      }
    }
    return $loads
  }

  # An unused spare flop is known by its name, its master and its D on the net of its own cluster's low tie
  # cell, so that a functional flop that lost its scan swap, or a used spare, still counts as one to chain.
  proc spare_flop {inst} {
    if {![regexp {^spare([0-9]{2,})_dff_[01]$} [$inst getName] -> cluster] || \
        [[$inst getMaster] getName] ne "DFFHQNx1_ASAP7_75t_R"} {
      return 0
    }
    set net [[$inst findITerm D] getNet]
    set tie [[ord::get_db_block] findInst "spare${cluster}_tie_0"]
    if {$net eq "NULL" || $tie eq "NULL" || [[$tie getMaster] getName] ne "TIELOx1_ASAP7_75t_R"} {
      return 0
    }
    return [expr {[[$tie findITerm L] getNet] eq $net}]
  }

  # shift-mode values 0, 1 and x of the gates that a scan multiplexer built from spares can hold
  proc gate_kind {master} {
    if {[regexp {^(INV|BUF|HB[1-4]|NAND2|NOR2|AND2|OR2|XOR2|XNOR2|AOI22|OAI22|AOI21|OAI21)x} $master -> kind]} {
      return $kind
    }
    return ""
  }

  proc logic_and {args} {
    if {0 in $args} {
      return 0
    }
    return [expr {"x" in $args ? "x" : 1}]
  }

  proc logic_or {args} {
    if {1 in $args} {
      return 1
    }
    return [expr {"x" in $args ? "x" : 0}]
  }

  proc logic_not {value} {
    return [expr {$value eq "x" ? "x" : 1 - $value}]
  }

  proc logic_xor {first second} {
    return [expr {"x" in [list $first $second] ? "x" : $first ^ $second}]
  }

  proc gate_value {kind pins} {
    dict with pins {}
    switch -glob $kind {
      INV { return [logic_not $A] }
      BUF - HB* { return $A }
      NAND2 { return [logic_not [logic_and $A $B]] }
      NOR2 { return [logic_not [logic_or $A $B]] }
      AND2 { return [logic_and $A $B] }
      OR2 { return [logic_or $A $B] }
      XOR2 { return [logic_xor $A $B] }
      XNOR2 { return [logic_not [logic_xor $A $B]] }
      AOI22 { return [logic_not [logic_or [logic_and $A1 $A2] [logic_and $B1 $B2]]] }
      OAI22 { return [logic_not [logic_and [logic_or $A1 $A2] [logic_or $B1 $B2]]] }
      AOI21 { return [logic_not [logic_or [logic_and $A1 $A2] $B]] }
      OAI21 { return [logic_not [logic_and [logic_or $A1 $A2] $B]] }
    }
    return x
  }

  # back from a D pin through at most four gates that are not buffers or inverters
  proc scan_cone {net} {
    global scan_enable_net
    set gates {}
    set leaves {}
    set pending [list [list $net 0 0]]
    while {[llength $pending] > 0} {
      lassign [lindex $pending end] current logic buffers
      set pending [lrange $pending 0 end-1]
      set driver [$current getFirstOutput]
      set kind [expr {$driver eq "NULL" ? "" : [gate_kind [[[$driver getInst] getMaster] getName]]}]
      if {$kind eq "" || [$current getName] eq $scan_enable_net || $logic > 4 || $buffers > 64} {
        dict set leaves [$current getName] 1
        continue
      }
      set inst [$driver getInst]
      if {[dict exists $gates [$inst getName]]} {
        continue
      }
      dict set gates [$inst getName] $kind
      set buffering [expr {$kind in {INV BUF HB1 HB2 HB3 HB4}}]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend pending [list [$iterm getNet] [expr {$logic + !$buffering}] [expr {$buffers + $buffering}]]
        }
      }
    }
    return [list $gates [dict keys $leaves]]
  }

  proc shift_value {net fixed} {
    global cone_gates shift_memo
    set name [$net getName]
    if {[dict exists $fixed $name]} {
      return [dict get $fixed $name]
    }
    if {[info exists shift_memo($name)]} {
      return $shift_memo($name)
    }
    set shift_memo($name) x
    set value x
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[dict exists $cone_gates [$inst getName]]} {
        set pins {}
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            set input [$iterm getNet]
            dict set pins [[$iterm getMTerm] getName] [expr {$input eq "NULL" ? "x" : [shift_value $input $fixed]}]
          }
        }
        set value [gate_value [dict get $cone_gates [$inst getName]] $pins]
      } elseif {[string match TIELO* $master]} {
        set value 0
      } elseif {[string match TIEHI* $master]} {
        set value 1
      }
    }
    set shift_memo($name) $value
    return $value
  }

  # The nets that a D pin follows in shift mode, with scan_en high and every other input unknown. With
  # scan_en unknown the pin must not follow the net, so that a buffer path without a select is no multiplexer.
  proc shift_sources {net} {
    global cone_gates shift_memo scan_enable_net
    lassign [scan_cone $net] cone_gates leaves
    set sources {}
    foreach leaf $leaves {
      if {$leaf eq $scan_enable_net} {
        continue
      }
      set shift {}
      set loose {}
      foreach bit {0 1} {
        array unset shift_memo
        lappend shift [shift_value $net [dict create $scan_enable_net 1 $leaf $bit]]
        array unset shift_memo
        lappend loose [shift_value $net [dict create $leaf $bit]]
      }
      if {"x" ni $shift && [lindex $shift 0] != [lindex $shift 1] && "x" in $loose} {
        lappend sources $leaf
      }
    }
    return $sources
  }

  # A used spare flop joins a chain through a multiplexer of spares, and its D follows the chain net in shift
  # mode. Every flop without a scan input is tried, so that it is found by its logic and not by its name.
  set scan_enable_net [[[$block findBTerm scan_en] getNet] getName]
  set muxed {}
  set muxed_flops {}
  foreach inst [$block getInsts] {
    if {![regexp {^(ASYNC_)?(DFF|SDF|DHL|DLL)} [[$inst getMaster] getName]] || [$inst findITerm SI] ne "NULL" || \
        [spare_flop $inst]} {
      continue
    }
    set d [$inst findITerm D]
    if {$d eq "NULL" || [$d getNet] eq "NULL"} {
      continue
    }
    set sources [shift_sources [$d getNet]]
    if {[llength $sources] == 1} {
      dict set muxed [lindex $sources 0] $inst
      dict set muxed_flops [$inst getName] [lindex $sources 0]
    }
  }

  # scan chains from scan_in to scan_out through SI and QN, or a scan multiplexer
  set chained {}
  set chain_ok 1
  for {set chain 0} {$chain < 16} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    while {1} {
      set next {}
      foreach iterm [loads_through_buffers $net] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend next [$iterm getInst]
        }
      }
      # a scan input on the chain net comes first, so a multiplexer on a fork stays out of the chain
      if {[llength $next] == 0 && [dict exists $muxed [$net getName]]} {
        lappend next [dict get $muxed [$net getName]]
      }
      if {[llength $next] != 1} {
        break
      }
      set flop [lindex $next 0]
      if {[dict exists $chained [$flop getName]]} {
        set chain_ok 0
        break
      }
      dict set chained [$flop getName] $chain
      lappend flops $flop
      set net [[$flop findITerm QN] getNet]
    }
    if {[llength $flops] == 0} {
      result "chain $chain" 0 "no flops"
      continue
    }

    set gate [$block findInst [driver_through_buffers [[$block findBTerm "scan_out\[$chain\]"] getNet]]]
    set gated [expr {$gate ne "NULL" && [string match AND2* [[$gate getMaster] getName]]}]
    if {$gated} {
      set inputs [list [driver_through_buffers [[$gate findITerm A] getNet]] [driver_through_buffers [[$gate findITerm B] getNet]]]
      set gated [expr {"test_mode" in $inputs && [[lindex $flops end] getName] in $inputs}]
    }
    result "chain_out $chain" $gated "[llength $flops] flops"

    set wanted [expr {$chain == 15 ? "axi_clk" : "clk"}]
    set wrong 0
    foreach flop $flops {
      if {[driver_through_buffers [[$flop findITerm CLK] getNet]] ne $wanted} {
        incr wrong
      }
    }
    result "chain_clock $chain" [expr {$wrong == 0}] "$wrong flops not on $wanted"

    set last [lindex $flops end]
    set first_stage [expr {[driver_through_buffers [[$last findITerm D] getNet]] in {rst_n axi_rst_n}}]
    result "chain_end $chain" [expr {!$first_stage}] [$last getName]
  }

  # every flop and latch of the kit, the clock gates left out
  set loose {}
  set spares 0
  set multiplexed 0
  set enable_bad 0
  foreach inst [$block getInsts] {
    if {![regexp {^(ASYNC_)?(DFF|SDF|DHL|DLL)} [[$inst getMaster] getName]]} {
      continue
    }
    if {[spare_flop $inst]} {
      incr spares
      continue
    }
    if {![dict exists $chained [$inst getName]]} {
      lappend loose [$inst getName]
    }
    # a chained multiplexer is selected on the scan_en tree, or it would not have been found
    if {[dict exists $muxed_flops [$inst getName]] && [dict exists $chained [$inst getName]]} {
      incr multiplexed
      continue
    }
    set enable [$inst findITerm SE]
    if {$enable eq "NULL" || [$enable getNet] eq "NULL" || [driver_through_buffers [$enable getNet]] ne "scan_en"} {
      incr enable_bad
    }
  }
  set detail "[llength $loose] flops outside the chains, $multiplexed through a multiplexer, $spares unused spare flops left out"
  if {[llength $loose] > 0} {
    append detail " ([join [lrange $loose 0 3]])"
  }
  result chains_cover_flops [expr {$chain_ok && [llength $loose] == 0}] $detail
  result scan_enable [expr {$enable_bad == 0}] "$enable_bad flops without SE on scan_en"

  # pass-through rows stay at the north and south edges
  set stray 0
  for {set bit 0} {$bit < 272} {incr bit} {
    foreach {port edge} [list "pt_in\[$bit\]" top "pt_out\[$bit\]" bottom] {
      set net [[$block findBTerm $port] getNet]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] in {D QN}} {
          set y [[$inst getBBox] yMin]
          if {($edge eq "top" && $y < [$core yMax] - round(6.0 * $dbu)) || ($edge eq "bottom" && $y > [$core yMin] + round(6.0 * $dbu))} {
            incr stray
          }
        }
      }
    }
  }
  result pass_through_rows [expr {$stray == 0}] "$stray registers away from their edge"
}

puts "check: $passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
