set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# core size
# The cell area counts the flops as the scan twins that come in next.
set area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^([A-Za-z0-9]+)_ASAP7_75t_([A-Z]+)$} [$master getName] -> base vt]
        && [dict exists $kit_scan_twins $base]} {
        set master [[ord::get_db] findMaster [dict get $kit_scan_twins $base]_ASAP7_75t_$vt]
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {min($die_height - 2 * $core_margin, floor($area / $utilization / $core_width / 0.54 + 1e-6) * 0.54)}]
puts [format "floorplan: cells %.1f um2, core %.3f x %.3f um (%.1f%% of it), die %.3f x %.3f um" \
    $area $core_width $core_height [expr {100 * $area / ($core_width * $core_height)}] $die_width $die_height]
if {$area / ($core_width * $core_height) > $utilization + 0.02} {
    error [format "floorplan: cells of %.1f um2 fill %.1f%% of the largest core in the die" $area [expr {100 * $area / ($core_width * $core_height)}]]
}

initialize_floorplan -site $kit_site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $kit_dir/openRoad/make_tracks.tcl

# taps
tapcell -distance 25 -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell

# power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name tile -voltage_domains CORE -pins $power_pin_layer
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 2.16
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen

# pins
# Every signal pin is on the north edge, which faces the spine in both rows. Slices run
# west to east in the order of their samples, the common controls and the clock sit in
# the middle, the drain port at the east end towards the drain controller, and each scan
# chain starts and ends at its own sixth of the edge.
set groups [expr {max([llength [get_ports beat_decision*]] / 2, [llength [get_ports beat_sample*]] / 8)}]
set data_pins {}
for {set group 0} {$group < $groups} {incr group} {
    if {$group == $groups / 2} {
        lappend data_pins beat_valid beat_restart beat_close clk scan_en
    }
    set names [list "beat_decision\[[expr {2 * $group}]\]" "beat_decision\[[expr {2 * $group + 1}]\]"]
    for {set bit 0} {$bit < 8} {incr bit} { lappend names "beat_sample\[[expr {8 * $group + $bit}]\]" }
    foreach name $names {
        if {[$block findBTerm $name] ne "NULL"} { lappend data_pins $name }
    }
}
lappend data_pins drain_en
for {set bit 0} {$bit < 6} {incr bit} { lappend data_pins "drain_sel\[$bit\]" }
for {set bit 0} {$bit < 40} {incr bit} { lappend data_pins "drain_sum\[$bit\]" }

source flow/lib/pins.tcl
# The pins keep their places whatever the core's size: each takes its share of the edge
# between the core margins of a core that fills the die.
set stripe [expr {($die_width - 2 * $core_margin) / $scan_chains}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set west [expr {$core_margin + $chain * $stripe}]
    place_pins_along [list "$scan_in_port\[$chain\]"] $pin_layer north $west [expr {$west + 2}]
    place_pins_along [list "$scan_out_port\[$chain\]"] $pin_layer north [expr {$west + $stripe - 2}] [expr {$west + $stripe}]
}
place_pins_along $data_pins $pin_layer north [expr {$core_margin + 0.5}] [expr {$die_width - $core_margin - 0.5}]

# spare clusters
# The accumulators of the eight slices fill the whole core, so the clusters stand on a
# three by three grid over it.
set core [$block getCoreArea]
set spare_clusters {}
foreach row {1 3 5} {
    foreach column {1 3 5} {
        lappend spare_clusters [list c[llength $spare_clusters] \
            [expr {double([$core xMin]) / $dbu + $column * double([$core dx]) / $dbu / 6}] \
            [expr {double([$core yMin]) / $dbu + $row * double([$core dy]) / $dbu / 6}]]
    }
}
