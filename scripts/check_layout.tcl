# LEVEL names the level, DEF the layout (default build/LEVEL/3_place.def); exits 1 on any failure
set level $env(LEVEL)
set def [expr {[info exists env(DEF)] ? $env(DEF) : "build/$level/3_place.def"}]

source flow/lib/kit.tcl
source flow/lib/query.tcl
source flow/$level/setup.tcl

read_lef $kit_tech_lef
foreach lef [kit_cell_lefs $vts] { read_lef $lef }
foreach macro $macros { read_lef [kit_macro_lef $macro] }
foreach hard $hard_blocks {
    if {[file exists [block_dir $hard]/$hard.lef]} { read_lef [block_dir $hard]/$hard.lef }
}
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

proc listed {items} {
    if {![llength $items]} { return "" }
    return ", not: [lrange $items 0 9][expr {[llength $items] > 10 ? " and [expr {[llength $items] - 10}] more" : ""}]"
}

proc is_cell {inst} {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} { return 0 }
    expr {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}
}

proc overlaps {box x1 y1 x2 y2} {
    expr {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2}
}

# the specification's limits
set limits [read [open signoff/$level.limits.toml]]
regexp {top_layer\s*=\s*"(\w+)"} $limits -> limit_top_layer
regexp {top_supply_layer\s*=\s*"(\w+)"} $limits -> limit_supply_layer

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
if {$design eq "adccal_tile"} {
    verdict [expr {$aspect >= 0.9 && $aspect <= 1.1}] outline \
        [format "die %.3f x %.3f um, aspect %.2f, at most 10%% from square" [um [$die dx]] [um [$die dy]] $aspect]
} else {
    verdict [expr {$aspect >= 2.3 && $aspect <= 2.7}] outline \
        [format "die %.3f x %.3f um, aspect %.2f, long side east-west, 2.3 to 2.7" [um [$die dx]] [um [$die dy]] $aspect]
}
set rows [expr {round([um [$core dy]] / 0.27)}]
verdict [expr {$rows % 2 == 0}] outline "$rows rows, an even count so that mirrored copies keep their rails"

# utilization
set cell_area 0
set counts {}
foreach inst [$block getInsts] {
    if {![is_cell $inst]} continue
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> vt
    dict incr counts $vt
}
if {$design eq "adccal_tile"} {
    set placed [expr {$cell_area / ([um [$core dx]] * [um [$core dy]])}]
    verdict [expr {$placed >= $utilization && $placed <= $utilization + 0.06}] utilization \
        [format "%.1f%% of the core, from %.0f%% at the floorplan plus at most 6 points of repair" \
            [expr {100 * $placed}] [expr {100 * $utilization}]]
} else {
    # The top's regions are sized by distance, wiring and macros, so its rows stay below the
    # placement density.
    set row_area 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
    }
    set placed [expr {$row_area ? $cell_area / $row_area : 1.0}]
    verdict [expr {$placed <= $place_density}] utilization \
        [format "cells %.0f um2 in %.0f um2 of rows, %.1f%%, at most the placement density of %.0f%%" \
            $cell_area $row_area [expr {100 * $placed}] [expr {100 * $place_density}]]
}

# threshold voltages
set total [tcl::mathop::+ 0 {*}[dict values $counts]]
set slvt [expr {[dict exists $counts SL] ? [dict get $counts SL] : 0}]
verdict [expr {$total && double($slvt) / $total <= $slvt_share_max}] vt \
    [format "SLVT %d of %d cells (%.1f%%), limit %.0f%%" $slvt $total [expr {$total ? 100.0 * $slvt / $total : 0}] [expr {100 * $slvt_share_max}]]

# pins
# Each port goes to its edge and layers: the tile's all to the spine-facing edge, the top's
# by the interface they serve.
if {$design eq "adccal_tile"} {
    set pin_rules [list * $pin_edge $pin_layer]
} else {
    set pin_rules [list \
        obs_* west $pin_layers_across \
        pass_in* north $pin_layer_over_tiles \
        pass_out* south $pin_layer_over_tiles \
        {scan_in\[[0-7]\]} south $pin_layer_between_tiles \
        {scan_out\[[0-7]\]} south $pin_layer_between_tiles \
        $scan_enable_port south $pin_layer_between_tiles \
        scan_* south $pin_layer_over_tiles \
        clk south $pin_layer_between_tiles \
        rst_n south $pin_layer_between_tiles \
        trim_* east $pin_layers_across \
        s_axi_* east $pin_layers_across \
        irq east $pin_layers_across \
        axi_* east $pin_layers_across]
}
set wrong {}
set signal_pins 0
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    incr signal_pins
    set name [$bterm getName]
    set rule {}
    foreach {pattern edge layers} $pin_rules {
        if {[string match $pattern $name]} { set rule [list $edge $layers]; break }
    }
    if {![llength $rule]} { lappend wrong "$name has no rule"; continue }
    set pins [$bterm getBPins]
    if {![llength $pins]} { lappend wrong "$name unplaced"; continue }
    foreach pin $pins {
        foreach box [$pin getBoxes] {
            set edge [expr {[$box yMax] == [$die yMax] ? "north" : [$box yMin] == [$die yMin] ? "south" :
                            [$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" : "inside"}]
            set layer_name [[$box getTechLayer] getName]
            if {$edge ne [lindex $rule 0] || $layer_name ni [lindex $rule 1]} {
                lappend wrong "$name $edge $layer_name"
            }
        }
    }
}
verdict [expr {![llength $wrong]}] pins "$signal_pins signal pins on their edges and layers[listed $wrong]"

# macros and keep-outs
if {$design eq "adccal"} {
    set memories {}
    set tiles {}
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {$master_name in $macros} { lappend memories $inst }
        if {$master_name in $hard_blocks} { lappend tiles $inst }
    }
    set wrong {}
    foreach inst $memories {
        if {[$inst getOrient] ni {R0 MY}} { lappend wrong "[$inst getName] [$inst getOrient]" }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend wrong "[$inst getName] [$inst getPlacementStatus]" }
    }
    verdict [expr {[llength $memories] == 7 && ![llength $wrong]}] macros \
        "[llength $memories] memories, R0 or MY and fixed[listed $wrong]"

    set wrong {}
    set south 0
    set north 0
    foreach inst $tiles {
        set box [$inst getBBox]
        if {[$box yMin] == [$die yMin] && [$inst getOrient] eq "R0"} {
            incr south
        } elseif {[$box yMax] == [$die yMax] && [$inst getOrient] eq "MX"} {
            incr north
        } else {
            lappend wrong "[$inst getName] [$inst getOrient]"
        }
    }
    verdict [expr {$south == 4 && $north == 4 && ![llength $wrong]}] macros \
        "tiles: $south R0 on the south edge, $north MX on the north edge[listed $wrong]"

    # Memory halos and tile channels hold no cell, and each channel has its blockage.
    set cells [lmap inst [$block getInsts] { expr {[is_cell $inst] ? $inst : [continue]} }]
    set crowded {}
    set halo [expr {round($macro_halo * $dbu)}]
    foreach inst $memories {
        set box [$inst getBBox]
        foreach cell $cells {
            if {[overlaps [$cell getBBox] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]} {
                lappend crowded "[$cell getName] by [$inst getName]"
            }
        }
    }
    verdict [expr {![llength $crowded]}] keepouts "no cell within $macro_halo um of a memory[listed $crowded]"

    set blockages [lmap blockage [$block getBlockages] { $blockage getBBox }]
    set channels {}
    set wrong {}
    foreach inst $tiles {
        set box [$inst getBBox]
        foreach other $tiles {
            set next [$other getBBox]
            if {[$next yMin] != [$box yMin] || [$next xMin] <= [$box xMax]} continue
            set nearest 1
            foreach third $tiles {
                set middle [$third getBBox]
                if {[$middle yMin] == [$box yMin] && [$middle xMin] > [$box xMax] && [$middle xMin] < [$next xMin]} { set nearest 0 }
            }
            if {!$nearest} continue
            set channel [list [$box xMax] [$box yMin] [$next xMin] [$box yMax]]
            lappend channels $channel
            set width [um [expr {[$next xMin] - [$box xMax]}]]
            if {$width > $tile_channel_max} { lappend wrong [format "%.2f um after %s" $width [$inst getName]] }
            set covered 0
            foreach blocked $blockages {
                if {[$blocked xMin] <= [lindex $channel 0] && [$blocked xMax] >= [lindex $channel 2] &&
                    [$blocked yMin] <= [lindex $channel 1] && [$blocked yMax] >= [lindex $channel 3]} { set covered 1 }
            }
            if {!$covered} { lappend wrong "no blockage after [$inst getName]" }
            foreach cell $cells {
                if {[overlaps [$cell getBBox] {*}$channel]} { lappend wrong "[$cell getName] after [$inst getName]" }
            }
        }
    }
    verdict [expr {[llength $channels] == 6 && ![llength $wrong]}] channels \
        "[llength $channels] tile channels, each at most $tile_channel_max um, blocked and free of cells[listed $wrong]"

    # registers behind the observation pins
    set far {}
    set registers [pin_registers $pin_registers_of]
    foreach inst $registers {
        set reach [um [expr {[[$inst getBBox] xMax] - [$die xMin]}]]
        if {$reach > $pin_register_reach} { lappend far [format "%s at %.1f um" [$inst getName] $reach] }
    }
    verdict [expr {[llength $registers] && ![llength $far]}] pin_registers \
        "[llength $registers] registers behind $pin_registers_of within $pin_register_reach um of the west edge[listed $far]"
}

# supplies and routing layers
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set supply_level [[$tech findLayer $limit_supply_layer] getRoutingLevel]
set above {}
set straps {}
set supply_pins {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set box_layer [$box getTechLayer]
            if {[$box_layer getType] eq "ROUTING" && [$box_layer getRoutingLevel] > $supply_level} {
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
set high {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set wire_layers {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$step in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                          $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_RECT]} {
            dict set wire_layers [[$decoder getLayer] getName] 1
        }
    }
    foreach layer_name [dict keys $wire_layers] {
        set layer [$tech findLayer $layer_name]
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} { lappend high "[$net getName] $layer_name" }
    }
}
verdict [expr {$top_layer eq $limit_top_layer && [string match *-$top_layer $signal_layers]
               && [string match *-$top_layer $clock_layers] && ![llength $high]}] layers \
    "signals $signal_layers, clocks $clock_layers, against the specification's top layer $limit_top_layer[listed $high]"
verdict [expr {![llength $above]}] layers "no grid wire above $limit_supply_layer[listed [lsort -unique $above]]"
set straps [lsort -unique $straps]
verdict [expr {$straps eq [lsort $strap_layers]}] grid "straps on $straps, wanted [lsort $strap_layers] over the rails"
verdict [expr {[llength $supply_pins] && [lsort -unique $supply_pins] eq $power_pin_layer
               && $power_pin_layer eq $limit_supply_layer}] layers \
    "supply pins on [lsort -unique $supply_pins], wanted $power_pin_layer, the specification's $limit_supply_layer"

# scan chains
# A hop may pass buffers and inverters that repair put in, and a lockup latch where the chain
# changes clock, and nothing else.
proc is_repeater {inst} { regexp {^(BUF|INV|HB)} [[$inst getMaster] getName] }
proc is_latch {inst} { string match [string map {x1 x*} $::kit_lockup_latch] [[$inst getMaster] getName] }

proc reached {net} {
    set found {}
    set work [list [list $net 0 {}]]
    while {[llength $work]} {
        set work [lassign $work item]
        lassign $item net parity latches
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName] $parity $latches] }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[is_repeater $inst] || ([is_latch $inst] && $pin eq "D")} {
                set flip [string match INV* [[$inst getMaster] getName]]
                set through [expr {[is_latch $inst] ? [concat $latches [list $inst]] : $latches}]
                foreach term [$inst getITerms] {
                    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
                        lappend work [list [$term getNet] [expr {$flip ? !$parity : $parity}] $through]
                    }
                }
            } else {
                lappend found [list $pin $inst $parity $latches]
            }
        }
    }
    return $found
}

# clock port behind a clock pin, through the tree, its buffers and the clock gates
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver [$term getInst] }
        }
        if {$driver eq ""} break
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} { set input [$driver findITerm A] }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && (![is_spare $inst] || [spare_in_use $inst])} {
        dict set scan_flops [$inst getName] 0
    }
}

set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set bterm [$block findBTerm "$scan_in_port\[$chain\]"]
    set target "$scan_out_port\[$chain\]"
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set length 0
    set fault ""
    set domain ""
    set domains {}
    set last ""
    while {$fault eq ""} {
        if {$net eq "NULL"} { set fault "breaks after $length flops"; break }
        set next [lmap hit [reached $net] { expr {[lindex $hit 0] in {SI port} ? $hit : [continue]} }]
        set ports [lmap hit $next { expr {[lindex $hit 0] eq "port" && [lindex $hit 1] eq $target ? $hit : [continue]} }]
        set shifts [lmap hit $next { expr {[lindex $hit 0] eq "SI" ? $hit : [continue]} }]
        if {[llength $ports] && ![llength $shifts]} break
        if {[llength $shifts] != 1} { set fault "has [llength $shifts] scan inputs on one net after $length flops"; break }
        lassign [lindex $shifts 0] pin flop parity latches
        if {[dict get $scan_flops [$flop getName]]} { set fault "meets [$flop getName] twice"; break }
        dict set scan_flops [$flop getName] 1
        set clock [clock_port [$flop findITerm CLK]]
        if {$domain ne "" && $clock ne $domain} {
            set ok [expr {[llength $latches] == 1 && [clock_port [[lindex $latches 0] findITerm CLK]] eq $domain}]
            if {!$ok} { set fault "passes from $domain to $clock at [$flop getName] without a lockup latch on $domain"; break }
        }
        if {$clock ni $domains} { lappend domains $clock }
        set domain $clock
        set last [$flop getName]
        incr length
        set net [[$flop findITerm QN] getNet]
    }
    if {$fault eq "" && [regexp $scan_last_excluded $last]} { set fault "ends on $last, a synchronizer's first stage" }
    verdict [expr {$fault eq ""}] chains "chain $chain, $scan_in_port\[$chain\] to $target, $length flops on [join $domains {, }][expr {$fault eq "" ? "" : ", $fault"}]"
    lappend lengths $length
}
set outside [llength [lmap {name used} $scan_flops { expr {$used ? [continue] : $name} }]]
verdict [expr {$outside == 0}] chains "[dict size $scan_flops] scan flops, $outside outside every chain"
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
verdict [expr {$spread <= 1}] chains "lengths $lengths, spread $spread, at most 1"

# The tiles' chains reach their own pins of the top through buffers alone.
if {$design eq "adccal"} {
    set wrong {}
    set joined 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $hard_blocks} continue
        regexp {(\d+)$} [$inst getName] -> index
        for {set chain 0} {$chain < $tile_scan_chains} {incr chain} {
            set bit [expr {$scan_chains + $tile_scan_chains * $index + $chain}]
            set port [$block findBTerm "$scan_in_port\[$bit\]"]
            set hits [expr {$port eq "NULL" || [$port getNet] eq "NULL" ? {} : [reached [$port getNet]]}]
            if {[lsearch -exact [lmap hit $hits { list [lindex $hit 0] [lindex $hit 1] }] [list "$scan_in_port\[$chain\]" $inst]] < 0} {
                lappend wrong "$scan_in_port\[$bit\]"
            } else { incr joined }
            set hits [reached [[$inst findITerm "$scan_out_port\[$chain\]"] getNet]]
            if {[lsearch -exact [lmap hit $hits { list [lindex $hit 0] [lindex $hit 1] }] [list port "$scan_out_port\[$bit\]"]] < 0} {
                lappend wrong "$scan_out_port\[$bit\]"
            } else { incr joined }
        }
    }
    verdict [expr {$joined == 2 * 8 * $tile_scan_chains && ![llength $wrong]}] chains \
        "$joined tile chain ends on their own scan pins[listed $wrong]"
}

# scan enable
set enable [$block findBTerm $scan_enable_port]
set enabled {}
foreach hit [reached [$enable getNet]] {
    lassign $hit pin inst parity
    if {$pin eq "SE" && !$parity} { dict set enabled [$inst getName] 1 }
}
set missing [llength [lmap name [dict keys $scan_flops] { expr {[dict exists $enabled $name] ? [continue] : $name} }]]
verdict [expr {$missing == 0}] scan_enable "[dict size $enabled] SE pins reached from $scan_enable_port through buffers, $missing scan flops not"

# spare cells
# The Specification chapter (section Spare cells) gives the mix of every cluster and the
# clusters of each level with their centres.
proc table_rows {text} {
    set rows {}
    foreach row [lrange [split [regsub -all -line {^\s*\* - } $text "\x01"] "\x01"] 1 end] {
        lappend rows [lmap cell [split [regsub -all -line {^\s*- } $row "\x02"] "\x02"] { string trim [regsub -all {\s+} $cell " "] }]
    }
    return $rows
}
set spec_file doc/specification.rst
set spec [read [open $spec_file]]
set mix {}
set cluster_spec {}
set lines [split $spec "\n"]
set start [lsearch -exact $lines "Spare cells"]
set section {}
if {$start >= 0} {
    for {set index [expr {$start + 2}]} {$index < [llength $lines]} {incr index} {
        if {[regexp {^[~=-]{3,}$} [lindex $lines [expr {$index + 1}]]]} break
        lappend section [lindex $lines $index]
    }
}
if {[llength $section]} {
    foreach row [table_rows [join $section "\n"]] {
        lassign $row first second third fourth
        if {[regexp {^``(\w+_ASAP7_75t_\w+)``$} $first -> master] && [string is integer -strict $second]} {
            dict set mix $master $second
        }
        if {$first eq "``$design``" && [regexp {^(c\d+)$} $second -> name] \
                && [regexp {^([0-9.]+), ([0-9.]+)$} $third -> x y]} {
            dict set cluster_spec $name [list $x $y]
        }
    }
}
verdict [expr {[dict size $mix] && [dict size $cluster_spec]}] spares \
    "[dict size $mix] cell kinds in each cluster and [dict size $cluster_spec] clusters of $design read from $spec_file"

set clusters {}
set wrong {}
foreach inst [$block getInsts] {
    if {![is_spare $inst]} continue
    if {![regexp "^${spare_prefix}(c\\d+)_" [$inst getName] -> name]} { lappend wrong "[$inst getName] in no cluster"; continue }
    set master [[$inst getMaster] getName]
    set count [expr {[dict exists $clusters $name $master] ? [dict get $clusters $name $master] : 0}]
    dict set clusters $name $master [incr count]
    if {[string match *_SL $master]} { lappend wrong "[$inst getName] SLVT" }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} { lappend wrong "[$inst getName] [$inst getPlacementStatus]" }
    dict lappend boxes $name [$inst getBBox]
}
dict for {name centre} $cluster_spec {
    if {![dict exists $clusters $name]} { lappend wrong "cluster $name missing"; continue }
    set counts [dict get $clusters $name]
    dict for {master count} $mix {
        set found [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]
        if {$found != $count} { lappend wrong "$name $found $master, not $count" }
    }
    dict for {master count} $counts {
        if {![dict exists $mix $master]} { lappend wrong "$name $count $master outside the mix" }
    }
    set xs [concat {*}[lmap box [dict get $boxes $name] { list [$box xMin] [$box xMax] }]]
    set ys [concat {*}[lmap box [dict get $boxes $name] { list [$box yMin] [$box yMax] }]]
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 / $dbu}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0 / $dbu}]
    lassign $centre spec_x spec_y
    if {abs($x - $spec_x) > 2.0 || abs($y - $spec_y) > 2.0} {
        lappend wrong [format "%s centred at %.1f, %.1f, not %.1f, %.1f" $name $x $y $spec_x $spec_y]
    }
}
foreach name [dict keys $clusters] {
    if {![dict exists $cluster_spec $name]} { lappend wrong "cluster $name not in the specification" }
}
set per_cluster [tcl::mathop::+ 0 {*}[dict values $mix]]
verdict [expr {[dict size $clusters] == [dict size $cluster_spec] && ![llength $wrong]}] spares \
    "[dict size $clusters] clusters of $per_cluster cells, each as specified, fixed, within 2 um of its centre, no SLVT[listed $wrong]"

# In the base layout every spare input is on its own cluster's tie net and every output is open.
set used {}
set loose {}
foreach inst [$block getInsts] {
    if {![is_spare $inst] || [string match TIE* [[$inst getMaster] getName]]} continue
    if {[spare_in_use $inst]} { lappend used [$inst getName]; continue }
    regexp "^${spare_prefix}(c\\d+)_" [$inst getName] -> name
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend loose "[$inst getName] output loaded" }
        } elseif {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            if {![string match ${spare_prefix}${name}_tie* [$net getName]]} { lappend loose "[$inst getName] tied outside $name" }
        }
    }
}
puts "spares: [llength $used] in use[expr {[llength $used] ? " ([lrange $used 0 9])" : ""}]"
verdict [expr {![llength $loose]}] spares "every spare not in use has its inputs on its cluster's ties and its outputs open[listed $loose]"

puts "[expr {$failures ? "FAILED: $failures items" : "PASSED"}] ($def)"
exit [expr {$failures ? 1 : 0}]
