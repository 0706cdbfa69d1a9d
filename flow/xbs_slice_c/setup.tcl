# settings of the compact derivative xbs_slice_c; each starts at the base block's value, and a change
# carries the run that justified it

# global placement density
set placement_density 0.6

# share of each layer kept back for the detailed router at global route
set global_route_adjustments {M2-M5 0.20 M6-M7 0.10}

# pitch of the core grid's straps, in um
set strap_pitch {M5 5.4 M6 5.4 M7 10.8}

# Slew repair releases scan_en and test_mode from the functional constraints' constants. With them held, the
# first sign-off found 18 pins over the 320 ps limit by up to 144 ps: an inverter that global placement's
# repair had put on scan_en drove four scan enables 95 um apart, and the test_mode net reached the scan output
# gates with 428 ps.
set repair_test_nets 1

# Hold margin on the extracted routes, in ps. With the base's 7 ps, sign-off read an SRAM write data input
# of the derivative at +4.4 ps at FF, 2.6 ps below this extraction and under the +5.0 ps target.
set routed_hold_margin 8.0
