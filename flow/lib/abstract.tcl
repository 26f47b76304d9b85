source flow/lib/open.tcl

read_db $build/6_final.odb

# The model is timed without the ports' driving cells, which would count into every arc.
set source [open $sdc_func]
set text [regsub -all -line {^set_driving_cell .*$} [read $source] ""]
close $source
set copy [open $build/abstract.sdc w]
puts $copy $text
close $copy

set ::clock_tree_built 1
read_sdc $build/abstract.sdc
source $kit_rc
read_spef $build/6_final.spef

# Each corner's view is written in a session of its own, because with several corners
# loaded every view takes the slow corner's clock to output.
set view ${design}_[string tolower $corner]
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/$design.lef

    # The abstract blocks each used layer over the whole die, the pins' own shapes too, and
    # the top's router then finds no way into the pins. The blockage of the pin layer is cut
    # back to where the pins begin. A tile wire of another net beyond that line would be
    # hidden from the top, and the tile's routing has none there.
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set pins_from [[$block getDieArea] yMax]
    foreach bterm [$block getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] eq $pin_layer} { set pins_from [expr {min($pins_from, [$box yMin])}] }
            }
        }
    }
    if {$pin_edge ne "north"} { error "abstract: pins on the $pin_edge edge are not handled" }
    set source [open $build/$design.lef]
    set text [read $source]
    close $source
    set obstruction [string first "  OBS" $text]
    set pattern "(LAYER $pin_layer ;\\s+RECT\\s+0 0 \\S+) \\S+ ;"
    set cut [regsub $pattern [string range $text $obstruction end] "\\1 [expr {double($pins_from) / $dbu}] ;" tail]
    if {$cut != 1} { error "abstract: no blockage of $pin_layer over the die" }
    set copy [open $build/$design.lef w]
    puts -nonewline $copy "[string range $text 0 [expr {$obstruction - 1}]]$tail"
    close $copy
}
write_timing_model -library_name $view $build/$view.lib
