# Hold repair also pads ends that meet the margin narrowly, which on global routes put about 1,000 delay
# cells on paths that extraction shows 20 ps or more above it. Only ends that miss the margin are repaired.
lappend hold_repair_options -hold_missed_only
