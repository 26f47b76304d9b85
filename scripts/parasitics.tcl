source flow/lib/open.tcl

read_db $build/$env(STAGE).odb
source $kit_rc

# Global routes exist from the global-route stage on. Before that the placement stands in.
if {[string match {[56]_*} $env(STAGE)]} {
    estimate_parasitics -global_routing -spef_file $env(SPEF)
} else {
    estimate_parasitics -placement -spef_file $env(SPEF)
}
