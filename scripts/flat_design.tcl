set corner $env(CORNER)
set top_level [expr {[info exists env(TOP_LEVEL)] ? $env(TOP_LEVEL) : "adccal"}]
set tile_level [expr {[info exists env(TILE_LEVEL)] ? $env(TILE_LEVEL) : "adccal_tile"}]

source flow/lib/kit.tcl
source flow/$tile_level/setup.tcl
set tile_vts $vts
source flow/$top_level/setup.tcl

# where the parasitics of each level come from
proc parasitics_of {level stage} {
    switch -glob $stage {
        6_final { return "$level $stage, extracted" }
        5_* - 6_* { return "$level $stage, estimated from global routes (estimate_parasitics -global_routing)" }
        default { return "$level $stage, estimated from placement (estimate_parasitics -placement)" }
    }
}
set parasitics "[parasitics_of $top_level $env(TOP_STAGE)]; [parasitics_of $tile_level $env(TILE_STAGE)]"

# libraries
foreach lib [kit_libs [lsort -unique [concat $vts $tile_vts]] $corner] { read_liberty $lib }
foreach macro $macros { read_liberty [kit_macro_lib $macro] }

# netlists, the tiles as their own netlist in place of their views
read_verilog $env(TILE_NETLIST)
read_verilog $env(TOP_NETLIST)
link_design $design

set tiles [get_cells u_tile*]
if {[llength $tiles] != 8} { error "flat design: [llength $tiles] tile instances, 8 expected" }

# parasitics
read_spef $env(TOP_SPEF)
foreach tile $tiles { read_spef -path [get_full_name $tile] $env(TILE_SPEF) }

# The constraints set port loads, which the timer takes only once the top's parasitics are
# read again.
set sdc [expr {[info exists env(SDC)] ? $env(SDC) : $sdc_func}]
if {[info exists env(GRADE)]} { set ::grade $env(GRADE) }
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $env(TOP_SPEF)

# Pins of a path from its start to its end, with the clock network left out. The timers
# differ in the order in which they list a path's pins.
proc data_pins {path_end} {
    set pins [[$path_end path] pins]
    if {[get_full_name [lindex $pins 0]] eq [get_full_name [$path_end pin]]} { set pins [lreverse $pins] }
    set data {}
    set launch ""
    foreach pin $pins {
        if {[sta::is_clock $pin]} { set launch $pin; continue }
        lappend data $pin
    }
    return [list $launch $data]
}

proc picoseconds {seconds} { format %.1f [expr {$seconds * 1e12}] }
