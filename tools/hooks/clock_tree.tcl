# laypnr's tree builder spends skew on slack unless -max_skew bounds it. At 40 ps it warns that its
# reserve for routing takes up the limit (CTS-0911) but builds the core tree with 15 to 19 ps of skew.
lappend tree_options -max_skew 40 -max_sink_slew 60
