source flow/lib/open.tcl

set layout [expr {[info exists env(LAYOUT_FILE)] ? $env(LAYOUT_FILE) : "$build/6_final.odb"}]
if {![file exists $layout]} {
    puts "FAIL vt: $level, $layout not found"
    exit 1
}
if {[file extension $layout] eq ".def"} {
    read_def $layout
} else {
    read_db $layout
}

# Cells are counted as the placed check counts them: every core cell, clock and hold buffers
# included, and no tap, filler, decap, tie cell, memory or tile.
set counts {SL 0 L 0 R 0}
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} {
        dict incr counts $vt
    } else {
        lappend unknown [$master getName]
    }
}

set total [expr {[tcl::mathop::+ {*}[dict values $counts]] + [llength $unknown]}]
set slvt [dict get $counts SL]
set share [expr {$total ? 100.0 * $slvt / $total : 0.0}]
set ok [expr {$total && ![llength $unknown] && $slvt <= $slvt_share_max * $total}]
puts [format "%s vt: %s, SLVT %d of %d cells (%.1f%%), LVT %d, RVT %d, limit %.0f%%%s (%s)" \
    [expr {$ok ? "PASS" : "FAIL"}] $level $slvt $total $share [dict get $counts L] [dict get $counts R] \
    [expr {100 * $slvt_share_max}] \
    [expr {[llength $unknown] ? ", [llength $unknown] of no known threshold voltage: [lrange [lsort -unique $unknown] 0 4]" : ""}] \
    $layout]
exit [expr {$ok ? 0 : 1}]
