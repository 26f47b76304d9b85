# macro outputs
# The memories have typical views only. The kit's own flops slow by about 1.45 times from
# typical to SS, so their clock to output (218 ps typical, 240 ps with sign-off's 10%) is
# taken as 320 ps here, which keeps 80 ps of setup slack beyond sign-off's on every path
# from a macro output.
set_timing_derate -late 1.467 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
