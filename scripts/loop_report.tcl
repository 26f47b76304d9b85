source scripts/flat_design.tcl

# sizes from the package
set package [open rtl/adccal_pkg.sv]
set text [read $package]
close $package
foreach name {L TILES TILE_SLICES S0_WIDTH S1_WIDTH S2_WIDTH LAG_WIDTH} {
    if {![regexp "(?:parameter|localparam) int $name = (\\d+);" $text -> size($name)]} {
        error "loop report: $name not found in rtl/adccal_pkg.sv"
    }
}

# sums of a slice: instance, name and width
set sums [list u_sum0 S0 $size(S0_WIDTH) u_sum1 S1 $size(S1_WIDTH) u_sum2 S2 $size(S2_WIDTH)]
for {set lag 1} {$lag <= $size(L)} {incr lag} {
    lappend sums "lag_sum\[$lag\].u_sum" S[expr {2 + $lag}] $size(LAG_WIDTH)
}

# accumulator registers by instance
set found {}
foreach cell [all_registers -cells] {
    if {[regexp {^(u_tile\d+/.*)\.accumulator\[(\d+)\]} [get_full_name $cell] -> group bit]} {
        dict set found $group $bit $cell
    }
}

proc vt_of {cell} {
    if {![regexp {_ASAP7_75t_(SL|L|R)$} [get_property $cell ref_name] -> vt]} { return other }
    dict get {SL slvt L lvt R rvt} $vt
}

set rows {}
set faults {}
set totals {slvt 0 lvt 0 rvt 0 other 0}
set worst ""
set worst_enable ""
set with_path 0
set listed {}
for {set tile 0} {$tile < $size(TILES)} {incr tile} {
    for {set slice 0} {$slice < $size(TILE_SLICES)} {incr slice} {
        foreach {instance sum width} $sums {
            set group "u_tile$tile/slice_array\[$slice\].u_slice.$instance"
            set label "u_tile$tile slice [expr {$tile * $size(TILE_SLICES) + $slice}] $sum"
            set bits [expr {[dict exists $found $group] ? [dict size [dict get $found $group]] : 0}]
            dict set listed $group 1
            if {$bits != $width} { lappend faults "$label: $bits of $width accumulator bits found" }
            if {!$bits} {
                lappend rows [list $tile $slice $sum $bits - - - - - - - -]
                continue
            }

            set cells [dict values [dict get $found $group]]
            set ends [get_pins -of_objects $cells -filter "name == D"]
            set path [lindex [find_timing_paths -from $cells -to $ends -path_delay max -group_path_count 1 -endpoint_path_count 1] 0]
            if {$path eq ""} {
                lappend faults "$label: no feedback path"
                lappend rows [list $tile $slice $sum $bits none - - - - - - -]
                continue
            }

            # cells from the launching register up to the capture pin
            lassign [data_pins $path] launch data
            set end_pin [get_full_name [$path pin]]
            set on_path {}
            foreach pin $data {
                if {[get_full_name $pin] eq $end_pin} continue
                set cell [get_cells -of_objects $pin]
                dict set on_path [get_full_name $cell] $cell
            }
            set mix {slvt 0 lvt 0 rvt 0 other 0}
            foreach cell [dict values $on_path] {
                dict incr mix [vt_of $cell]
                dict incr totals [vt_of $cell]
            }
            if {[dict get $mix other]} { lappend faults "$label: [dict get $mix other] cells of no known threshold voltage on the path" }

            regexp {accumulator\[(\d+)\]} [get_full_name [lindex $data 0]] -> from_bit
            regexp {accumulator\[(\d+)\]} $end_pin -> to_bit
            set slack [expr {[$path slack] * 1e12}]
            if {$slack < 0} { lappend faults "$label: slack [format %.1f $slack] ps" }
            if {$worst eq "" || $slack < [lindex $worst 0]} { set worst [list $slack $label $from_bit $to_bit] }
            incr with_path

            # the lower bits' carry into the upper bits' clock gate
            set enable_slack -
            set enable_pin [get_pins -quiet "$group.u_upper_gate.u_cell/ENA"]
            set enable_path [expr {$enable_pin eq "" ? "" : [lindex [find_timing_paths -to $enable_pin -path_delay max -group_path_count 1] 0]}]
            if {$enable_path eq ""} {
                lappend faults "$label: no path into the upper bits' clock gate"
            } else {
                set enable_slack [expr {[$enable_path slack] * 1e12}]
                if {$enable_slack < 0} { lappend faults "$label: enable slack [format %.1f $enable_slack] ps" }
                if {$worst_enable eq "" || $enable_slack < [lindex $worst_enable 0]} { set worst_enable [list $enable_slack $label] }
                set enable_slack [format %.1f $enable_slack]
            }
            lappend rows [list $tile $slice $sum $bits [format %.1f $slack] $from_bit $to_bit [dict size $on_path] \
                [dict get $mix slvt] [dict get $mix lvt] [dict get $mix rvt] $enable_slack]
        }
    }
}

foreach group [dict keys $found] {
    if {![dict exists $listed $group]} { lappend faults "$group: accumulator of no known sum" }
}

# report
set report $env(REPORT)
set out [open $report w]
set expected [expr {$size(TILES) * $size(TILE_SLICES) * [llength $sums] / 3}]
set all_cells [tcl::mathop::+ {*}[dict values $totals]]
puts $out "Accumulator feedback paths of $design at $corner, written by scripts/loop_report.tcl (make loop-report). Parasitics: $parasitics."
puts $out "Netlists: $env(TOP_NETLIST), $env(TILE_NETLIST). Constraints: $sdc, clk period [format %.1f [get_property [get_clocks clk] period]] ps."
puts $out ""
puts $out "Accumulators expected: $expected (L = $size(L)). With a feedback path: $with_path."
if {$worst ne ""} {
    lassign $worst slack label from_bit to_bit
    puts $out [format "Worst feedback slack: %.1f ps, %s, bit %s to bit %s." $slack $label $from_bit $to_bit]
}
if {$worst_enable ne ""} {
    puts $out [format "Worst enable slack of an upper bits' clock gate: %.1f ps, %s." {*}$worst_enable]
}
if {$all_cells} {
    puts $out [format "Cells on the worst path of every accumulator, %d in all: SLVT %d (%.1f%%), LVT %d (%.1f%%), RVT %d (%.1f%%)." $all_cells \
        [dict get $totals slvt] [expr {100.0 * [dict get $totals slvt] / $all_cells}] \
        [dict get $totals lvt] [expr {100.0 * [dict get $totals lvt] / $all_cells}] \
        [dict get $totals rvt] [expr {100.0 * [dict get $totals rvt] / $all_cells}]]
}
puts $out "Each path runs from one bit of an accumulator through its adder and restart select into a bit of the same accumulator."
puts $out "Enable is the worst path into the enable of the accumulator's upper bits' clock gate, through the lower bits' carry."
puts $out ""
puts $out [format "%-5s %-5s %-4s %4s %10s %5s %5s %5s %5s %5s %5s %11s" Tile Slice Sum Bits "Slack ps" From To Cells SLVT LVT RVT "Enable ps"]
foreach row $rows {
    lassign $row tile slice sum bits slack from_bit to_bit count slvt lvt rvt enable
    puts $out [format "%-5s %-5s %-4s %4s %10s %5s %5s %5s %5s %5s %5s %11s" $tile [expr {$tile * $size(TILE_SLICES) + $slice}] $sum $bits $slack $from_bit $to_bit $count $slvt $lvt $rvt $enable]
}
if {[llength $faults]} {
    puts $out "\nFaults\n"
    foreach fault $faults { puts $out $fault }
}
close $out

if {[llength $faults]} {
    puts "loop report: [llength $faults] faults, see $report"
    foreach fault [lrange $faults 0 9] { puts "  $fault" }
    exit 1
}
