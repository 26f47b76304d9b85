set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source flow/lib/pins.tcl

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found [$inst getName] }
    }
    lsort -dictionary $found
}

proc snap {value step} { expr {floor($value / $step + 1e-6) * $step} }

proc size_of {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# outline
# West to east: the strip with the observation pins and the feeder, two rows of four
# tiles with the spine between them, and the east region with the memories. The core is
# the whole die, so the tiles stand flush with the north and south edges.
lassign [size_of adccal_tile] tile_width tile_height
set array_width [expr {4 * $tile_width + 3 * $tile_channel}]
set die_width [snap [expr {$west_strip + $array_width + $east_region + 0.053}] 0.054]
set die_height [expr {2 * $tile_height + $spine_height}]
puts [format "floorplan: tile %.3f x %.3f um, die %.3f x %.3f um, aspect %.2f" \
    $tile_width $tile_height $die_width $die_height [expr {$die_width / $die_height}]]

initialize_floorplan -site $kit_site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]
source $kit_dir/openRoad/make_tracks.tcl

# tiles
# Column j holds tile 2j in the south row, R0, and tile 2j+1 in the north row, MX, so that
# every tile's pins face the spine and the column serves the slices of capture macro j.
set array_x $west_strip
foreach name [instances_of adccal_tile] {
    regexp {(\d+)$} $name -> index
    set x [snap [expr {$array_x + ($index / 2) * ($tile_width + $tile_channel)}] 0.054]
    if {$index % 2} {
        place_macro -macro_name $name -location [list $x [expr {$die_height - $tile_height}]] -orientation MX
    } else {
        place_macro -macro_name $name -location [list $x 0] -orientation R0
    }
}

# memories
# The capture macros stand in two pairs in the north half of the east region, the west one
# of each pair MY and the east one R0, so that their pins face a shared channel. The banks
# stand in a row on the south edge under the first three capture columns, bank 0 and bank 1
# sharing a channel and bank 2 turning its pins east to the logic.
lassign [size_of fakeram_256x128] memory_width capture_height
set east_x [expr {$array_x + $array_width}]
set pair_step [expr {$memory_width + 2 * $macro_halo + $capture_channel}]
set columns [list [expr {$east_x + $macro_halo}]]
lappend columns [expr {[lindex $columns 0] + $pair_step}]
lappend columns [expr {[lindex $columns 1] + $memory_width + 2 * $macro_halo}]
lappend columns [expr {[lindex $columns 2] + $pair_step}]

set capture_y [snap [expr {$die_height - $macro_halo - $capture_height}] 0.27]
foreach name [instances_of fakeram_256x128] x $columns orientation {MY R0 MY R0} {
    place_macro -macro_name $name -location [list [snap $x 0.054] $capture_y] -orientation $orientation
}
foreach name [instances_of fakeram_256x64] x [lrange $columns 0 2] orientation {MY R0 MY} {
    place_macro -macro_name $name -location [list [snap $x 0.054] [snap $macro_halo 0.27]] -orientation $orientation
}

# taps
# Rows keep the macro halo. What is left of a row in a 6 um tile channel is narrower than
# row_min_width and goes, so the channels stay plain wire, while the wider capture channels
# keep their rows for read registers and hold buffers.
tapcell -distance 25 -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name top -voltage_domains CORE -pins $power_pin_layer
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 2.16
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 12.5 -offset 3.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 12.5 -offset 3.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# The tiles' supply pins are on M6, and the mesh reaches them from M8.
define_pdn_grid -name tiles -macro -cells adccal_tile -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M6 M8} -cut_pitch 0.078

# The memories' supply stripes run on M4 across their width, under M5 straps.
define_pdn_grid -name memories -macro -cells {fakeram_256x64 fakeram_256x128} -voltage_domains CORE \
    -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
pdngen

# pins
# Observation pins along the whole west edge, slice 0 to the south, each slice's decision
# beside its sample, alternately on M4 and M6.
set observation {}
for {set slice 0} {$slice < 64} {incr slice} {
    if {$slice == 32} { lappend observation obs_valid }
    lappend observation "obs_decision\[[expr {2 * $slice}]\]" "obs_decision\[[expr {2 * $slice + 1}]\]"
    for {set bit 0} {$bit < 8} {incr bit} { lappend observation "obs_sample\[[expr {8 * $slice + $bit}]\]" }
}
set lower {}
set upper {}
foreach name $observation index [lsearch -all $observation *] {
    if {$index % 2} { lappend upper $name } else { lappend lower $name }
}
place_pins_along $lower [lindex $pin_layers_across 0] west 0.5 [expr {$die_height - 0.5}]
place_pins_along $upper [lindex $pin_layers_across 1] west 0.5 [expr {$die_height - 0.5}]

# The pass-through bus crosses on M7, in at the north edge over the north row and out at
# the south edge over the south row, bit i straight below bit i.
proc bus_bits {pattern} {
    set bits [lsort -integer [lmap port [get_ports $pattern] { regexp -inline {\d+} [get_name $port] }]]
    lmap bit $bits { format "%s\[%d\]" [string trimright $pattern *] $bit }
}
set pass_in [bus_bits pass_in*]
set array_middle [expr {$array_x + $array_width / 2}]
set half_span [expr {[llength $pass_in] * $pass_pin_pitch / 2}]
place_pins_along $pass_in $pin_layer_over_tiles north [expr {$array_middle - $half_span}] [expr {$array_middle + $half_span}]
foreach name [bus_bits pass_out*] twin $pass_in {
    set box [lindex [[lindex [[$block findBTerm $twin] getBPins] 0] getBoxes] 0]
    place_pin -pin_name $name -layer $pin_layer_over_tiles \
        -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] 0] \
        -pin_size [list [expr {double([$box dx]) / $dbu}] [expr {double([$box dy]) / $dbu}]] \
        -force_to_die_boundary
}

# Clock, core reset and scan enable in the middle channel of the array, each tile's scan
# chains below its column, between the pass-through pins, and the top's own chains below
# the east region.
set channel_middle [expr {$array_x + 2 * $tile_width + 1.5 * $tile_channel}]
place_pins_along [list clk rst_n $scan_enable_port] $pin_layer_between_tiles south \
    [expr {$channel_middle - 1.5}] [expr {$channel_middle + 1.5}]
foreach name [instances_of adccal_tile] {
    regexp {(\d+)$} $name -> index
    set names {}
    for {set chain 0} {$chain < $tile_scan_chains} {incr chain} {
        set bit [expr {$scan_chains + $tile_scan_chains * $index + $chain}]
        lappend names "$scan_in_port\[$bit\]" "$scan_out_port\[$bit\]"
    }
    set from [expr {$array_x + ($index / 2) * ($tile_width + $tile_channel) + ($index % 2) * $tile_width / 2}]
    place_pins_along $names $pin_layer_over_tiles south [expr {$from + 1}] [expr {$from + $tile_width / 2 - 1}]
}
set names {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend names "$scan_in_port\[$chain\]" "$scan_out_port\[$chain\]"
}
place_pins_along $names $pin_layer_between_tiles south [expr {$east_x + 1}] [expr {$die_width - 1}]

# Trim port, AXI slave, interrupt and the AXI clock and reset on the east edge, in the
# south half beside the AXI and sequencer logic.
set east_top [expr {$capture_y - $macro_halo}]
set east [concat axi_clk axi_rst_n [lsort -dictionary [lmap port [get_ports s_axi_*] { get_name $port }]] irq \
    [lsort -dictionary [lmap port [get_ports trim_*] { get_name $port }]]]
set lower {}
set upper {}
foreach name $east index [lsearch -all $east *] {
    if {$index % 2} { lappend upper $name } else { lappend lower $name }
}
place_pins_along $lower [lindex $pin_layers_across 0] east 0.5 $east_top
place_pins_along $upper [lindex $pin_layers_across 1] east 0.5 $east_top
