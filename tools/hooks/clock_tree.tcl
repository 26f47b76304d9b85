# laypnr's tree builder spends skew on timing unless it is bounded, and takes a slew aim at the sinks
lappend clock_tree_options -max_skew $clock_skew_max -max_sink_slew $clock_sink_slew_max
