# settings of the compact derivative xbs_slice_c; each starts at the base block's value, and a change
# carries the run that justified it

# global placement density
set placement_density 0.6

# share of each layer kept back for the detailed router at global route
set global_route_adjustments {M2-M5 0.20 M6-M7 0.10}

# pitch of the core grid's straps, in um
set strap_pitch {M5 5.4 M6 5.4 M7 10.8}
