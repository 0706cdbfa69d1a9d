add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# core grid
# M7 is the top layer, so its straps carry the block's supply pins
define_pdn_grid -name core -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch [dict get $strap_pitch M5] -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch [dict get $strap_pitch M6] -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.16 -pitch [dict get $strap_pitch M7] -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the default V6 array puts cuts 34 nm apart, and the rule asks for 45
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# register files
# their supply pins are M4 bars across the whole macro, so dense M5 straps reach every one
define_pdn_grid -name sram -macro -cells $macro_master -halo {0.54 0.27}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.24 -pitch 1.44 -offset 0.36
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
