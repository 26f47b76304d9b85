foreach lib $::env(CENSUS_LIBS) { read_liberty $lib }
read_db $::env(CENSUS_ODB)

if {$::env(CENSUS_SPEF) ne ""} {
    sta::set_path_divider $::env(CENSUS_DIVIDER)
    read_spef $::env(CENSUS_SPEF)
    sta::set_path_divider /
}

set_cmd_units -time ns -capacitance pF -resistance kOhm
foreach sdc $::env(CENSUS_SDC) { source $sdc }
namespace eval ::so {}
source $::env(CENSUS_ACTIVITY)

# registers and their clock pins
set registers [dict create]
set listing [open $::env(CENSUS_REGISTERS)]
while {[gets $listing line] >= 0} {
    lassign [split $line \t] name clocks
    dict set registers $name $clocks
}
close $listing

# power as annotated
set scene [sta::cmd_scene]
set table [open $::env(CENSUS_TABLE) w]
set count 0
set found {}
foreach inst [sta::network_leaf_instances] {
    set name [string map {\\ {}} [get_full_name $inst]]
    puts $table "asis\t$name\t[join [sta::instance_power $inst $scene] \t]"
    incr count
    if {[dict exists $registers $name]} { lappend found $inst }
}
if {[llength $found] != [dict size $registers]} {
    puts "Error: [llength $found] of [dict size $registers] registers found"
    exit 1
}

# registers with their data still
# The duty stays as annotated, so that state-dependent leakage and clock-pin power keep their weights.
foreach inst $found {
    set clocks [dict get $registers [string map {\\ {}} [get_full_name $inst]]]
    foreach pin [get_pins -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [get_property $pin lib_pin_name] in $clocks} continue
        set key [string map {\\ {} / .} [get_full_name $pin]]
        if {[info exists ::so::activity($key)]} {
            set duty [lindex $::so::activity($key) 1]
        } else {
            set duty [lindex [get_property $pin activity] 1]
        }
        sta::set_power_pin_activity $pin 0 $duty
    }
}
foreach inst $found {
    set name [string map {\\ {}} [get_full_name $inst]]
    puts $table "clock\t$name\t[join [sta::instance_power $inst $scene] \t]"
}

puts $table "done\t$count\t[llength $found]"
close $table
