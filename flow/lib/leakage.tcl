# leakage recovery
# Each SLVT cell, leakiest first, goes to LVT and each LVT cell then to RVT, where the worst
# setup slack at its pins, a flop's data input included, stays above leakage_margin on global
# routes; a swap that takes it below is undone. The flavours share their footprints and pins, so nothing moves.
proc vt_twin {master_name from to} {
    if {![regsub "_ASAP7_75t_${from}\$" $master_name "_ASAP7_75t_$to" twin]} { return "" }
    if {[[ord::get_db] findMaster $twin] eq "NULL"} { return "" }
    return $twin
}

proc worst_slack {inst} {
    set worst 1e30
    foreach pin [get_pins -quiet -of_objects [get_cells [get_full_name $inst]]] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $worst} { set worst $slack }
    }
    return $worst
}

# The clock tree is balanced as it stands, so its buffers and gates keep their flavours.
proc clock_cell {inst} {
    if {[string match ICG* [[$inst getMaster] getName]]} { return 1 }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 1 }
    }
    return 0
}

set block [ord::get_db_block]
foreach {from to} {SL L L R} {
    set candidates {}
    foreach inst [$block getInsts] {
        if {[$inst isFixed] || [[$inst getMaster] isBlock] || [clock_cell $inst]} continue
        set twin [vt_twin [[$inst getMaster] getName] $from $to]
        if {$twin eq ""} continue
        set cell [sta::find_instance [$inst getName]]
        lappend candidates [list [$inst getName] [lindex [sta::instance_power $cell [sta::cmd_scene]] 2] $twin]
    }
    set swapped 0
    set kept 0
    foreach candidate [lsort -real -decreasing -index 1 $candidates] {
        lassign $candidate name - twin
        set cell [get_cells $name]
        if {[worst_slack $cell] < $leakage_margin} { incr kept; continue }
        set master [get_property $cell ref_name]
        replace_cell $cell [get_lib_cells */$twin]
        if {[worst_slack $cell] < $leakage_margin} {
            replace_cell $cell [get_lib_cells */$master]
            incr kept
        } else {
            incr swapped
        }
    }
    puts "leakage: $swapped of [llength $candidates] cells from $from to $to, $kept kept"
}
