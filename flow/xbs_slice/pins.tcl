# pin plan of the base block: the pass-through bands of both revisions on the south and north edges

# south and north
# pass-through pins take every second M5 track, and revision B moves them 938 tracks (45.024 um) east
set pin_pitch 0.096
set band_shift 45.024
set pass_bits 272
set band_start [expr {[lindex $m5_track 0] + floor(($die_width - 72.0 - [lindex $m5_track 0]) / [lindex $m5_track 1]) * [lindex $m5_track 1]}]
set band_end [expr {$band_start + ($pass_bits - 1) * $pin_pitch}]
set revb_start [expr {$band_start + $band_shift}]
set revb_end [expr {$revb_start + ($pass_bits - 1) * $pin_pitch}]
place_pass_through $band_start $pass_bits $pin_pitch $pin_depth $die_height

# the other south pins sit centred between the two pass-through bands
set south [port_names {sch_valid sch_data* s_axi_aw* s_axi_w* s_axi_b* s_axi_ar* s_axi_r* clk axi_clk rst_n axi_rst_n scan_en test_mode scan_in* scan_out*}]
set gap_first [expr {$band_end + $pin_pitch}]
set gap_last [expr {$revb_start - $pin_pitch}]
set span [expr {([llength $south] - 1) * $pin_pitch}]
set x [on_track [expr {($gap_first + $gap_last - $span) / 2.0}] $m5_track]
foreach name $south {
  place_pin -pin_name $name -layer M5 -location [list $x $pin_depth] -pin_size {0.024 0.24}
  set x [expr {$x + $pin_pitch}]
}
if {$x - $pin_pitch > $gap_last} {
  error "pins: south pins run into the revision B band"
}
utl::report [format "pins: revision A band %.3f to %.3f, others %d, revision B band %.3f to %.3f" \
  $band_start $band_end [llength $south] $revb_start $revb_end]

write_pin_list
