# pin plan of the compact derivative: the base block's edges and order along each edge, with the
# pass-through exit straight below its entry and no revision B band
# The pass-through band keeps the base's place from the east edge (its start no further east than the die
# width less 72 um), and the other south pins stand where the base puts them, 19 um of room after the band,
# so that the south logic keeps the base's arrangement against the narrower die.
set pin_pitch 0.096
set pass_bits 272
set band_start [expr {[lindex $m5_track 0] + floor(($die_width - 72.0 - [lindex $m5_track 0]) / [lindex $m5_track 1]) * [lindex $m5_track 1]}]
set band_end [expr {$band_start + ($pass_bits - 1) * $pin_pitch}]
place_pass_through $band_start $pass_bits $pin_pitch $pin_depth $die_height

set south [port_names {sch_valid sch_data* s_axi_aw* s_axi_w* s_axi_b* s_axi_ar* s_axi_r* clk axi_clk rst_n axi_rst_n scan_en test_mode scan_in* scan_out*}]
set gap_first [expr {$band_end + $pin_pitch}]
set gap_last [expr {$band_start + 45.024 - $pin_pitch}]
set span [expr {([llength $south] - 1) * $pin_pitch}]
set x [on_track [expr {($gap_first + $gap_last - $span) / 2.0}] $m5_track]
foreach name $south {
  place_pin -pin_name $name -layer M5 -location [list $x $pin_depth] -pin_size {0.024 0.24}
  set x [expr {$x + $pin_pitch}]
}
utl::report [format "pins: pass-through band %.3f to %.3f, others %d from %.3f to %.3f" \
  $band_start $band_end [llength $south] [expr {$x - [llength $south] * $pin_pitch}] [expr {$x - $pin_pitch}]]
write_pin_list
