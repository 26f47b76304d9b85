set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
source flow/lib/pins.tcl

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found [$inst getName] }
    }
    lsort -dictionary $found
}

proc gcd {a b} { expr {$b == 0 ? $a : [gcd $b [expr {$a % $b}]]} }
proc snap {value step} { expr {round(floor($value / $step + 1e-6)) * $step} }
proc snap_up {value step} { expr {round(ceil($value / $step - 1e-6)) * $step} }

proc size_of {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

proc pin_count {master_name pattern} {
    set count 0
    foreach mterm [[[ord::get_db] findMaster $master_name] getMTerms] {
        if {[string match $pattern [$mterm getName]]} { incr count }
    }
    return $count
}

# spine height
# Tiles block M1 to M6 and M7 runs north-south, so every east-west net of the top runs in
# the spine. At the west end each tile's own copy of the beat leaves the feeder, at the east
# end the captured samples and the tiles' drain ports arrive, and the window, counter and
# settings nets pass both. Half of the horizontal tracks go to these nets, the rest to rails,
# straps, pin access and detours.
set tiles [llength [instances_of adccal_tile]]
set west_nets [expr {$tiles * ([pin_count adccal_tile beat_*] + 1) + $spine_other_nets}]
set east_nets [expr {[llength [get_ports obs_sample*]] + $tiles * [pin_count adccal_tile drain_*] + $spine_other_nets}]
set tracks_per_um 0.0
foreach layer_name $spine_layers {
    set tracks_per_um [expr {$tracks_per_um + double($dbu) / [[$tech findLayer $layer_name] getPitch]}]
}
set spine_nets [expr {max($west_nets, $east_nets)}]
set spine_height [snap_up [expr {$spine_nets / ($spine_track_share * $tracks_per_um)}] 0.54]
puts [format "floorplan: spine nets %d at the west end and %d at the east end, %.1f tracks per um, height %.2f um" \
    $west_nets $east_nets $tracks_per_um $spine_height]

# outline
# West to east: the strip with the observation pins and the feeder, two rows of four tiles
# with the spine between them, and the east region with the memories. The core is the whole
# die, so the tiles stand flush with the north and south edges.
lassign [size_of adccal_tile] tile_width tile_height
set columns [expr {($tiles + 1) / 2}]

# Tiles stand on the common grid of the sites and of the tiles' pin layer, so that their
# pins lie on the top's tracks, where the router can reach them.
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $kit_site]
    if {$site ne "NULL"} break
}
set site_width [$site getWidth]
set tile_pin_pitch [[$tech findLayer $tile_pin_layer] getPitch]
set tile_grid [expr {double($site_width * $tile_pin_pitch / [gcd $site_width $tile_pin_pitch]) / $dbu}]
set column_pitch [snap_up [expr {$tile_width + $tile_channel}] $tile_grid]
set array_x [snap_up $west_strip $tile_grid]
set array_width [expr {($columns - 1) * $column_pitch + $tile_width}]
set die_width [snap_up [expr {$array_x + $array_width + $east_region}] 0.054]
set die_height [expr {2 * $tile_height + $spine_height}]
puts [format "floorplan: tile %.3f x %.3f um, array %.2f um, die %.3f x %.3f um, aspect %.2f" \
    $tile_width $tile_height $array_width $die_width $die_height [expr {$die_width / $die_height}]]

initialize_floorplan -site $kit_site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]
source $kit_dir/openRoad/make_tracks.tcl

# tiles
# Column j holds tile 2j in the south row, R0, and tile 2j+1 in the north row, MX, so that
# every tile's pins face the spine and the column serves the slices of capture macro j.
foreach name [instances_of adccal_tile] {
    regexp {(\d+)$} $name -> index
    set x [expr {$array_x + ($index / 2) * $column_pitch}]
    if {$index % 2} {
        place_macro -macro_name $name -location [list $x [expr {$die_height - $tile_height}]] -orientation MX -exact
    } else {
        place_macro -macro_name $name -location [list $x 0] -orientation R0 -exact
    }
}

# tile channels
# The channels between the tiles of a row carry wires only, so no cell may stand in them.
for {set column 1} {$column < $columns} {incr column} {
    set west [expr {$array_x + ($column - 1) * $column_pitch + $tile_width}]
    set east [expr {$array_x + $column * $column_pitch}]
    create_blockage -region [list $west 0 $east $tile_height]
    create_blockage -region [list $west [expr {$die_height - $tile_height}] $east $die_height]
}

# memories
# The capture macros stand in two pairs in the north half of the east region, a channel
# away from the array, so that the spine's nets can turn north and south before them and
# need not all cross the first macro on M6. The west macro of each pair is MY and the east
# one R0, so that their pins face a shared channel. The banks stand in a row under the first
# three capture columns, bank 0 and bank 1 sharing a channel and bank 2 turning its pins east
# to the logic. The row is centred on a row of VSS bumps: on the south edge, 27 um from it,
# bank 1 held the block's worst drop.
lassign [size_of fakeram_256x128] memory_width capture_height
set east_x [expr {$array_x + $array_width}]
set pair_step [expr {$memory_width + 2 * $macro_halo + $capture_channel}]
set memory_columns [list [expr {$east_x + $memory_channel + $macro_halo}]]
lappend memory_columns [expr {[lindex $memory_columns 0] + $pair_step}]
lappend memory_columns [expr {[lindex $memory_columns 1] + $memory_width + 2 * $macro_halo}]
lappend memory_columns [expr {[lindex $memory_columns 2] + $pair_step}]

# Each macro stands on the common grid of the rows and of its pin layer, so that its pins
# lie on the top's tracks.
set site_height [$site getHeight]
set memory_pin_pitch [[$tech findLayer $memory_pin_layer] getPitch]
set memory_grid [expr {double($site_height * $memory_pin_pitch / [gcd $site_height $memory_pin_pitch]) / $dbu}]
set capture_y [snap [expr {$die_height - $macro_halo - $capture_height}] $memory_grid]
foreach name [instances_of fakeram_256x128] x $memory_columns orientation {MY R0 MY R0} {
    place_macro -macro_name $name -location [list [snap $x 0.054] $capture_y] -orientation $orientation -exact
}
lassign [size_of fakeram_256x64] - bank_height
set bank_y [snap [expr {$bank_feed_y - $bank_height / 2}] $memory_grid]
foreach name [instances_of fakeram_256x64] x [lrange $memory_columns 0 2] orientation {MY R0 MY} {
    place_macro -macro_name $name -location [list [snap $x 0.054] $bank_y] -orientation $orientation -exact
}

# memory halos
foreach name [concat [instances_of fakeram_256x128] [instances_of fakeram_256x64]] {
    set box [[$block findInst $name] getBBox]
    create_blockage -region [list \
        [expr {max(0.0, double([$box xMin]) / $dbu - $macro_halo)}] \
        [expr {max(0.0, double([$box yMin]) / $dbu - $macro_halo)}] \
        [expr {min($die_width, double([$box xMax]) / $dbu + $macro_halo)}] \
        [expr {min($die_height, double([$box yMax]) / $dbu + $macro_halo)}]]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# taps
# Rows keep the macro halo. What is left of a row in a tile channel is narrower than
# row_min_width and goes, while the wider capture and bank channels keep their rows for the
# read registers and the hold buffers of the macro inputs.
tapcell -distance 25 -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# power grid
# M5 and M6 strap the top's rows and cross the memories' M4 supply stripes. M7 straps cross
# both the top's M6 straps and the tiles' M6 supply pins, which run east-west like M8, and
# carry them to the M8 and M9 mesh.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 2.16
add_pdn_stripe -grid top -layer M7 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 5.4
# The bumps may land anywhere on the M9 straps, so M8 and M9 run to the die's edges, where
# the grid would otherwise stop them at their last crossing. The deck allows straps of 2 um
# at most there, so the mesh gets its metal from a pitch of 6.25 um, an eighth of the bump
# step, which keeps every bump on a strap of its own rail.
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.125 -pitch 6.25 -offset 3.0 -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.125 -pitch 6.25 -offset 3.0 -extend_to_boundary
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $v6_cut_pitch
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $v8_cut_pitch

define_pdn_grid -name tiles -macro -cells adccal_tile -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch $v6_cut_pitch

define_pdn_grid -name memories -macro -cells {fakeram_256x64 fakeram_256x128} -voltage_domains CORE \
    -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid memories -layers {M4 M5}
pdngen

# supply pins
# The block is fed on M9 alone, so every M9 strap is a pin, clipped to the die, and no
# other shape is.
set die [$block getDieArea]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
        $bterm setIoType INOUT
        $bterm setSigType [$net getSigType]
    }
    foreach pin [$bterm getBPins] { odb::dbBPin_destroy $pin }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $power_pin_layer} continue
            set pin [odb::dbBPin_create $bterm]
            odb::dbBox_create $pin [$box getTechLayer] \
                [expr {max([$box xMin], [$die xMin])}] [expr {max([$box yMin], [$die yMin])}] \
                [expr {min([$box xMax], [$die xMax])}] [expr {min([$box yMax], [$die yMax])}]
            $pin setPlacementStatus FIRM
        }
    }
}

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

# Clock, core reset and scan enable in the middle channel of the array, and the top's own
# chains below the east region. Each tile's scan pin gets a pin on the south edge straight
# below it, between the pass-through pins, so that its wire runs north on M7 over the south
# row and turns only at the tile.
set channel_middle [expr {$array_x + $columns / 2 * $column_pitch - $tile_channel / 2}]
place_pins_along [list clk rst_n $scan_enable_port] $pin_layer_between_tiles south \
    [expr {$channel_middle - 1.5}] [expr {$channel_middle + 1.5}]
foreach name [instances_of adccal_tile] {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {$net eq "NULL" || !([string match $scan_in_port* $pin] || [string match $scan_out_port* $pin])} continue
        set port [lindex [$net getBTerms] 0]
        if {$port eq ""} { error "floorplan: [$iterm getName] is not wired to a port" }
        set x [expr {double([[$iterm getBBox] xCenter]) / $dbu}]
        place_pins_along [list [$port getName]] $pin_layer_over_tiles south [expr {$x - 3}] [expr {$x + 3}]
    }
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

# Nets of the pins over the tiles get no buffers. None could stand above a tile, so repair
# would put them beside the array, far off the straight M7 wire.
set unbuffered_nets {}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] eq $pin_layer_over_tiles} { lappend unbuffered_nets [[$bterm getNet] getName] }
        }
    }
}
set unbuffered_nets [lsort -unique $unbuffered_nets]

# spare clusters
# The control logic stands in the east region around the bank row, which is centred on a
# VSS bump row: the LMS sequencer and the register unit south of the banks and east of them,
# the drain and the capture read between the banks and the capture macros, with the AXI
# slave and the reset synchronizers east of the banks, and the feeder in the west strip.
# Three clusters stand south of the banks and three north of them, one east of the banks
# beside the AXI pins, one at the east end of the spine beside the capture control, and two
# in the west strip beside the feeder.
set field_west $die_width
set field_north $die_height
set banks_south $die_height
set banks_north 0.0
set banks_east 0.0
foreach name [concat [instances_of fakeram_256x128] [instances_of fakeram_256x64]] {
    set box [[$block findInst $name] getBBox]
    set field_west [expr {min($field_west, double([$box xMin]) / $dbu - $macro_halo)}]
    if {[[[$block findInst $name] getMaster] getName] eq "fakeram_256x64"} {
        set banks_south [expr {min($banks_south, double([$box yMin]) / $dbu - $macro_halo)}]
        set banks_north [expr {max($banks_north, double([$box yMax]) / $dbu + $macro_halo)}]
        set banks_east [expr {max($banks_east, double([$box xMax]) / $dbu + $macro_halo)}]
    } else {
        set field_north [expr {min($field_north, double([$box yMin]) / $dbu - $macro_halo)}]
    }
}
set spare_clusters {}
foreach y [list [expr {$banks_south / 2}] [expr {($banks_north + $field_north) / 2}]] {
    foreach column {1 3 5} {
        lappend spare_clusters [list c[llength $spare_clusters] \
            [expr {$field_west + $column * ($die_width - $field_west) / 6}] $y]
    }
}
lappend spare_clusters [list c6 [expr {($banks_east + $die_width) / 2}] [expr {($banks_south + $banks_north) / 2}]]
lappend spare_clusters [list c7 [expr {$east_x - 15.0}] [expr {$die_height / 2}]]
lappend spare_clusters [list c8 [expr {$array_x / 2}] [expr {$die_height / 3}]]
lappend spare_clusters [list c9 [expr {$array_x / 2}] [expr {2 * $die_height / 3}]]
