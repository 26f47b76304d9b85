set level $env(LEVEL)
set build $env(BUILD)
set stage $env(STAGE)
set out $env(OUT)
source flow/$level/setup.tcl

read_db $build/$stage.odb
write_verilog $out/$stage.v

# compared copy
# The stitched scan outputs have no counterpart in the RTL, and well taps have no function.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match "$scan_out_port\\\[*" [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} { odb::dbInst_destroy $inst }
}
write_verilog $out/inputs/compared.v
