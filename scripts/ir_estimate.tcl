proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

# Cell power is taken at the typical corner, as sign-off takes it.
set env(CORNER) [setting CORNER TT]
source flow/lib/open.tcl

set stage [setting STAGE 3_place]
set database [setting DATABASE $build/$stage.odb]
set activity [setting ACTIVITY 0.1]
set feed_step [setting FEED_STEP 1]
set power_mw [setting POWER_MW ""]
set tile_mw [setting TILE_MW ""]
set out_dir [setting OUT_DIR build/ir_estimate]
set name [setting NAME $level.$stage]
set calibration [setting CALIBRATION ""]
set reference [setting REFERENCE build/signoff/adccal/report.json]
set report [setting REPORT ""]
set supply_volts 0.7

file mkdir $out_dir
set figures_file $out_dir/$name.figures
file delete -force $figures_file

proc fail {text} {
    puts "FAIL ir estimate: $::level, $text"
    if {$::report ne ""} {
        file mkdir [file dirname $::report]
        set channel [open $::report w]
        puts $channel "Static drop estimate of $::level ($::database): no figures.\n\nFAIL ir estimate: $::level, $text"
        close $channel
    }
    exit 1
}

proc read_text {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    return $text
}

# sign-off configuration
# The level's configuration and the files that it includes are read as one text, since the
# bumps stand in the shared file and the memory powers and the limit in the grade's own.
set config_files [list signoff/$level.toml]
if {![file exists signoff/$level.toml]} { fail "signoff/$level.toml not found" }
set config [read_text signoff/$level.toml]
if {[regexp -line {^include\s*=\s*(.*)$} $config -> includes]} {
    foreach include [regexp -all -inline {[^\s",\[\]]+} $includes] {
        # the power window of the peak workload, which the configuration's vars default to
        set include [string map {$workload workload} $include]
        if {![file exists $include]} { fail "$include, included by signoff/$level.toml, not found" }
        append config \n [read_text $include]
        lappend config_files $include
    }
}

proc config_file {pattern} {
    foreach file $::config_files {
        if {[regexp -line $pattern [read_text $file]]} { return $file }
    }
    return ""
}

proc config_sources {net} {
    set start [string first "sources.$net" $::config]
    if {$start < 0} { return {} }
    set body [string range $::config $start [string first "\n\]" $::config $start]]
    set points {}
    foreach {- layer x y} [regexp -all -inline {\[\s*"(\w+)"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]} $body] {
        lappend points [list $layer $x $y]
    }
    return $points
}

if {![regexp -line {^ir_drop_pct\s*=\s*([0-9.]+)} $config -> limit_pct]} { fail "no ir_drop_pct in $config_files" }
set macro_mw {}
foreach {- macro mw} [regexp -all -line -inline {^macro_mw\.(\w+)\s*=\s*([0-9.]+)} $config] {
    dict set macro_mw $macro $mw
}
if {![dict size $macro_mw]} { fail "no macro_mw in $config_files" }

# tile power
# Without a figure from the command line, the tile's latest sign-off gives it.
set tile_source TILE_MW
if {$tile_mw eq ""} {
    set tile_source build/signoff/[file tail [block_dir adccal_tile]]/report.json
    if {![file exists $tile_source]} { fail "no tile power: $tile_source not found, give TILE_MW" }
    if {![regexp {"power_mw":\s*([-0-9.eE+]+)} [read_text $tile_source] -> tile_mw]} { fail "no power_mw in $tile_source" }
}

# design
if {![file exists $database]} { fail "$database not found" }
read_db $database
read_constraints
source $kit_rc
foreach {layer resistance} $kit_upper_layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance
}
estimate_parasitics -placement
set block [ord::get_db_block]
set period_ps [get_property [get_clocks clk] period]

# instance power
set_power_activity -global -activity $activity
report_power > $out_dir/$name.power.rpt

proc view_power {inst {part 3}} {
    lindex [sta::instance_power [sta::find_instance [$inst getName]] [sta::cmd_scene]] $part
}

# The memories' allowance comes on top of what their views give, and the tiles' figure in
# place of it.
set power {}
set counts {}
set parts {cells 0.0 memories 0.0 tiles 0.0}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $hard_blocks} {
        set watts [expr {$tile_mw * 1e-3}]
        set part tiles
    } elseif {[dict exists $macro_mw $master]} {
        set watts [expr {[view_power $inst] + [dict get $macro_mw $master] * 1e-3}]
        set part memories
    } else {
        set watts [view_power $inst]
        set part cells
    }
    dict set power [$inst getName] $watts
    dict set parts $part [expr {[dict get $parts $part] + $watts * 1e3}]
    dict incr counts $master
}
foreach master [concat [dict keys $macro_mw] $hard_blocks] {
    if {![dict exists $counts $master]} { fail "no instance of $master in $database" }
}

# Before the clock tree is built, each clock gate drives its whole leaf net, so the net's
# switching power would sit in that one cell. It is spread over the net's loads instead, near
# which the tree's buffers will stand.
set spread_gates 0
if {[scan $stage %d] < 4} {
    foreach pin [get_pins -hierarchical * -filter "direction == output"] {
        if {![llength [get_property $pin clocks]]} continue
        set driver [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
        if {![llength $loads]} continue
        set switching [view_power $driver 1]
        dict set power [$driver getName] [expr {[dict get $power [$driver getName]] - $switching}]
        foreach load $loads {
            set sink [[$block findInst [get_full_name [get_cells -of_objects $load]]] getName]
            dict set power $sink [expr {[dict get $power $sink] + $switching / [llength $loads]}]
        }
        incr spread_gates
    }
}

set native_mw [tcl::mathop::+ {*}[dict values $parts]]
set total_mw [expr {$power_mw eq "" ? $native_mw : $power_mw}]
puts [format "power: cells %.2f mW, memories %.2f mW, tiles %.2f mW, total %.2f mW, solved at %.2f mW" \
    [dict get $parts cells] [dict get $parts memories] [dict get $parts tiles] $native_mw $total_mw]

# feed points
# Each bump feeds its rail at one point on the strap under it, as wide as the strap.
set units [$block getDbUnitsPerMicron]
foreach net {VDD VSS} volts [list $supply_volts 0.0] {
    set points [config_sources $net]
    if {![llength $points]} { fail "no sources.$net in $config_files" }
    set layer [lindex $points 0 0]
    set straps {}
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} { lappend straps $box }
        }
    }
    set_pdnsim_net_voltage -net $net -voltage $volts
    set channel [open $out_dir/$name.$net.vsrc w]
    set used 0
    set index -1
    foreach point $points {
        if {[incr index] % $feed_step} continue
        lassign $point layer x y
        set dbu_x [expr {round($x * $units)}]
        set dbu_y [expr {round($y * $units)}]
        set width 0
        foreach box $straps {
            if {[$box xMin] <= $dbu_x && $dbu_x <= [$box xMax] && [$box yMin] <= $dbu_y && $dbu_y <= [$box yMax]} {
                set width [expr {min([$box getDX], [$box getDY]) / double($units)}]
                break
            }
        }
        if {!$width} { fail "the $net bump at ($x, $y) lies on no $layer strap of $net" }
        puts $channel [format "%.3f, %.3f, %.3f, %.3f" $x $y $width $volts]
        incr used
    }
    close $channel
    dict set feeds $net [list $used [llength $points] $layer]
}

# solve
# Every instance is given its power, scaled to the total asked for, so that the solver
# computes none of its own.
proc solve {total_mw} {
    set scale [expr {$total_mw / $::native_mw}]
    dict for {inst watts} $::power {
        set_pdnsim_inst_power -inst $inst -power [expr {$watts * $scale}]
    }
    set result {}
    foreach net {VDD VSS} volts [list $::supply_volts 0.0] {
        set file $::out_dir/$::name.$net.voltage.csv
        analyze_power_grid -net $net -vsrc $::out_dir/$::name.$net.vsrc -voltage_file $file
        set channel [open $file]
        gets $channel
        set worst 0.0
        set where {}
        while {[gets $channel line] >= 0} {
            lassign [split $line ,] inst - - x y voltage
            set drop [expr {abs($voltage - $volts)}]
            if {$drop > $worst} { set worst $drop; set where [format "%s (%.1f, %.1f)" $inst $x $y] }
        }
        close $channel
        if {$where eq ""} { fail "no voltages in $file" }
        dict set result $net [list [expr {100 * $worst / $::supply_volts}] $where]
    }
    return $result
}

set drops [solve $total_mw]
set figures [list database $database total_mw $total_mw {*}$parts]
foreach net {VDD VSS} {
    lassign [dict get $drops $net] pct where
    lappend figures $net $pct
    puts [format "%s: %.4f %% at %s" $net $pct $where]
}
set channel [open $figures_file w]
puts $channel $figures
close $channel
if {$report eq ""} { exit 0 }

# calibration
# The estimate is judged after scaling by the ratio of sign-off's drop on the routed 1.125 GHz
# top to this estimate's own drop on its placed top, each rail by its own ratio.
if {![file exists $calibration]} { fail "calibration figures $calibration not found" }
set reference_figures [read_text $calibration]
if {![file exists $reference]} { fail "sign-off report $reference not found" }
set reference_json [read_text $reference]
if {![regexp {"power_mw":\s*([-0-9.eE+]+)} $reference_json -> signoff_mw]} { fail "no power_mw in $reference" }
set scaled {}
foreach net {VDD VSS} {
    if {![regexp "\"drop/$net\",\\s*\"status\":\\s*\"\\w+\",\\s*\"text\":\\s*\"(\[0-9.\]+) %" $reference_json -> signoff_pct]} {
        fail "no drop/$net in $reference"
    }
    dict set signoff $net $signoff_pct
    dict set factor $net [expr {$signoff_pct / [dict get $reference_figures $net]}]
    dict set scaled $net [expr {[dict get $factor $net] * [lindex [dict get $drops $net] 0]}]
}
set worst_scaled [expr {max([dict get $scaled VDD], [dict get $scaled VSS])}]

# The network is linear and its sources ideal, so the drop follows the power. A second solve
# at the power that should just reach the limit confirms it.
set limit_mw [expr {$total_mw * $limit_pct / $worst_scaled}]
set limit_drops [solve $limit_mw]
set signoff_scale [expr {$signoff_mw / [dict get $reference_figures total_mw]}]

set ok [expr {$worst_scaled <= $limit_pct}]
set verdict [format "%s ir estimate: %s, VDD %.2f%%, VSS %.2f%% scaled, at %.1f mW, limit %s%%" \
    [expr {$ok ? "PASS" : "FAIL"}] $level [dict get $scaled VDD] [dict get $scaled VSS] $total_mw $limit_pct]

# report
file mkdir [file dirname $report]
set out [open $report w]
puts $out "Static drop estimate of $level, written by scripts/ir_estimate.tcl (make ir-estimate)."
proc dated {file} { format "%s (dated %s)" $file [clock format [file mtime $file] -format "%Y-%m-%d %H:%M"] }
puts $out "Database: [dated $database], clk [format %.1f $period_ps] ps from [join [concat $sdc_func $sdc_margins] {, }]."
puts $out "Cell power: typical corner, activity $activity per clock period on every net[expr {$spread_gates ? ", the leaf nets of $spread_gates clock gates spread over their loads" : ""}]."
set memory_text [join [lmap macro [dict keys $macro_mw] {format "%s %d x (view + %s mW)" $macro [dict get $counts $macro] [dict get $macro_mw $macro]}] ", "]
puts $out "Memories: $memory_text, from [config_file {^macro_mw\.}]."
puts $out "Tiles: [dict get $counts [lindex $hard_blocks 0]] x [format %.3f $tile_mw] mW, from $tile_source."
set feed_text [join [lmap net {VDD VSS} {format "%s %d of %d" $net {*}[lrange [dict get $feeds $net] 0 1]}] ", "]
puts $out "Feed points: $feed_text bumps on [lindex [dict get $feeds VDD] 2], from [config_file {^sources\.VDD}][expr {$feed_step > 1 ? ", one in $feed_step kept" : ""}]."
puts $out "Calibration: [dated [dict get $reference_figures database]] against sign-off in [dated $reference]."
puts $out "Limit: $limit_pct% of [format %.2f $supply_volts] V on each rail, from [config_file {^ir_drop_pct}]."
puts $out ""
puts $out "Power (mW)"
puts $out ""
puts $out [format "%-34s %8s %9s %8s %8s" Run cells memories tiles total]
puts $out [format "%-34s %8.2f %9.2f %8.2f %8.2f" "calibration, estimate" {*}[lmap key {cells memories tiles total_mw} {dict get $reference_figures $key}]]
puts $out [format "%-34s %8.2f %9.2f %8.2f %8.2f" "$level, estimate" [dict get $parts cells] [dict get $parts memories] [dict get $parts tiles] $native_mw]
if {$power_mw ne ""} { puts $out [format "%-34s %8s %9s %8s %8.2f" "$level, asked (POWER_MW)" - - - $total_mw] }
puts $out ""
puts $out "Worst drop (% of supply)"
puts $out ""
puts $out [format "%-34s %8s %8s %10s" Run VDD VSS "power mW"]
puts $out [format "%-34s %8.3f %8.3f %10.2f" "sign-off, routed 1.125" [dict get $signoff VDD] [dict get $signoff VSS] $signoff_mw]
puts $out [format "%-34s %8.3f %8.3f %10.2f" "calibration, raw" [dict get $reference_figures VDD] [dict get $reference_figures VSS] [dict get $reference_figures total_mw]]
puts $out [format "%-34s %8.3f %8.3f" "factor" [dict get $factor VDD] [dict get $factor VSS]]
puts $out [format "%-34s %8.3f %8.3f %10.2f" "$level, raw" [lindex [dict get $drops VDD] 0] [lindex [dict get $drops VSS] 0] $total_mw]
puts $out [format "%-34s %8.3f %8.3f %10.2f" "$level, scaled" [dict get $scaled VDD] [dict get $scaled VSS] $total_mw]
puts $out [format "%-34s %8.3f %8.3f %10.2f" "$level, scaled, second solve" \
    [expr {[dict get $factor VDD] * [lindex [dict get $limit_drops VDD] 0]}] [expr {[dict get $factor VSS] * [lindex [dict get $limit_drops VSS] 0]}] $limit_mw]
puts $out ""
puts $out "Worst points: VDD at [lindex [dict get $drops VDD] 1], VSS at [lindex [dict get $drops VSS] 1]."
puts $out [format "The drop follows the block's power, every instance scaled alike. The scaled drop reaches %s%% at %.1f mW, %.1f mW %s this estimate. In sign-off's power, which is %.3f times this estimate's on the calibration top, that is about %.1f mW against %.1f mW." \
    $limit_pct $limit_mw [expr {abs($limit_mw - $total_mw)}] [expr {$limit_mw < $total_mw ? "below" : "above"}] \
    $signoff_scale [expr {$limit_mw * $signoff_scale}] [expr {$total_mw * $signoff_scale}]]
puts $out ""
puts $out $verdict
close $out

puts $verdict
exit [expr {$ok ? 0 : 1}]
