# the router and the repairs keep the pass-through bus on the upper layers
set_net_routing -layers M5-M7 [get_nets $::bus_names]
