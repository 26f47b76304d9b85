# macro outputs
# The memories have typical views only. The kit's own flops slow by about 1.45 times from
# typical to SS, so their clock to output (218 ps typical, 240 ps with sign-off's 10%) is
# taken as 320 ps here, which keeps 80 ps of setup slack beyond sign-off's on every path
# from a macro output.
set_timing_derate -late 1.467 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

# memory inputs
# The global routes overprice the long wires into the macros, and the hold slack of their
# inputs fell by up to 16 ps from the hold stage to sign-off in release 1.0, so repair
# aims 10 ps further there.
set_clock_uncertainty -hold 18 [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*" *] -filter "name == clk"]

# clock crossings
# The paths from clk into axi_clk lost up to 9 ps from the hold stage to sign-off in a trial
# of this release, so repair aims 10 ps further there too.
set_clock_uncertainty -from clk -to axi_clk -hold 58
