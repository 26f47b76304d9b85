# LEVEL names the level, DEF the layout (default build/LEVEL/3_place.def); exits 1 on any failure
set level $env(LEVEL)
set def [expr {[info exists env(DEF)] ? $env(DEF) : "build/$level/3_place.def"}]

source flow/lib/kit.tcl
source flow/$level/setup.tcl

read_lef $kit_tech_lef
foreach lef [kit_cell_lefs $vts] { read_lef $lef }
foreach macro $macros { read_lef [kit_macro_lef $macro] }
foreach hard $hard_blocks { read_lef build/$hard/$hard.lef }
read_def $def

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc verdict {ok item text} {
    if {$ok} {
        puts "PASS $item: $text"
    } else {
        puts "FAIL $item: $text"
        incr ::failures
    }
}

proc um {value} { expr {double($value) / $::dbu} }

# the specification's limits
set limits [read [open signoff/$level.limits.toml]]
regexp {top_layer\s*=\s*"(\w+)"} $limits -> limit_top_layer
regexp {top_supply_layer\s*=\s*"(\w+)"} $limits -> limit_supply_layer

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
verdict [expr {$aspect >= 0.9 && $aspect <= 1.1}] outline \
    [format "die %.3f x %.3f um, aspect %.2f, at most 10%% from square" [um [$die dx]] [um [$die dy]] $aspect]
set rows [expr {round([um [$core dy]] / 0.27)}]
verdict [expr {$rows % 2 == 0}] outline "$rows rows, an even count so that mirrored copies keep their rails"

# utilization
set cell_area 0
set counts {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    set name [$master getName]
    if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} continue
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    regexp {_ASAP7_75t_([A-Z]+)$} $name -> vt
    dict incr counts $vt
}
set placed [expr {$cell_area / ([um [$core dx]] * [um [$core dy]])}]
verdict [expr {$placed >= $utilization && $placed <= $utilization + 0.06}] utilization \
    [format "%.1f%% of the core, from %.0f%% at the floorplan plus at most 6 points of repair" \
        [expr {100 * $placed}] [expr {100 * $utilization}]]

# threshold voltages
set total [tcl::mathop::+ {*}[dict values $counts]]
set slvt [expr {[dict exists $counts SL] ? [dict get $counts SL] : 0}]
verdict [expr {double($slvt) / $total <= $slvt_share_max}] vt \
    [format "SLVT %d of %d cells (%.1f%%), limit %.0f%%" $slvt $total [expr {100.0 * $slvt / $total}] [expr {100 * $slvt_share_max}]]

# pins
set layer [$tech findLayer $pin_layer]
set wrong {}
set signal_pins 0
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    incr signal_pins
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        lappend wrong "[$bterm getName] unplaced"
        continue
    }
    foreach pin $pins {
        foreach box [$pin getBoxes] {
            set edge [expr {[$box yMax] == [$die yMax] ? "north" : [$box yMin] == [$die yMin] ? "south" :
                            [$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" : "inside"}]
            if {$edge ne $pin_edge || [$box getTechLayer] ne $layer} {
                lappend wrong "[$bterm getName] $edge [[$box getTechLayer] getName]"
            }
        }
    }
}
verdict [expr {![llength $wrong]}] pins \
    "$signal_pins signal pins on the $pin_edge edge in $pin_layer[expr {[llength $wrong] ? ", not: [lrange $wrong 0 9]" : ""}]"

# supplies and routing layers
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set above {}
set straps {}
set supply_pins {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set box_layer [$box getTechLayer]
            if {[$box_layer getType] eq "ROUTING" && [$box_layer getRoutingLevel] > $top_level} {
                lappend above "[$net getName] [$box_layer getName]"
            }
            if {[$box getWireShapeType] eq "STRIPE"} { lappend straps [$box_layer getName] }
        }
    }
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] { lappend supply_pins [[$box getTechLayer] getName] }
        }
    }
}
verdict [expr {$top_layer eq $limit_top_layer && [string match *-$top_layer $signal_layers]
               && [string match *-$top_layer $clock_layers]}] layers \
    "signals $signal_layers, clocks $clock_layers, against the specification's top layer $limit_top_layer"
verdict [expr {![llength $above]}] layers "no grid wire above $top_layer[expr {[llength $above] ? ": [lsort -unique $above]" : ""}]"
set straps [lsort -unique $straps]
verdict [expr {$straps eq [lsort $strap_layers]}] grid "straps on $straps, wanted [lsort $strap_layers] over the rails"
verdict [expr {[llength $supply_pins] && [lsort -unique $supply_pins] eq $power_pin_layer
               && $power_pin_layer eq $limit_supply_layer}] layers \
    "supply pins on [lsort -unique $supply_pins], wanted $power_pin_layer, the specification's $limit_supply_layer"

# scan chains
# A hop may pass buffers and inverters that repair put in, and nothing else.
proc is_repeater {inst} { regexp {^(BUF|INV|HB)} [[$inst getMaster] getName] }

proc reached {net} {
    set found {}
    set inverted {}
    set work [list [list $net 0]]
    while {[llength $work]} {
        set work [lassign $work item]
        lassign $item net parity
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName] $parity] }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[is_repeater $inst]} {
                set flip [string match INV* [[$inst getMaster] getName]]
                foreach term [$inst getITerms] {
                    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
                        lappend work [list [$term getNet] [expr {$flip ? !$parity : $parity}]]
                    }
                }
            } else {
                lappend found [list [[$iterm getMTerm] getName] $inst $parity]
            }
        }
    }
    return $found
}

set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { dict set scan_flops [$inst getName] 0 }
}

set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set bterm [$block findBTerm "$scan_in_port\[$chain\]"]
    set target "$scan_out_port\[$chain\]"
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set length 0
    set fault ""
    while {$fault eq ""} {
        if {$net eq "NULL"} { set fault "breaks after $length flops"; break }
        set next [lmap hit [reached $net] { expr {[lindex $hit 0] in {SI port} ? $hit : [continue]} }]
        set ports [lmap hit $next { expr {[lindex $hit 0] eq "port" && [lindex $hit 1] eq $target ? $hit : [continue]} }]
        set shifts [lmap hit $next { expr {[lindex $hit 0] eq "SI" ? $hit : [continue]} }]
        if {[llength $ports] && ![llength $shifts]} break
        if {[llength $shifts] != 1} { set fault "has [llength $shifts] scan inputs on one net after $length flops"; break }
        set flop [lindex $shifts 0 1]
        if {[dict get $scan_flops [$flop getName]]} { set fault "meets [$flop getName] twice"; break }
        dict set scan_flops [$flop getName] 1
        incr length
        set net [[$flop findITerm QN] getNet]
    }
    verdict [expr {$fault eq ""}] chains "chain $chain, $scan_in_port\[$chain\] to $target, $length flops[expr {$fault eq "" ? "" : ", $fault"}]"
    lappend lengths $length
}
set outside [llength [lmap {name used} $scan_flops { expr {$used ? [continue] : $name} }]]
verdict [expr {$outside == 0}] chains "[dict size $scan_flops] scan flops, $outside outside every chain"
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
verdict [expr {$spread <= 1}] chains "lengths $lengths, spread $spread, at most 1"

# scan enable
set enable [$block findBTerm $scan_enable_port]
set enabled {}
foreach hit [reached [$enable getNet]] {
    lassign $hit pin inst parity
    if {$pin eq "SE" && !$parity} { dict set enabled [$inst getName] 1 }
}
set missing [llength [lmap name [dict keys $scan_flops] { expr {[dict exists $enabled $name] ? [continue] : $name} }]]
verdict [expr {$missing == 0}] scan_enable "[dict size $enabled] SE pins reached from $scan_enable_port through buffers, $missing scan flops not"

puts "[expr {$failures ? "FAILED: $failures items" : "PASSED"}] ($def)"
exit [expr {$failures ? 1 : 0}]
