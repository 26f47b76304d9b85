# The tiles' clock pins are sinks that carry their own insertion delay in their timing
# views, so the top's tree reaches them early by that much.
set clock_tree_options {}
if {[info exists env(LAYOUT_HOOKS)]} { source $env(LAYOUT_HOOKS)/clock_tree.tcl }

clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    {*}$clock_tree_options
