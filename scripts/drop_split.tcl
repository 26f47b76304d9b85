proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

set signoff_script [setting SIGNOFF_TCL ""]
set out_dir [setting OUT_DIR build/drop_split]
set probes_file [setting PROBES ""]
set groups_file [setting UNIT_GROUPS ""]
set test_amps [setting TEST_AMPS 1.0]

proc fail {text} {
    puts "FAIL drop split: $text"
    exit 1
}

if {($probes_file eq "") == ($groups_file eq "")} { fail "give PROBES or UNIT_GROUPS, not both or neither" }
if {![file readable $signoff_script]} { fail "sign-off script '$signoff_script' not found" }
file mkdir $out_dir

# sign-off's inputs
# Only the script's own settings are taken. They are evaluated in a safe interpreter, so that
# none of its commands runs here and a setting that calls anything fails.
set reader [interp create -safe]
$reader eval {namespace eval ::so {}}
set channel [open $signoff_script]
set command ""
while {[gets $channel line] >= 0} {
    append command $line \n
    if {![info complete $command]} continue
    if {[regexp {^set ::so::\w+ } $command]} {
        if {[catch {$reader eval $command} error]} { fail "$signoff_script: $error" }
    }
    set command ""
}
close $channel
foreach name {odb net volts ohms sources watts} {
    if {[catch {$reader eval [list set ::so::$name]} value]} { fail "$signoff_script sets no ::so::$name" }
    set signoff($name) $value
}
interp delete $reader
set net_name $signoff(net)
set volts $signoff(volts)

# design
if {![file exists $signoff(odb)]} { fail "$signoff(odb) not found" }
read_db $signoff(odb)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set net [$block findNet $net_name]
if {$net eq "NULL"} { fail "no net $net_name in $signoff(odb)" }

# layer resistances
# No RC is read, so the solver takes each layer's resistance from the database.
dict for {layer ohms} $signoff(ohms) {
    set tech_layer [$tech findLayer $layer]
    if {$tech_layer eq "NULL"} { fail "no layer $layer in $signoff(odb)" }
    $tech_layer setResistance $ohms
}

# supplies
foreach other [$block getNets] {
    switch [$other getSigType] {
        POWER { set_pdnsim_net_voltage -net [$other getName] -voltage $volts }
        GROUND { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
    }
}

# feed points
# The solver feeds a net at every pin of it. The net's own pins therefore become plain strap,
# and sign-off's feed points the boxes of its one pin.
set strap [odb::dbSWire_create $net ROUTED]
foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            odb::dbSBox_create $strap [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        }
        odb::dbBPin_destroy $bpin
    }
}
set bterm [lindex [$net getBTerms] 0]
if {$bterm eq ""} { set bterm [odb::dbBTerm_create $net drop_split_feed] }
set feed [odb::dbBPin_create $bterm]
foreach source $signoff(sources) {
    lassign $source layer box
    set tech_layer [$tech findLayer $layer]
    if {$tech_layer eq "NULL"} { fail "feed point on unknown layer $layer" }
    odb::dbBox_create $feed $tech_layer {*}$box
}
$feed setPlacementStatus FIRM

# instances
# Sign-off names instances without the database's escapes.
foreach inst [$block getInsts] {
    set instance([string map {\\ {}} [$inst getName]]) $inst
}
set channel [open $out_dir/$net_name.watts.tsv w]
puts $channel "instance\twatts"
dict for {name watts} $signoff(watts) {
    if {![info exists instance($name)]} { fail "sign-off's $name is not in $signoff(odb)" }
    puts $channel "$name\t$watts"
}
close $channel
set channel [open $out_dir/$net_name.inputs.tsv w]
puts $channel "net\t$net_name\nvolts\t$volts\ndatabase\t$signoff(odb)\nfeed_points\t[llength $signoff(sources)]\ntest_amps\t$test_amps"
close $channel

# One solve for each load, every other instance without power. A load is a list of instance
# and watts pairs.
set loaded {}
proc solve {name load} {
    foreach inst $::loaded { psm::set_inst_power $::instance($inst) [sta::cmd_scene] 0.0 }
    set ::loaded {}
    foreach {inst watts} $load {
        if {![info exists ::instance($inst)]} { fail "no instance $inst in $::signoff(odb)" }
        psm::set_inst_power $::instance($inst) [sta::cmd_scene] $watts
        lappend ::loaded $inst
    }
    set start [clock seconds]
    analyze_power_grid -net $::net_name -voltage_file $::out_dir/$::net_name.$name.voltage.csv
    puts "solved $::net_name $name in [expr {[clock seconds] - $start}] s"
}

proc read_lines {file} {
    if {![file readable $file]} { fail "$file not found" }
    set channel [open $file]
    set lines [split [string trimright [read $channel] \n] \n]
    close $channel
    if {![llength $lines]} { fail "$file is empty" }
    return $lines
}

# reciprocity: a test current at each probe, one instance a line
if {$probes_file ne ""} {
    set index 0
    foreach probe [read_lines $probes_file] {
        solve probe$index [list $probe [expr {$test_amps * $volts}]]
        incr index
    }
}

# superposition: sign-off's power of one group at a time, its name and instances a line
if {$groups_file ne ""} {
    set index 0
    foreach line [read_lines $groups_file] {
        set load {}
        foreach inst [lrange [split $line \t] 1 end] {
            if {![dict exists $signoff(watts) $inst]} { fail "$groups_file: $inst has no power in sign-off" }
            lappend load $inst [dict get $signoff(watts) $inst]
        }
        solve group$index $load
        incr index
    }
}
puts "SOLVES DONE"
