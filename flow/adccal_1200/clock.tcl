# The tiles' clock pins are sinks that carry their own insertion delay in their timing
# views, so the top's tree reaches them early by that much.
set clock_tree_options {}
if {[info exists env(LAYOUT_HOOKS)]} { source $env(LAYOUT_HOOKS)/clock_tree.tcl }

clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    {*}$clock_tree_options

# AXI tree
# axi_clk has a pin and a tree of its own, and its registers exchange single-cycle paths
# with the register block, whose clock comes late behind the tiles' insertion delay. A chain
# of buffers at the AXI root delays that tree until both arrive together.
set_propagated_clock [all_clocks]
proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins { set sum [expr {$sum + [get_property $pin arrival_max_rise]}] }
    expr {$sum / [llength $pins]}
}
set core_pins {}
foreach pin [all_registers -clock clk -clock_pins] {
    if {[string match $axi_partners [get_full_name $pin]]} { lappend core_pins $pin }
}
set axi_pins [all_registers -clock axi_clk -clock_pins]
for {set stage 0} {$stage < 40} {incr stage} {
    estimate_parasitics -placement
    set gap [expr {[mean_arrival $core_pins] - [mean_arrival $axi_pins]}]
    if {$gap < $axi_delay_step / 2} break
    insert_buffer -buffer_cell $axi_delay_cell -net axi_clk -buffer_name axi_clk_delay -net_name axi_clk_delay
}
puts [format "clock: axi_clk delayed by %d buffers, %.1f ps from the register block's clock" $stage $gap]
