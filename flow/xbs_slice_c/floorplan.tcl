# floorplan of the compact derivative: a square outline in the chip's 133.5 um slot, SRAMs in three
# columns along the west edge, the base block's pin edges and order, and no revision B band

set core_space 2.16
set site_width 0.054
set row_height 0.27

# The core is the largest square of whole sites and rows whose die fits the slot: 2,390 sites and 478 rows
# make 129.06 um, and the die 133.38 um. Its utilization follows from the netlist and is reported.
set sites 2390
set rows 478
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_space}]
set die_height [expr {$core_height + 2 * $core_space}]
if {$die_width > 133.5 || $die_height > 133.5} {
  error "floorplan: die $die_width x $die_height um exceeds the 133.5 um slot"
}
utl::report [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

init_outline $die_width $die_height $core_space

# macros
# Four SRAMs stacked (134.4 um) do not fit the core, so the eight stand in three columns. The arrangements
# of the floorplan study are kept by name; COMPACT_ARRANGEMENT picks another one for a study run only.
set arrangements {
  columns_332 {{0 3 6} {1 4 7} {2 5}}
  corners {{1 3 5} {2 4 6} {0 7}}
}
set arrangement columns_332
if {[info exists ::env(COMPACT_ARRANGEMENT)] && $::env(COMPACT_ARRANGEMENT) ne ""} {
  set arrangement $::env(COMPACT_ARRANGEMENT)
}
if {![dict exists $arrangements $arrangement]} {
  error "floorplan: no SRAM arrangement $arrangement"
}
utl::report "floorplan: SRAM arrangement $arrangement"
set macro_columns [dict get $arrangements $arrangement]
set macro_channel 10.0
source flow/macros.tcl

source flow/pins.tcl
source flow/$flow_block/pins.tcl

# rows and taps
# rows keep 1.08 um off the macros, and the pin side gets the same room for access
tapcell -tapcell_master $tap_master -distance 25 -halo_width_x 1.08 -halo_width_y 0.54
