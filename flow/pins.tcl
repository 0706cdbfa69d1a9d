set m4_track {0.012 0.048}
set m5_track {0.012 0.048}
set m6_track {0.016 0.064}

proc on_track {value track} {
  lassign $track offset pitch
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]] && [lsearch -exact $names [$bterm getName]] < 0} {
        lappend matched [$bterm getName]
      }
    }
    if {[llength $matched] == 0} {
      error "pins: no port matches $pattern"
    }
    set names [concat $names [lsort -dictionary $matched]]
  }
  return $names
}

# pins reach 0.24 um into the die, so their centres stand 0.12 um inside
set pin_depth 0.12

# west and east
# each port owns one sixteenth of the core height, port 0 at the north, pins alternating between M4 and M6
for {set port 0} {$port < 16} {incr port} {
  set band_top [expr {$core_top - $port * $port_band}]
  set first [expr {32 * $port}]
  set last [expr {32 * $port + 31}]
  set west [list "ing_valid\[$port\]"]
  set east [list "egr_valid\[$port\]" "egr_ready\[$port\]"]
  for {set bit $last} {$bit >= $first} {incr bit -1} {
    lappend west "ing_data\[$bit\]"
    lappend east "egr_data\[$bit\]"
  }
  foreach {x names} [list $pin_depth $west [expr {$die_width - $pin_depth}] $east] {
    set step [expr {$port_band / [llength $names]}]
    set index 0
    foreach name $names {
      set y [expr {$band_top - ($index + 0.5) * $step}]
      if {$index % 2 == 0} {
        place_pin -pin_name $name -layer M4 -location [list $x [on_track $y $m4_track]] -pin_size {0.24 0.024}
      } else {
        place_pin -pin_name $name -layer M6 -location [list $x [on_track $y $m6_track]] -pin_size {0.24 0.032}
      }
      incr index
    }
  }
}

# pin list, written once the block's pin plan has placed every port
# pass-through pins on M5 from band_start east at the pin pitch, pt_out[i] on the south edge straight
# below pt_in[i] on the north edge
proc place_pass_through {band_start pass_bits pin_pitch pin_depth die_height} {
  for {set bit 0} {$bit < $pass_bits} {incr bit} {
    set x [expr {$band_start + $bit * $pin_pitch}]
    place_pin -pin_name "pt_out\[$bit\]" -layer M5 -location [list $x $pin_depth] -pin_size {0.024 0.24}
    place_pin -pin_name "pt_in\[$bit\]" -layer M5 -location [list $x [expr {$die_height - $pin_depth}]] -pin_size {0.024 0.24}
  }
}

proc write_pin_list {} {
  global results design dbu
  set block [ord::get_db_block]
  set pin_file [open $results/$design.pins.csv w]
  puts $pin_file "port,layer,x_um,y_um"
  foreach bterm [$block getBTerms] {
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
      error "pins: [$bterm getName] has no pin"
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    puts $pin_file [format "%s,%s,%.3f,%.3f" [$bterm getName] [[$box getTechLayer] getName] \
      [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  close $pin_file
}
