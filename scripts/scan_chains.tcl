# tclsh scripts/scan_chains.tcl LEVEL OUT NETLIST [NETLIST..]
# Traces every scan chain of LEVEL's design from its scan_out pin back to its scan_in pin,
# through buffers, inverters, scan flops, lockup latches and hardened blocks whose netlists are
# given, and writes the chain definitions OUT/DESIGN.scandef.
package require json

lassign $argv setup_level out
set netlists [lrange $argv 2 end]
source flow/$setup_level/setup.tcl
source flow/lib/query.tcl

# From here on the level is its design's module, as a grade's level has the same design.
set level $design
set design [json::json2dict [read [open [expr {$level eq "adccal" ? "design.json" : "designs/$level.json"}]]]]

set resets {}
if {[dict get $design reset] ne "null"} { lappend resets [dict get [dict get $design reset] port] }
if {[dict exists $design more_resets]} {
    foreach reset [dict get $design more_resets] { lappend resets [dict get $reset port] }
}

# netlist reading
proc bit_name {text} {
    set text [string trim $text]
    if {[string index $text 0] eq "\\"} { set text [string range $text 1 end] }
    regsub -all {\s+} $text {} text
    return $text
}

proc expand {module text} {
    set text [string trim $text]
    if {[string index $text 0] eq "\{"} {
        set bits {}
        foreach part [split [string range $text 1 end-1] ,] { lappend bits [bit_name $part] }
        return $bits
    }
    set name [bit_name $text]
    if {[dict exists $::ranges $module $name]} {
        lassign [dict get $::ranges $module $name] high low
        return [lmap index [range_bits $high $low] { format "%s\[%d\]" $name $index }]
    }
    return [list $name]
}

proc range_bits {high low} {
    set bits {}
    set step [expr {$high >= $low ? -1 : 1}]
    for {set index $high} {$index != $low + $step} {incr index $step} { lappend bits $index }
    return $bits
}

set ranges {}
set directions {}
set instances {}
set aliases {}
foreach netlist $netlists {
    set file [open $netlist]
    set statements [split [read $file] ";"]
    close $file
    foreach statement $statements {
        set statement [string trim $statement]
        if {[regexp {^(?:endmodule\s*)?module\s+(\S+)\s*\(} $statement -> module]} continue
        if {[regexp {^(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)$} $statement -> direction high low name]} {
            if {$high ne ""} {
                dict set ranges $module $name [list $high $low]
                foreach index [range_bits $high $low] { dict set directions $module "$name\[$index\]" $direction }
            } else {
                dict set directions $module $name $direction
            }
            continue
        }
        if {[regexp {^wire\s+\[(\d+):(\d+)\]\s*(\S+)$} $statement -> high low name]} {
            dict set ranges $module $name [list $high $low]
            continue
        }
        if {[regexp {^assign\s+(.+?)\s*=\s*(.+)$} $statement -> left right]} {
            foreach bit [expand $module $left] source [expand $module $right] { dict set aliases $module $bit $source }
            continue
        }
        if {[regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> cell name body]} {
            set pins {}
            foreach {- pin text} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
                set bits [expand $module $text]
                if {[llength $bits] == 1} {
                    dict set pins $pin [lindex $bits 0]
                } else {
                    foreach bit $bits index [range_bits [expr {[llength $bits] - 1}] 0] { dict set pins "$pin\[$index\]" $bit }
                }
            }
            dict set instances $module [bit_name $name] [list $cell $pins]
        }
    }
}
if {![dict exists $instances $level]} { error "no module $level in $netlists" }

# drivers: cell outputs, and the outputs of modules that were read
set drivers {}
dict for {module insts} $instances {
    dict for {name item} $insts {
        lassign $item cell pins
        dict for {pin net} $pins {
            if {[dict exists $directions $cell]} {
                set output [expr {[dict exists $directions $cell $pin] && [dict get $directions $cell $pin] eq "output"}]
            } else {
                set output [expr {$pin in {Y Q QN GCLK CON SN}}]
            }
            if {$output} { dict set drivers $module $net [list $name $pin] }
        }
    }
}

proc driver {module net} {
    while {[dict exists $::aliases $module $net]} { set net [dict get $::aliases $module $net] }
    if {[dict exists $::drivers $module $net]} { return [dict get $::drivers $module $net] }
    if {[dict exists $::directions $module $net] && [dict get $::directions $module $net] eq "input"} {
        return [list "" $net]
    }
    return {}
}

proc input_net {module name pin} {
    set pins [lindex [dict get $::instances $module $name] 1]
    if {![dict exists $pins $pin]} { return "" }
    dict get $pins $pin
}

proc cell_of {module name} { lindex [dict get $::instances $module $name] 0 }

# clock port behind a clock pin, through the tree and its gates, and whether the tree inverts
proc clock_root {module net} {
    set inverted 0
    for {set depth 0} {$depth < 64} {incr depth} {
        lassign [driver $module $net] name pin
        if {$name eq ""} { return [list $pin $inverted] }
        set cell [cell_of $module $name]
        switch -regexp -- $cell {
            {^(BUF|HB)} { set net [input_net $module $name A] }
            {^(INV|CKINV)} { set inverted [expr {!$inverted}]; set net [input_net $module $name A] }
            {^ICG} { set net [input_net $module $name CLK] }
            default { return {"" 0} }
        }
    }
    return {"" 0}
}

# what a flop's data pin comes from, through buffers: a port or a flop
proc data_source {module flop} {
    set net [input_net $module $flop D]
    for {set depth 0} {$depth < 64} {incr depth} {
        lassign [driver $module $net] name pin
        if {$name eq ""} { return [list port $pin] }
        set cell [cell_of $module $name]
        if {[regexp {^(BUF|HB|INV)} $cell]} { set net [input_net $module $name A]; continue }
        if {[regexp {^(SDF|DFF)} $cell]} { return [list flop $name] }
        return [list logic $name]
    }
    return {}
}

# One chain, listed from its scan input on as {kind name clock clock_inverted to_out}, kind
# being flop or latch, and to_out telling whether the element's state reaches scan_out
# inverted. A hardened block's chain is spliced in with its instance path.
proc trace {module chain} {
    set key [list $module $chain]
    if {[dict exists $::traced $key]} { return [dict get $::traced $key] }
    set net "$::scan_out_port\[$chain\]"
    set items {}
    set inverted 0
    set fault ""
    set seen {}
    while 1 {
        lassign [driver $module $net] name pin
        if {$name eq "" && $pin eq ""} {
            set fault "broken at net $net, which nothing drives"
            break
        }
        if {$name eq ""} {
            set fault [expr {$pin eq "$::scan_in_port\[$chain\]" ? "" : "reaches port $pin, not $::scan_in_port\[$chain\]"}]
            break
        }
        if {[dict exists $seen $name]} {
            set fault "loops at $name"
            break
        }
        dict set seen $name 1
        set cell [cell_of $module $name]
        switch -regexp -- $cell {
            {^(BUF|HB)} { set net [input_net $module $name A] }
            {^INV} { set inverted [expr {!$inverted}]; set net [input_net $module $name A] }
            {^SDFH} {
                set inverted [expr {!$inverted}]
                lappend items [list flop $name {*}[clock_root $module [input_net $module $name CLK]] $inverted]
                set net [input_net $module $name SI]
            }
            {^DLL} {
                lappend items [list latch $name {*}[clock_root $module [input_net $module $name CLK]] $inverted]
                set net [input_net $module $name D]
            }
            default {
                if {[dict exists $::instances $cell] && [regexp "^$::scan_out_port\\\[(\\d+)\\\]$" $pin -> inner]} {
                    lassign [trace $cell $inner] inner_items inner_inverted inner_fault
                    if {$inner_fault ne ""} {
                        set fault "passes $name, whose chain $inner $inner_fault"
                        break
                    }
                    set spliced {}
                    foreach item $inner_items {
                        lassign $item kind inner_name clock clock_inverted to_out
                        lassign [clock_root $module [input_net $module $name $clock]] port port_inverted
                        lappend spliced [list $kind $name/$inner_name $port \
                            [expr {$clock_inverted ^ $port_inverted}] [expr {$to_out ^ $inverted}]]
                    }
                    set items [concat $items [lreverse $spliced]]
                    set inverted [expr {$inverted ^ $inner_inverted}]
                    dict lappend ::passes [list $module $chain] [list $name $inner]
                    set net [input_net $module $name "$::scan_in_port\[$inner\]"]
                } else {
                    set fault "broken at $cell $name pin $pin, which is no chain element"
                    break
                }
            }
        }
        if {$net eq ""} {
            set fault "broken at $name, whose chain input is not connected"
            break
        }
    }
    set result [list [lreverse $items] $inverted $fault]
    dict set ::traced $key $result
    return $result
}

set traced {}
set passes {}
set failures 0
proc verdict {ok text} {
    puts "[expr {$ok ? "PASS" : "FAIL"}] $text"
    if {!$ok} { incr ::failures }
}

# chains of the level: its own first, then those of its tiles
set tiles [llength [lmap {name item} [dict get $instances $level] { expr {[lindex $item 0] eq "adccal_tile" ? $name : [continue]} }]]
if {$tiles && ![info exists tile_scan_chains]} { error "$level holds tiles, but its setup gives no tile_scan_chains" }
set chains [expr {$scan_chains + ($tiles ? $tiles * $tile_scan_chains : 0)}]
set own_lengths {}
set tile_lengths {}
set on_chain {}
file mkdir $out
set definitions [open $out/$level.scandef w]
puts $definitions "scandef 1"
puts $definitions "design $level"
puts $definitions "divider /"
foreach netlist $netlists {
    puts $definitions "netlist $netlist [lindex [exec sha256sum $netlist] 0]"
}
puts $definitions "chains $chains"
for {set chain 0} {$chain < $chains} {incr chain} {
    lassign [trace $level $chain] items inverted fault
    set flops [lmap item $items { expr {[lindex $item 0] eq "flop" ? [lindex $item 1] : [continue]} }]
    set length [llength $flops]
    foreach flop $flops { dict incr on_chain $flop }

    # clocks along the chain, with the lockup latch that each change of clock needs
    set domains {}
    set previous ""
    set latch ""
    foreach item $items {
        lassign $item kind name clock
        if {$clock eq ""} { set fault "no clock port reaches $name"; break }
        if {$kind eq "latch"} { set latch $clock; continue }
        if {$previous ne "" && $clock ne $previous && $latch ne $previous} {
            set fault "passes from $previous to $clock at $name without a lockup latch on $previous"
            break
        }
        if {$clock ne $previous} { lappend domains $clock }
        set previous $clock
        set latch ""
    }

    # A chain must not end on a synchronizer's first stage.
    if {$fault eq "" && $length} {
        set last [lindex $flops end]
        set path [split $last /]
        set module [expr {[llength $path] > 1 ? [cell_of $level [lindex $path 0]] : $level}]
        set source [data_source $module [lindex $path end]]
        set first_stage [regexp $scan_last_excluded [lindex $path end]]
        if {[lindex $source 0] eq "port" && [lindex $source 1] in $resets} { set first_stage 1 }
        if {[lindex $source 0] eq "flop" && [llength $path] == 1} {
            set from [lindex [clock_root $level [input_net $level [lindex $source 1] CLK]] 0]
            if {$from ne [lindex $items end 2]} { set first_stage 1 }
        }
        if {$first_stage} { set fault "ends on $last, a synchronizer's first stage" }
    }

    # The chains of a tile must come out on the top's pins that the integration notes give.
    if {$chain >= $scan_chains && $fault eq ""} {
        set index [expr {$chain - $scan_chains}]
        set wanted [list [list "u_tile[expr {$index / $tile_scan_chains}]" [expr {$index % $tile_scan_chains}]]]
        set found [expr {[dict exists $passes [list $level $chain]] ? [dict get $passes [list $level $chain]] : {}}]
        if {$found ne $wanted} { set fault "passes [expr {$found eq "" ? "no tile" : $found}], not $wanted" }
    }

    # definitions: segments by clock and edge, lockup latches after the flop that feeds them,
    # and each element's polarity against scan_in
    set segments {}
    set lockups {}
    set elements {}
    set position 0
    foreach item $items {
        lassign $item kind name clock clock_inverted to_out
        set polarity [expr {$inverted ^ $to_out}]
        if {$kind eq "latch"} {
            lappend lockups "lockup [expr {$position - 1}] $name $clock [expr {$clock_inverted ? "high" : "low"}] $polarity"
            continue
        }
        set edge [expr {$clock_inverted ? "fall" : "rise"}]
        if {[llength $segments] && [lrange [lindex $segments end] 2 3] eq [list $clock $edge]} {
            lset segments end 1 $position
        } else {
            lappend segments [list $position $position $clock $edge]
        }
        lappend elements "flop $position $name $polarity"
        incr position
    }
    puts $definitions "\nchain $chain"
    puts $definitions "  scan_in $scan_in_port\[$chain\]"
    puts $definitions "  scan_out $scan_out_port\[$chain\]"
    puts $definitions "  length $length"
    puts $definitions "  polarity [expr {$inverted ? "inverting" : "noninverting"}]"
    foreach segment $segments { puts $definitions "  segment [join $segment]" }
    foreach record [concat $lockups $elements] { puts $definitions "  $record" }
    puts $definitions "end"

    if {$chain < $scan_chains} { lappend own_lengths $length } else { lappend tile_lengths $length }
    set latches [expr {[llength $lockups] ? ", [llength $lockups] lockup latch[expr {[llength $lockups] > 1 ? "es" : ""}]" : ""}]
    verdict [expr {$fault eq ""}] "chain $chain: $length flops on [join $domains {, }]$latches[expr {$inverted ? ", inverting" : ""}][expr {$fault eq "" ? "" : ", $fault"}]"
}
close $definitions

# every scan flop on exactly one chain, and each group balanced to one flop
# A spare flop joins a chain only when a change puts it to use.
set flops {}
set spares {}
dict for {module insts} $instances {
    dict for {name item} $insts {
        if {![string match SDFH* [lindex $item 0]]} continue
        if {[string match ${spare_prefix}* $name]} {
            dict lappend spares $module $name
            set key [expr {$module eq $level ? $name : "*/$name"}]
            if {![llength [dict keys $on_chain $key]]} continue
        }
        dict lappend flops $module $name
    }
}
if {[dict exists $spares $level]} {
    set used [llength [lmap flop [dict get $spares $level] { expr {[dict exists $on_chain $flop] ? $flop : [continue]} }]]
    puts "[llength [dict get $spares $level]] spare flops in $level, $used of them on a chain"
}
set plain {}
dict for {name item} [dict get $instances $level] {
    if {[string match DFF* [lindex $item 0]]} { lappend plain $name }
}
verdict [expr {![llength $plain]}] "[llength $plain] flops in $level without a scan twin[expr {[llength $plain] ? " ([lrange $plain 0 4])" : ""}]"
set outside {}
set twice {}
foreach flop [dict get $flops $level] {
    if {![dict exists $on_chain $flop]} { lappend outside $flop } elseif {[dict get $on_chain $flop] > 1} { lappend twice $flop }
}
verdict [expr {![llength $outside] && ![llength $twice]}] \
    "[llength [dict get $flops $level]] scan flops in $level, [llength $outside] outside every chain[expr {[llength $outside] ? " ([lrange $outside 0 4])" : ""}], [llength $twice] on two"
foreach group {own_lengths tile_lengths} {
    set lengths [set $group]
    if {![llength $lengths]} continue
    set sorted [lsort -integer $lengths]
    set spread [expr {[lindex $sorted end] - [lindex $sorted 0]}]
    set what [expr {$group eq "own_lengths" ? "chains of $level" : "tile chains"}]
    verdict [expr {$spread <= 1}] "[llength $lengths] $what, [lindex $sorted 0] to [lindex $sorted end] flops, spread $spread, at most 1"
}
if {[llength $tile_lengths]} {
    set tile_flops [llength [dict get $flops adccal_tile]]
    set total [tcl::mathop::+ {*}$tile_lengths]
    verdict [expr {$total == $tiles * $tile_flops}] "tile chains hold $total flops, $tiles tiles of $tile_flops"
}

puts [expr {$failures ? "SCAN TRACE FAIL ($failures)" : "SCAN TRACE PASS"}]
exit [expr {$failures ? 1 : 0}]
