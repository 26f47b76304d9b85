set_units -time ps -capacitance fF

# scan clock on clk
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan_en is high while the chains shift
set_case_analysis 1 [get_ports scan_en]

# drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# scan ports
# The top wires the tile's chains straight to its own scan pins, so the tester and the
# top's wiring keep 7 ns of the 10 ns shift cycle on each side. The minimum delays are the
# func mode's, which the routed top gives in shift too.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 7000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 16 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 7000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 16 [get_ports {scan_out[*]}]

# beat and drain ports, held by the tester in shift
set_input_delay {*}$outside -max 7000 [get_ports {beat_valid beat_restart beat_close beat_sample[*] beat_decision[*] drain_en drain_sel[*]}]
set_input_delay {*}$outside -min 23 [get_ports {beat_valid beat_restart beat_close}]
set_input_delay {*}$outside -min 20 [get_ports {beat_sample[*]}]
set_input_delay {*}$outside -min 25 [get_ports {beat_decision[*]}]
set_input_delay {*}$outside -min 21 [get_ports {drain_en drain_sel[*]}]
set_output_delay {*}$outside -max 7000 [get_ports {drain_sum[*]}]
set_output_delay {*}$outside -min -9 [get_ports {drain_sum[*]}]
