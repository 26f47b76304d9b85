set kit_dir $env(FLOW_HOME)/platforms/asap7

# views
set kit_tech_lef $kit_dir/lef/asap7_tech_1x_201209.lef
set kit_rc $kit_dir/setRC.tcl
set kit_rc_rules $kit_dir/rcx_patterns.rules
set kit_layer_map $kit_dir/KLayout/asap7.lyt
set kit_site asap7sc7p5t

proc kit_cell_lefs {vts} {
    lmap vt $vts { format %s/lef/asap7sc7p5t_28_%s_1x_220121a.lef $::kit_dir $vt }
}

proc kit_libs {vts corner} {
    set files {}
    foreach vt $vts {
        set tag [dict get {L LVT R RVT SL SLVT} $vt]
        foreach group {AO INVBUF OA SIMPLE} date {211120 220122 211120 211120} {
            lappend files $::kit_dir/lib/NLDM/asap7sc7p5t_${group}_${tag}_${corner}_nldm_$date.lib.gz
        }
        lappend files $::kit_dir/lib/NLDM/asap7sc7p5t_SEQ_${tag}_${corner}_nldm_220123.lib
    }
    return $files
}

proc kit_macro_lef {name} { return $::kit_dir/lef/$name.lef }
proc kit_macro_lib {name} { return $::kit_dir/lib/NLDM/$name.lib }

# The platform gives M8 and M9 no resistance, and the grid's own drop analysis stops on them.
set kit_upper_layer_resistance {M8 8.4e-3 M9 8.9e-3}

proc kit_cell_gds {vts} {
    lmap vt $vts { format %s/gds/asap7sc7p5t_28_%s_220121a.gds $::kit_dir $vt }
}

# cells
set kit_tap_cell TAPCELL_ASAP7_75t_R
set kit_tie_cells {TIEHIx1_ASAP7_75t_R H TIELOx1_ASAP7_75t_R L}
set kit_port_buffer BUFx2_ASAP7_75t_R

# plain fillers, because the decaps' M1 shapes can break spacing to routed wires
proc kit_fill_cells {vts} {
    concat {*}[lmap vt $vts { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]
}

# DFFHQx4 and the falling-edge, set-reset and latch cells have no scan twin, and the
# x1p and xp sizes crowd M1 pins
set kit_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx*}

# The hold buffers fall under the xp pattern above, and hold repair frees this one alone.
set kit_hold_cell HB4xp67_ASAP7_75t_R

# scan flops come in by swap after the floorplan, never from synthesis
set kit_synthesis_dont_use [concat $kit_dont_use SDF*]

# lockup latch between the chain segments of two clocks, open while its clock is low
set kit_lockup_latch DLLx1_ASAP7_75t_R

# scan twins, plain flop to scan flop; both store QN
set kit_scan_twins {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
}

# build folder of a hardened block: its own level's, unless the setup names another
proc block_dir {name} {
    if {[info exists ::hard_block_dirs] && [dict exists $::hard_block_dirs $name]} { return [dict get $::hard_block_dirs $name] }
    return build/$name
}
