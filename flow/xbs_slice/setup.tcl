# settings of the base block (xbs_slice and, by its ECO, xbs_slice_revb), release 1.4's values

# global placement density
set placement_density 0.6

# A fifth of M2 to M5 is kept back for the detailed router, which converges in a few passes here, and a
# tenth of M6 and M7, whose straps already take an eighth of their tracks.
set global_route_adjustments {M2-M5 0.20 M6-M7 0.10}

# pitch of the core grid's straps, in um
set strap_pitch {M5 5.4 M6 5.4 M7 10.8}

# slew repair leaves scan_en and test_mode to the functional constraints, which hold them constant
set repair_test_nets 0

# hold margin on the extracted routes, in ps; sign-off's extraction has read hold about 1.2 ps lower
set routed_hold_margin 7.0
