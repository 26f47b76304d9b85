set design adccal

# constraints
set sdc_func constraints/adccal.func.sdc
set sdc_margins {constraints/adccal.margins.sdc}

# synthesis
# Each tile is hardened on its own, so the top sees it only as a box.
set vts {L R SL}
set synthesis_effort medium
set black_boxes {adccal_tile}
set macros {fakeram_256x64 fakeram_256x128}
set hard_blocks {adccal_tile}

# floorplan
set macro_orientations {
    fakeram_256x64 {R0 MY}
    fakeram_256x128 {R0 MY}
    adccal_tile {R0 MX}
}
set west_strip 20.0
set east_region 120.0
set tile_channel 6.0
set tile_channel_max 12.0
set tile_pin_layer M5
set pin_registers_of obs_*
set pin_register_reach 20.0
set macro_halo 2.0
set memory_pin_layer M4
set memory_channel 6.0
# the VSS bump row that the banks straddle, as the integration notes give the bumps
set bank_feed_y 50.0
set capture_channel 3.06
set row_min_width 2.5
set pin_layers_across {M4 M6}
set pin_layer_over_tiles M7
set pin_layer_between_tiles M5
set pass_pin_pitch 1.024

# The global router counts a cell that holds a strap as full, so a pin there could only
# leave sideways, which the tiles block.
set pin_strap_clearance 0.6

# spine
# Besides the tiles' beat and drain nets and the captured samples, both ends of the spine
# carry the window close with its copies (60 nets), the counters and bad-decision flag (65),
# the settings to the feeder (27), the capture strobe and an allowance of 20 for clock,
# reset and scan.
set spine_other_nets 173
set spine_layers {M2 M4 M6}
set spine_track_share 0.48

# routing layers
set signal_layers M2-M7
set clock_layers M4-M7
set top_layer M7

# power grid
# The via pitches keep the cut spacing of V6 and V8 that the kit's rules ask for.
set strap_layers {M5 M6 M7 M8 M9}
set power_pin_layer M9
set v6_cut_pitch {0.34 0.08}
set v8_cut_pitch 0.114

# scan
set scan_chains 8
set tile_scan_chains 6
set scan_in_port scan_in
set scan_out_port scan_out
set scan_enable_port scan_en
set scan_chain_home east
set scan_last_excluded {_sync\.stage\\?\[0}

# Once the tree is built, each chain is regrouped by clock leaf. A hop between leaves is
# priced as this much more wire for each leaf stage up to where their clock paths meet.
set scan_restitch 1
set leaf_stage_cost 5.0

# placement
set place_density 0.5
set slvt_share_max 0.35

# clock tree
set clock_skew_max 30
set clock_sink_slew_max 60
set axi_partners {u_regs.*}
set axi_delay_cell BUFx4_ASAP7_75t_L
set axi_delay_step 20

# The scan enable tree's inverters are sized up as its buffers are: setup repair left an
# INVx1 of the tile's tree driving eleven clock-gate SE pins 29 ps past the slew limit.
set scan_enable_inverters 1

# setup slack that leakage recovery leaves on global routes: 10 ps left the tile 1.3 ps at
# sign-off
set leakage_margin 25

# hold repair, in ps beyond the constraints' own uncertainty
set hold_margin 10
set scan_hold_margin 15

# Hold cells may not take setup below this at SS. Detailed routing took up to 9 ps off the
# crossings from axi_clk into clk once repair had left them at 0.
set hold_setup_margin 15
