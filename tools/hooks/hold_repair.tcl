# laypnr's hold repair also pads ends that already meet the margin, unless told to keep
# nothing in hand there
lappend hold_repair_options -hold_missed_only
