set kit_dir $env(FLOW_HOME)/platforms/asap7

# views
set kit_tech_lef $kit_dir/lef/asap7_tech_1x_201209.lef
set kit_rc $kit_dir/setRC.tcl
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

# cells
set kit_tap_cell TAPCELL_ASAP7_75t_R
set kit_tie_cells {TIEHIx1_ASAP7_75t_R H TIELOx1_ASAP7_75t_R L}

# DFFHQx4 and the falling-edge, set-reset and latch cells have no scan twin, and the
# x1p and xp sizes crowd M1 pins
set kit_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx*}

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
