set_units -time ps -capacitance fF

# speed grade
# The block comes in a 1.125 GHz and a 1.2 GHz grade. The grade's flow and sign-off set
# ::grade ahead of these constraints; without it they are the 1.125 GHz grade's.
if {![info exists ::grade]} { set ::grade 1125 }
set period [dict get {1125 888.8 1200 833.3} $::grade]

# clk
create_clock -name clk -period $period [get_ports clk]

# axi_clk
# axi_clk is clk divided by two outside the block and edge-aligned with it at the pins,
# so it is timed as a generated clock of clk and every crossing is a single-cycle path.
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 [get_ports axi_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# clock pin skew
# The integration allows the clk and axi_clk pins to be up to 40 ps apart, either way and at
# every corner, so each path between the two clocks carries that on top of the uncertainty.
set_clock_uncertainty -from clk -to axi_clk -setup 67
set_clock_uncertainty -from axi_clk -to clk -setup 67
set_clock_uncertainty -from clk -to axi_clk -hold 48
set_clock_uncertainty -from axi_clk -to clk -hold 48

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros have a typical view only, so they take 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

# scan_en is low in functional mode
set_case_analysis 0 [get_ports scan_en]

# drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

# observation input, west
set observation [get_ports {obs_valid obs_sample[*] obs_decision[*]}]
set_input_delay {*}$core -max 355 $observation
set_input_delay {*}$core -min 0 $observation

# pass-through bus, north in and south out
set_input_delay {*}$core -max 445 [get_ports {pass_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {pass_in[*]}]
set_output_delay {*}$core -max 445 [get_ports {pass_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {pass_out[*]}]

# trim port, east
set trim [get_ports {trim_strobe trim_slice[*] trim_kind[*] trim_code[*]}]
set_output_delay {*}$core -max 445 $trim
set_output_delay {*}$core -min 0 $trim

# axi slave and interrupt, east
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [concat [get_ports -filter "direction == output" s_axi_*] [get_ports irq]]
set_input_delay {*}$axi -max 890 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 890 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# resets
# rst_n and axi_rst_n are asynchronous and each passes a two-stage synchronizer, so only
# the wire to the first stage is bounded, to one core cycle.
set_max_delay $period -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]

# scan ports
# The chains do not shift in this mode, so the scan pins carry nothing that the chip waits
# for within a core cycle. They keep a short outside delay so that every path stays timed,
# and leave the rest of the cycle to the wire over the tile rows.
set_input_delay {*}$core -max 200 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 200 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
