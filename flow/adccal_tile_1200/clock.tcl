# Every pin register of the tile is a port register, which sign-off holds near the mean
# arrival, so the tree gets a firm bound on skew where the router takes one.
set clock_tree_options {}
if {[info exists env(LAYOUT_HOOKS)]} { source $env(LAYOUT_HOOKS)/clock_tree.tcl }

clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    {*}$clock_tree_options
