set_units -time ps -capacitance fF

# speed grade
# The block comes in a 1.125 GHz and a 1.2 GHz grade. The grade's flow and sign-off set
# ::grade ahead of these constraints; without it they are the 1.125 GHz grade's.
if {![info exists ::grade]} { set ::grade 1125 }
set period [dict get {1125 888.8 1200 833.3} $::grade]

# clk
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan_en is low in functional mode
set_case_analysis 0 [get_ports scan_en]

# drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# beat and drain ports
# Every port meets a register at the pin, so the top keeps 620 ps of each cycle for its
# register and the spine wire, and the tile keeps the rest for its pin-to-register hop. The
# 1.2 GHz grade keeps the tile's 268 ps and takes the shorter cycle from the top's share.
# The minimum delays are what the routed top delivers at FF, less 10 ps (Specification,
# Port budgets of the tile). drain_sum's lies below zero, because the top's registers leave
# it only 1 ps at FF before the margin comes off.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set top_share [dict get {1125 620 1200 565} $::grade]
set_input_delay {*}$outside -max $top_share [get_ports {beat_valid beat_restart beat_close beat_sample[*] beat_decision[*] drain_en drain_sel[*]}]
set_input_delay {*}$outside -min 23 [get_ports {beat_valid beat_restart beat_close}]
set_input_delay {*}$outside -min 20 [get_ports {beat_sample[*]}]
set_input_delay {*}$outside -min 25 [get_ports {beat_decision[*]}]
set_input_delay {*}$outside -min 21 [get_ports {drain_en drain_sel[*]}]
set_output_delay {*}$outside -max $top_share [get_ports {drain_sum[*]}]
set_output_delay {*}$outside -min -9 [get_ports {drain_sum[*]}]

# scan ports
set_input_delay {*}$outside -max $top_share [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 16 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $top_share [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 16 [get_ports {scan_out[*]}]
