set level $env(LEVEL)
set build $env(BUILD)

proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set corner [string toupper [setting CORNER FF]]
set mode [setting MODE func]
set database [setting DATABASE $build/6_final.odb]
set spef [setting SPEF $build/6_final.spef]
set views [setting VIEWS [file dirname $build]]
set pattern [setting HOLD_PATTERN hold*]
set out_dir [setting CENSUS_DIR build/hold_census]

source flow/lib/kit.tcl
source flow/$level/setup.tcl

file mkdir $out_dir
proc part_file {corner mode} { format %s/%s.%s.%s.part $::out_dir $::level [string tolower $corner] $mode }
set part [part_file $corner $mode]
set report $out_dir/$level.txt
set final [expr {$corner eq "FF" && $mode eq "func"}]
file delete -force $part
if {$final} { file delete -force $report $out_dir/$level.chains.tsv }

set faults {}
proc fault {text} { lappend ::faults $text }

# Every session but the fast functional one writes its figures for that one to merge, so a
# fault there goes to the log and the exit status alone.
proc finish {} {
    if {$::final} {
        set out [open $::report [expr {[file exists $::report] ? "a" : "w"}]]
        if {![llength $::census]} {
            puts $out "Hold-repair cells of $::level: no census. Database: $::database."
        }
        if {[llength $::faults]} {
            puts $out "\nFaults\n"
            foreach text $::faults { puts $out $text }
        }
        close $out
    }
    if {[llength $::faults]} {
        puts "hold census of $::level at $::corner, $::mode: [llength $::faults] faults[expr {$::final ? ", see $::report" : ""}]"
        foreach text [lrange $::faults 0 9] { puts "  $text" }
        exit 1
    }
    exit 0
}
set census {}

# inputs
if {$corner ni {SS FF}} { fault "corner '$corner' is neither SS nor FF" }
if {$mode ni {func shift}} { fault "mode '$mode' is neither func nor shift" }
set sdc [expr {$mode eq "shift" ? "constraints/$level.shift.sdc" : $sdc_func}]
set libraries [kit_libs $vts $corner]
foreach macro $macros { lappend libraries [kit_macro_lib $macro] }
foreach hard $hard_blocks { lappend libraries $views/$hard/${hard}_[string tolower $corner].lib }
foreach file [concat $database $spef $sdc $libraries] {
    if {![file exists $file]} { fault "$file not found" }
}
if {[llength $faults]} finish

foreach library $libraries { read_liberty $library }
read_db $database
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated_count]} {
    fault "parasitic annotation of $spef could not be read"
    finish
}
set unannotated {}
foreach line [split $annotation \n] {
    if {[regexp {^ (\S+)$} $line -> name]} { dict set unannotated $name 1 }
}

# hold cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells {}
foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} { dict set cells [$inst getName] $inst }
}
if {![dict size $cells]} { fault "no instance of $database matches $pattern" }

proc term_name {term} {
    if {[$term getTypeName] eq "dbBTerm"} { return [$term getName] }
    return [[$term getInst] getName]/[[$term getMTerm] getName]
}

proc drivers_of {net} {
    set found [lmap term [$net getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }]
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { lappend found $bterm }
    }
    return $found
}

proc loads_of {net} {
    set found [lmap term [$net getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { lappend found $bterm }
    }
    return $found
}

proc signal_terms {inst side} {
    lmap term [$inst getITerms] { expr {[$term is${side}Signal] ? $term : [continue]} }
}

# Each cell must be a buffer with a driven input and a loaded output.
set input_of {}
set output_of {}
dict for {name inst} $cells {
    set inputs [signal_terms $inst Input]
    set outputs [signal_terms $inst Output]
    if {[llength $inputs] != 1 || [llength $outputs] != 1} {
        fault "$name ([[$inst getMaster] getName]) has [llength $inputs] inputs and [llength $outputs] outputs"
        continue
    }
    lassign $inputs input
    lassign $outputs output
    if {[$input getNet] eq "NULL"} {
        fault "$name: input [term_name $input] is not connected"
        continue
    }
    if {[$output getNet] eq "NULL"} {
        fault "$name: output [term_name $output] is not connected"
        continue
    }
    set drivers [drivers_of [$input getNet]]
    if {[llength $drivers] != 1} { fault "$name: input net [[$input getNet] getName] has [llength $drivers] drivers" }
    if {![llength [loads_of [$output getNet]]]} { fault "$name: output net [[$output getNet] getName] drives nothing" }
    dict set input_of $name $input
    dict set output_of $name $output
}
if {[llength $faults]} finish

# chains
# A chain starts at a cell whose driver is no other hold cell and takes in every hold cell
# behind it. Its sinks are the first pins past its last cells.
set chains {}
set chain_of {}
dict for {name input} $input_of {
    set driver [lindex [drivers_of [$input getNet]] 0]
    if {[$driver getTypeName] eq "dbITerm" && [dict exists $cells [[$driver getInst] getName]]} continue
    set members {}
    set sinks {}
    set work [list $name]
    while {[llength $work]} {
        set work [lassign $work member]
        if {[dict exists $chain_of $member]} {
            fault "$member is reached from both $name and [dict get $chain_of $member]"
            continue
        }
        dict set chain_of $member $name
        lappend members $member
        foreach load [loads_of [[dict get $output_of $member] getNet]] {
            if {[$load getTypeName] eq "dbITerm" && [dict exists $cells [[$load getInst] getName]]} {
                lappend work [[$load getInst] getName]
            } else {
                lappend sinks $load
            }
        }
    }
    dict set chains $name [dict create cells $members driver $driver sinks $sinks]
}
dict for {name inst} $cells {
    if {![dict exists $chain_of $name]} { fault "$name: no chain reaches it, so it lies on a loop of hold cells" }
}
if {[llength $faults]} finish

# sources
# The source is the driver, followed back through buffers and inverters, hold cells among them.
set transparent {^(BUF|INV|HB)}
proc source_of {term} {
    for {set step 0} {$step < 100} {incr step} {
        if {[$term getTypeName] eq "dbBTerm"} { return [list port [$term getName] $term] }
        set inst [$term getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} { return [list [expr {[$master getName] in $::hard_blocks ? "tile" : "memory"}] [term_name $term] $term] }
        if {[$master isSequential]} { return [list register [term_name $term] $term] }
        set inputs [signal_terms $inst Input]
        if {[llength $inputs] != 1 || !([dict exists $::cells [$inst getName]] || [regexp $::transparent [$master getName]])} {
            return [list logic [term_name $term] $term]
        }
        set net [[lindex $inputs 0] getNet]
        set drivers [expr {$net eq "NULL" ? {} : [drivers_of $net]}]
        if {[llength $drivers] != 1} { return [list none [term_name [lindex $inputs 0]] $term] }
        set term [lindex $drivers 0]
    }
    return [list none [term_name $term] $term]
}

# endpoints
# A sink on a gate is followed through the logic to the registers, memories, tiles and
# output ports that it reaches.
proc endpoint_kind {term} {
    if {[$term getTypeName] eq "dbBTerm"} { return output }
    set master [[$term getInst] getMaster]
    if {[$master isBlock]} { return [expr {[$master getName] in $::hard_blocks ? "tile" : "memory"}] }
    if {[$master isSequential]} {
        set pin [[$term getMTerm] getName]
        return [expr {$pin in {D SI} ? $pin : "register"}]
    }
    return logic
}

proc endpoints_of {sink} {
    if {[endpoint_kind $sink] ne "logic"} { return [list $sink] }
    set found {}
    set seen {}
    set work [list [$sink getInst]]
    while {[llength $work] && [dict size $seen] < 5000} {
        set work [lassign $work inst]
        if {[dict exists $seen [$inst getName]]} continue
        dict set seen [$inst getName] 1
        foreach output [signal_terms $inst Output] {
            if {[$output getNet] eq "NULL"} continue
            foreach load [loads_of [$output getNet]] {
                if {[endpoint_kind $load] eq "logic"} {
                    lappend work [$load getInst]
                } else {
                    dict set found [term_name $load] $load
                }
            }
        }
    }
    if {[llength $work]} { fault "[term_name $sink]: more than 5000 gates behind it" }
    dict values $found
}

# groups
set port_groups [dict get {
    adccal_tile {
        "beat_valid, beat_restart, beat_close" {beat_valid beat_restart beat_close}
        "beat_sample" {beat_sample*}
        "beat_decision" {beat_decision*}
        "drain_en, drain_sel" {drain_en drain_sel*}
    }
    adccal {
        "observation, obs_*" {obs_*}
        "pass_in, first stage" {pass_in*}
        "AXI inputs, s_axi_*" {s_axi_*}
    }
} $level]
set second_stages [dict get {
    adccal_tile {}
    adccal {"pass, second stage" {pass_in*}}
} $level]

# The spine is the box between the two rows of tiles.
set spine {}
set tiles [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] in $hard_blocks ? [$inst getBBox] : [continue]} }]
if {[llength $tiles]} {
    set middle [[$block getDieArea] yCenter]
    set south [lmap box $tiles { expr {[$box yCenter] < $middle ? [$box yMax] : [continue]} }]
    set north [lmap box $tiles { expr {[$box yCenter] > $middle ? [$box yMin] : [continue]} }]
    if {[llength $south] && [llength $north]} {
        set spine [list [tcl::mathfunc::min {*}[lmap box $tiles { $box xMin }]] [tcl::mathfunc::max {*}$south] \
            [tcl::mathfunc::max {*}[lmap box $tiles { $box xMax }]] [tcl::mathfunc::min {*}$north]]
    }
}

proc scan_hop_group {sink} {
    if {![llength $::spine]} { return "scan hops" }
    lassign $::spine x0 y0 x1 y1
    set box [[$sink getInst] getBBox]
    set inside [expr {[$box xCenter] >= $x0 && [$box xCenter] <= $x1 && [$box yCenter] >= $y0 && [$box yCenter] <= $y1}]
    expr {$inside ? "scan hops in the spine" : "scan hops elsewhere"}
}

proc matches {name patterns} {
    foreach item $patterns {
        if {[string match $item $name]} { return 1 }
    }
    return 0
}

# One group for each sink, and for the chain the first of its sinks' groups in this order.
# A chain that also pads a functional path is counted there, ahead of its scan hop.
proc classify {source sink endpoints} {
    lassign $source kind name driver
    set reached [lsort -unique [lmap term $endpoints { endpoint_kind $term }]]
    set direct [endpoint_kind $sink]
    if {"memory" in $reached} { return "memory inputs" }
    if {"tile" in $reached} { return "tile inputs" }
    if {$kind eq "port"} {
        if {[regexp "^$::scan_in_port\\\[" $name] && $direct eq "SI"} { return "scan_in to first flop" }
        foreach {group patterns} $::port_groups {
            if {[matches $name $patterns]} { return $group }
        }
        return other
    }
    if {$direct eq "SI"} {
        return [expr {$kind eq "register" ? [scan_hop_group $sink] : "other"}]
    }
    if {"D" ni $reached} { return other }
    if {$kind eq "tile"} { return "tile outputs" }
    if {$kind eq "register"} {
        set data [[$driver getInst] findITerm D]
        if {$data ne "NULL" && [$data getNet] ne "NULL" && [llength [drivers_of [$data getNet]]] == 1} {
            lassign [source_of [lindex [drivers_of [$data getNet]] 0]] before port
            foreach {group patterns} $::second_stages {
                if {$before eq "port" && [matches $port $patterns]} { return $group }
            }
        }
    }
    return "register to register"
}

set scan_hop_groups [expr {[llength $spine] ? {"scan hops in the spine" "scan hops elsewhere"} : {"scan hops"}}]
set priority [list "memory inputs" "tile inputs" {*}[dict keys $port_groups] {*}[dict keys $second_stages] "tile outputs" \
    "register to register" "scan_in to first flop" {*}$scan_hop_groups other]
dict for {name chain} $chains {
    set source [source_of [dict get $chain driver]]
    set endpoints {}
    set groups {}
    foreach sink [dict get $chain sinks] {
        set reached [endpoints_of $sink]
        lappend endpoints {*}$reached
        lappend groups [classify $source $sink $reached]
    }
    set groups [lsort -unique $groups]
    dict set chain source $source
    dict set chain endpoints $endpoints
    dict set chain gate [expr {"logic" in [lmap term [dict get $chain sinks] { endpoint_kind $term }]}]
    dict set chain mixed [expr {[llength $groups] > 1}]
    dict set chain group [lindex [lsort -integer -index 0 [lmap group $groups { list [lsearch -exact $priority $group] $group }]] 0 1]
    dict set chains $name $chain
}
if {[llength $faults]} finish

set order [dict keys $port_groups]
lappend order {*}[dict keys $second_stages] "scan_in to first flop"
lappend order {*}$scan_hop_groups
if {[llength $macros]} { lappend order "memory inputs" }
if {[llength $hard_blocks]} { lappend order "tile inputs" "tile outputs" }
lappend order "register to register" other
dict for {name chain} $chains {
    if {[dict get $chain group] ni $order} { set order [linsert $order end-1 [dict get $chain group]] }
}

# census
set area_of {}
set census {}
foreach group $order { dict set census $group {chains 0 cells 0 gate 0 mixed 0 area 0.0 masters {}} }
dict for {name chain} $chains {
    set row [dict get $census [dict get $chain group]]
    dict incr row chains
    dict incr row gate [dict get $chain gate]
    dict incr row mixed [dict get $chain mixed]
    foreach member [dict get $chain cells] {
        set master [[dict get $cells $member] getMaster]
        set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        dict set area_of [$master getName] $size
        dict incr row cells
        dict set row area [expr {[dict get $row area] + $size}]
        dict update row masters masters { dict incr masters [$master getName] }
    }
    dict set census [dict get $chain group] $row
}

# The nets of every chain, from its driver to its sinks, must carry parasitics.
dict for {name chain} $chains {
    foreach term [concat [list [dict get $chain driver]] [lmap member [dict get $chain cells] { dict get $output_of $member }]] {
        if {[dict exists $unannotated [term_name $term]]} { fault "[term_name $term] in the chain of $name has no parasitics in $spef" }
    }
}
if {[llength $faults]} finish

# timing
proc number {value} {
    expr {[string is double -strict $value] && abs($value) < 1e6 ? $value : ""}
}
proc sta_pin {term} { sta::db_to_sta_pin $term }
proc clock_arrival {pin} {
    set early [number [get_property $pin arrival_min_rise]]
    set late [number [get_property $pin arrival_max_rise]]
    expr {$early eq "" || $late eq "" ? "" : ($early + $late) / 2}
}
proc spread {values} {
    list [llength $values] [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]
}

# clock arrival at the capture registers, against the mean arrival that the port delays use
set figures [dict create database $database dated [file mtime $database] spef $spef sdc $sdc \
    chains [dict size $chains] groups [dict map {group row} $census { dict get $row chains }]]
if {$mode eq "func"} {
    foreach clock [all_clocks] {
        set clock_name [get_full_name $clock]
        set reference [lindex [at_mean_arrival $clock_name] end]
        dict set figures reference $clock_name [list [mean_clock_arrival $clock_name] [get_full_name $reference] [clock_arrival $reference]]
    }
    set captured {}
    dict for {name chain} $chains {
        foreach term [dict get $chain endpoints] {
            if {[$term getTypeName] eq "dbBTerm"} continue
            set kind [dict get {D registers SI registers register "clock gates" memory memories tile tiles} [endpoint_kind $term]]
            dict set captured [dict get $chain group] $kind [[$term getInst] getName] [$term getInst]
        }
    }
    dict for {group kinds} $captured {
        dict for {kind instances} $kinds {
            set times {}
            set unclocked 0
            dict for {inst_name inst} $instances {
                set clock_terms [lmap term [$inst getITerms] { expr {[[$term getMTerm] getSigType] eq "CLOCK" ? $term : [continue]} }]
                set pin [expr {[llength $clock_terms] == 1 ? [sta_pin [lindex $clock_terms 0]] : ""}]
                set clock_names [expr {$pin eq "" ? {} : [lmap clock [get_property $pin clocks] { get_full_name $clock }]}]
                if {[llength $clock_names] != 1} {
                    incr unclocked
                    continue
                }
                set time [clock_arrival $pin]
                if {$time eq ""} { fault "[get_full_name $pin]: no clock arrival" } else { dict lappend times [lindex $clock_names 0] $time }
            }
            dict for {clock_name values} $times {
                dict set figures arrival $group "$clock_name $kind" [spread $values]
            }
            if {$unclocked} { dict set figures arrival $group "none $kind" [list $unclocked] }
        }
    }
}

# padding bought by the cells, from the first cell's input to each sink, the smaller of
# rise and fall
if {$final} {
    dict for {name chain} $chains {
        set start [sta_pin [dict get $input_of $name]]
        set delays {}
        foreach sink [dict get $chain sinks] {
            set end [sta_pin $sink]
            set edges {}
            foreach edge {rise fall} {
                set from [number [get_property $start arrival_min_$edge]]
                set to [number [get_property $end arrival_min_$edge]]
                if {$from ne "" && $to ne ""} { lappend edges [expr {$to - $from}] }
            }
            if {[llength $edges]} { lappend delays [tcl::mathfunc::min {*}$edges] }
        }
        dict set chains $name padding [expr {[llength $delays] ? [tcl::mathfunc::max {*}$delays] : ""}]
    }
}

# worst hold slack at the endpoints of each group
set scan_groups [lsearch -all -inline -glob $order scan*]
dict for {name chain} $chains {
    set group [dict get $chain group]
    if {$mode eq "shift" && $group ni $scan_groups} continue
    set worst ""
    foreach term [dict get $chain endpoints] {
        set slack [number [get_property [sta_pin $term] slack_min]]
        if {$slack ne "" && ($worst eq "" || $slack < $worst)} { set worst $slack }
    }
    dict set chains $name slack_$mode $worst
    if {$worst ne "" && (![dict exists $figures slack $group] || $worst < [dict get $figures slack $group])} {
        dict set figures slack $group $worst
    }
}

if {!$final} {
    if {![llength $faults]} {
        set file [open $part w]
        puts $file $figures
        close $file
    }
    finish
}

# merge the slow corner and the shift mode
set parts [dict create FF,func $figures]
foreach {other_corner other_mode} {SS func FF shift} {
    set file_name [part_file $other_corner $other_mode]
    if {![file exists $file_name]} {
        fault "$file_name not found: run the session at $other_corner in mode $other_mode first"
        continue
    }
    set file [open $file_name]
    set other [read $file]
    close $file
    foreach key {database dated chains groups} {
        if {[dict get $other $key] ne [dict get $figures $key]} { fault "$file_name: $key differs from this session's" }
    }
    dict set parts $other_corner,$other_mode $other
}

# report
proc value {text} { expr {$text eq "" ? "-" : [format %.1f $text]} }
set out [open $report w]
puts $out "Hold-repair cells of $level, written by scripts/hold_census.tcl (make hold-census), each corner and mode in a session of its own."
puts $out "Database: $database."
foreach key {SS,func FF,func FF,shift} {
    if {[dict exists $parts $key]} { puts $out "[string map {, { }} $key]: parasitics [dict get $parts $key spef], constraints [dict get $parts $key sdc]." }
}
puts $out "Cells are the instances named $pattern. At FF $unannotated_count drivers have no parasitics, none of them in a chain."

puts $out "\nChains by group\n"
puts $out "A chain is a hold cell whose driver is no hold cell, with every hold cell behind it, and its sinks are the first pins"
puts $out "past them. The source is the driver followed back through buffers and inverters. A sink on a gate is grouped by the"
puts $out "registers, memories and tiles that the gate reaches; Gate counts these chains. Mixed counts the chains whose sinks"
puts $out "fall in more than one group, each of which is counted once, in the first of memory inputs, tile inputs, the port"
puts $out "groups, register to register, then the scan groups. Area is that of the cells' masters.\n"
puts $out [format "%-38s %7s %7s %6s %6s %10s  %s" Group Chains Cells Gate Mixed "Area (um2)" Masters]
set totals {chains 0 cells 0 gate 0 mixed 0 area 0.0}
set all_masters {}
foreach group $order {
    set row [dict get $census $group]
    puts $out [format "%-38s %7d %7d %6d %6d %10.2f  %s" $group [dict get $row chains] [dict get $row cells] [dict get $row gate] \
        [dict get $row mixed] [dict get $row area] \
        [join [lmap {master count} [lsort -stride 2 -index 0 [dict get $row masters]] { format "%s %d" [regsub {_ASAP7_75t} $master {}] $count }] {, }]]
    foreach key {chains cells gate mixed} { dict incr totals $key [dict get $row $key] }
    dict set totals area [expr {[dict get $totals area] + [dict get $row area]}]
    dict for {master count} [dict get $row masters] { dict incr all_masters $master $count }
}
puts $out [format "%-38s %7d %7d %6d %6d %10.2f" Total [dict get $totals chains] [dict get $totals cells] [dict get $totals gate] \
    [dict get $totals mixed] [dict get $totals area]]

puts $out "\nMasters\n"
puts $out [format "%-24s %7s %10s" Master Cells "Area (um2)"]
foreach {master count} [lsort -stride 2 -index 0 $all_masters] {
    puts $out [format "%-24s %7d %10.2f" $master $count [expr {$count * [dict get $area_of $master]}]]
}

puts $out "\nPadding at FF (ps)\n"
puts $out "The padding of a chain is the early arrival at its sink less that at its first cell's input, the smaller of rise and"
puts $out "fall. Measured counts the chains with an arrival at both pins.\n"
puts $out [format "%-38s %7s %9s %9s %7s %7s" Group Chains Measured Sum Mean Max]
foreach group $order {
    set values {}
    dict for {name chain} $chains {
        if {[dict get $chain group] eq $group && [dict get $chain padding] ne ""} { lappend values [dict get $chain padding] }
    }
    if {[llength $values]} {
        lassign [spread $values] count low mean high
        puts $out [format "%-38s %7d %9d %9.1f %7.1f %7.1f" $group [dict get $census $group chains] $count [tcl::mathop::+ {*}$values] $mean $high]
    } else {
        puts $out [format "%-38s %7d %9d %9s %7s %7s" $group [dict get $census $group chains] 0 - - -]
    }
}

foreach key {SS,func FF,func} {
    if {![dict exists $parts $key]} continue
    set figures_of [dict get $parts $key]
    puts $out "\nClock arrival at the capture registers, [lindex [split $key ,] 0] (ps)\n"
    puts $out "Arrival is midway between the early and late rising edge at the clock pin of each instance that owns an endpoint"
    puts $out "of the group's chains, propagated. The reference is the mean arrival at the registers of the clock (mean_clock_arrival),"
    puts $out "from which the port delays count. A tile's arrival is that at its clock pin, ahead of the tile's own tree.\n"
    dict for {clock_name reference} [dict get $figures_of reference] {
        lassign $reference mean pin time
        puts $out [format "Reference of %s: %.1f ps, reference pin %s at %s ps" $clock_name $mean $pin [value $time]]
    }
    puts $out ""
    puts $out [format "%-38s %-22s %6s %7s %7s %7s %8s %8s %8s" Group Capture Count Min Mean Max "Min-ref" "Mean-ref" "Max-ref"]
    foreach group $order {
        if {![dict exists $figures_of arrival $group]} continue
        dict for {capture row} [dict get $figures_of arrival $group] {
            lassign $row count low mean high
            lassign $capture clock_name
            if {$clock_name eq "none"} {
                puts $out [format "%-38s %-22s %6d" $group $capture $count]
                continue
            }
            set reference [lindex [dict get $figures_of reference $clock_name] 0]
            puts $out [format "%-38s %-22s %6d %7.1f %7.1f %7.1f %8.1f %8.1f %8.1f" $group $capture $count $low $mean $high \
                [expr {$low - $reference}] [expr {$mean - $reference}] [expr {$high - $reference}]]
        }
    }
}

puts $out "\nWorst hold slack at FF (ps)\n"
puts $out "The worst slack at the endpoints of the group's chains, in the mode's own constraints; shift is timed for the scan"
puts $out "groups only. A dash is a group without a timed endpoint.\n"
puts $out [format "%-38s %9s %9s" Group func shift]
foreach group $order {
    set shift [expr {[dict exists $parts FF,shift] && [dict exists $parts FF,shift slack $group] ? [dict get $parts FF,shift slack $group] : ""}]
    set func [expr {[dict exists $figures slack $group] ? [dict get $figures slack $group] : ""}]
    puts $out [format "%-38s %9s %9s" $group [value $func] [expr {$group in $scan_groups ? [value $shift] : ""}]]
}

set others [dict filter $chains script {name chain} { expr {[dict get $chain group] eq "other"} }]
if {[dict size $others]} {
    puts $out "\nOther chains\n"
    dict for {name chain} $others {
        puts $out "$name, from [join [lrange [dict get $chain source] 0 1] " "] to [join [lmap term [dict get $chain sinks] { term_name $term }] ", "]:"
        puts $out "    [dict get $chain cells]"
    }
}
close $out

# one line a chain
set file [open $out_dir/$level.chains.tsv w]
puts $file [join {group first cells source sinks endpoints padding slack_func} \t]
dict for {name chain} $chains {
    puts $file [join [list [dict get $chain group] $name [dict get $chain cells] [join [lrange [dict get $chain source] 0 1] " "] \
        [lmap term [dict get $chain sinks] { term_name $term }] [llength [dict get $chain endpoints]] \
        [value [dict get $chain padding]] [value [dict get $chain slack_func]]] \t]
}
close $file

finish
