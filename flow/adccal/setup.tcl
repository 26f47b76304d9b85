set design adccal

# constraints
set sdc_func constraints/adccal.func.sdc

# synthesis
# Each tile is hardened on its own, so the top sees it only as a box.
set vts {L R SL}
set synthesis_effort medium
set black_boxes {adccal_tile}
set macros {fakeram_256x64 fakeram_256x128}
set hard_blocks {adccal_tile}

# floorplan
set west_strip 20.0
set east_region 120.0
set spine_height 33.48
set tile_channel 6.0
set macro_halo 2.0
set capture_channel 3.06
set row_min_width 2.5
set pin_layers_across {M4 M6}
set pin_layer_over_tiles M7
set pin_layer_between_tiles M5
set pass_pin_pitch 1.024

# routing layers
set signal_layers M2-M7
set clock_layers M4-M7
set top_layer M7

# power grid
set strap_layers {M5 M6 M8 M9}
set power_pin_layer M9

# scan
set scan_chains 8
set tile_scan_chains 6
set scan_in_port scan_in
set scan_out_port scan_out
set scan_enable_port scan_en

# placement
set place_density 0.65
set slvt_share_max 0.35

# clock tree
set clock_skew_max 30
set clock_sink_slew_max 60
