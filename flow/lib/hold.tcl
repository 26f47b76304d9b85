source flow/lib/open.tcl

read_db $build/5_grt.odb
set ::clock_tree_built 1
read_constraints
source $kit_rc
set_dont_use $kit_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

# The scan enable is freed from its functional case, so that the shift paths from each
# flop to the next one's scan input get their hold repair in the same pass.
unset_case_analysis [get_ports $scan_enable_port]

# port buffers
# Every input, an output whose net has other loads, and every pin wired to a block get a
# buffer of their own. Inputs get theirs ahead of hold repair, which then counts its delay.
# An output's buffer drives the pin alone, so that the other loads keep their driver. A net kept free of buffers over the
# tiles gets its buffer in the spine, beside the tile's pin, and stays free of others.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spine_y [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
set clock_pins {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_pins [get_full_name $source] }
}
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set name [$bterm getName]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || $name in [concat $clock_pins $scan_enable_port]} continue
    set driver ""
    set loads 0
    set block_pin ""
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock]} { set block_pin $iterm }
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            incr loads
        }
    }
    set output [expr {[$bterm getIoType] eq "OUTPUT"}]
    if {$output ? ($driver eq "" || (!$loads && $block_pin eq "")) : (!$loads && $block_pin eq "")} continue
    set options {}
    set held [$net isDoNotTouch]
    if {$held} {
        if {$block_pin eq ""} continue
        set box [$block_pin getBBox]
        set y [expr {[$box yCenter] + ([$box yCenter] < $spine_y ? 1 : -1) * round(1.5 * $dbu)}]
        set options [list -location [list [expr {double([$box xCenter]) / $dbu}] [expr {double($y) / $dbu}]]]
        $net setDoNotTouch 0
    }
    if {$output} {
        set buffer [insert_buffer -buffer_cell $kit_port_buffer -load_pins [get_ports $name] {*}$options \
            -buffer_name port_buffer -net_name port_net]
    } elseif {$held} {
        set buffer [insert_buffer -buffer_cell $kit_port_buffer -load_pins [get_pins [[$block_pin getInst] getName]/[[$block_pin getMTerm] getName]] {*}$options \
            -buffer_name port_buffer -net_name port_net]
    } else {
        set buffer [insert_buffer -buffer_cell $kit_port_buffer -net [$net getName] -buffer_name port_buffer -net_name port_net]
    }
    if {$held} {
        foreach iterm [[$block findInst [get_full_name $buffer]] getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} { [$iterm getNet] setDoNotTouch 1 }
        }
    }
    incr port_buffers
}
puts "hold: $port_buffers ports buffered"
detailed_placement

global_route
estimate_parasitics -global_routing
report_stage 5_hold_before

# scan enable tree
# Setup repair saw the scan enable as a constant and could rebuffer its tree past the slew
# limit. With the enable free, a buffer of the tree whose loads see more than 90% of the
# limit takes the next size up, which leaves the other nets as they are.
set slew_limit [sta::max_slew_check_limit]
set buffer_sizes {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx16f}
# A level may let the inverters of the tree take the next size up too.
set inverter_sizes {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
set sized_tree_cells [expr {[info exists scan_enable_inverters] && $scan_enable_inverters ? "BUF|INV" : "BUF"}]
set sized_pattern "^((?:$sized_tree_cells)\[^_\]+)(_.*)\$"
set enable_tree {}
set work [list [[$block findBTerm $scan_enable_port] getNet]]
while {[llength $work]} {
    set work [lassign $work net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
        lappend enable_tree $inst
        foreach term [$inst getITerms] { if {[$term isOutputSignal]} { lappend work [$term getNet] } }
    }
}
set resized 0
for {set round 0} {$round < 4} {incr round} {
    set changed 0
    foreach inst $enable_tree {
        set worst 0
        foreach term [$inst getITerms] {
            if {![$term isOutputSignal]} continue
            foreach load [[$term getNet] getITerms] {
                if {[$load isOutputSignal]} continue
                set pin [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
                set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
            }
        }
        if {$worst <= 0.9 * $slew_limit} continue
        if {![regexp $sized_pattern [[$inst getMaster] getName] -> size suffix]} continue
        set sizes [expr {[string match INV* $size] ? $inverter_sizes : $buffer_sizes}]
        set next [lindex $sizes [expr {[lsearch -exact $sizes $size] + 1}]]
        if {$next eq "" || [lsearch -exact $sizes $size] < 0} continue
        replace_cell [get_cells [$inst getName]] $next$suffix
        incr changed
    }
    incr resized $changed
    if {!$changed} break
}
puts "hold: $resized buffers of the scan enable tree resized"

# The input nets kept free of buffers over the tiles end on registers in the spine, and
# their hold is padded there. Each net is held again from its pin to the first new cell.
set held_inputs {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "INPUT" && $net ne "NULL" && [$net isDoNotTouch]} {
        $net setDoNotTouch 0
        lappend held_inputs $net
    }
}

# hold at the slow and fast corners
# Repair pads with the kit's hold buffer alone, which gives twice a BUFx2's delay at FF for
# a third of its leakage. The functional endpoints get the flow's margin first, with the
# chain hops set aside, and the hops then get their own. The hook keeps the router from
# padding ends that already meet the margin, so the margins stated here are all there is.
set hold_repair_options {}
if {[info exists env(LAYOUT_HOOKS)]} { source $env(LAYOUT_HOOKS)/hold_repair.tcl }
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
set_dont_use [get_lib_cells */BUF*]
unset_dont_use [get_lib_cells */$kit_hold_cell]
set scan_inputs [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH* && name !~ ${spare_prefix}*" *] -filter "name == SI"]
set_false_path -hold -to $scan_inputs
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin {*}$hold_repair_options
unset_path_exceptions -hold -to $scan_inputs
repair_timing -hold -hold_margin $scan_hold_margin -setup_margin $hold_setup_margin {*}$hold_repair_options
unset_dont_use [get_lib_cells */BUF*]
set_dont_use $kit_dont_use
foreach net $held_inputs { $net setDoNotTouch 1 }

# Hold repair can give up on an endpoint whose other paths leave no setup slack for a delay
# at its data pin. Where such a path starts at an input pin, a buffer goes on the pin's
# branch to its first gate, where it slows that input alone.
for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    set mended 0
    foreach end [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 -slack_max $hold_margin] {
        set points [get_property $end points]
        if {![llength [get_ports -quiet [get_full_name [get_property [lindex $points 0] pin]]]]} continue
        insert_buffer -buffer_cell $kit_port_buffer -load_pins [list [get_property [lindex $points 1] pin]] \
            -buffer_name hold_input -net_name hold_input_net
        incr mended
    }
    puts "hold: $mended input branches buffered"
    if {!$mended} break
}

# Inputs with no hold check, such as the resets, get no hold buffer, so an input that still
# meets anything but a buffer gets one of its own.
set late_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set name [$bterm getName]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net isDoNotTouch]} continue
    if {[$bterm getSigType] in {POWER GROUND} || $name in [concat $clock_pins $scan_enable_port]} continue
    set bare 0
    foreach iterm [$net getITerms] {
        if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} { set bare 1 }
    }
    if {!$bare} continue
    insert_buffer -buffer_cell $kit_port_buffer -net [$net getName] -buffer_name port_buffer -net_name port_net
    incr late_buffers
}
puts "hold: $late_buffers inputs buffered after hold repair"

# new cells in front of the macros and blocks, counted back from each input pin
set padding {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        while {$net ne "NULL"} {
            set driver ""
            foreach term [$net getITerms] { if {[$term isOutputSignal]} { set driver [$term getInst] } }
            if {$driver eq "" || [dict exists $before [$driver getName]]} break
            dict set padding [$driver getName] 1
            set net [[lindex [lmap term [$driver getITerms] { if {[$term isInputSignal]} { set term } else continue }] 0] getNet]
        }
    }
}
puts "hold: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [dict size $padding] of them in front of macros and blocks"

detailed_placement
check_placement -verbose

global_route -congestion_report_file $build/reports/5_hold.congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 5_hold
save_stage 5_hold
