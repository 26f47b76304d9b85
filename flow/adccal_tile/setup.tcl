set design adccal_tile

# constraints
set sdc_func constraints/adccal_tile.func.sdc
set sdc_margins {}

# synthesis
set vts {L R SL}
set synthesis_effort medium
set black_boxes {}
set macros {}
set hard_blocks {}

# floorplan
# The die is fixed, as the top's floorplan places eight tiles of 72.306 x 72.360 um. The core
# spans the die's width within its margins, so that the supply straps and the pins placed
# between them stand where they did when the core filled the die, and its height, in pairs of
# rows so that the MX copies in the north row keep their rails in step with the south row,
# is sized for the cells at the starting utilization.
set macro_orientations {}
set utilization 0.60
set die_width 72.306
set die_height 72.360
set core_margin 0.54
set pin_layer M5
set pin_edge north

# routing layers
set signal_layers M2-M6
set clock_layers M4-M6
set top_layer M6

# power grid
set strap_layers {M5 M6}
set power_pin_layer M6

# scan
set scan_chains 6
set scan_in_port scan_in
set scan_out_port scan_out
set scan_enable_port scan_en
set scan_chain_home north
set scan_last_excluded {_sync\.stage\\?\[0}

# The tile's chains are left as placed: regrouping them by leaf saved one hold cell for 4%
# more wire.
set scan_restitch 0

# placement
set place_density 0.68
set slvt_share_max 0.35

# clock tree
set clock_skew_max 25
set clock_sink_slew_max 60

# The scan enable tree's inverters are sized up as its buffers are: setup repair left an
# INVx1 of the tile's tree driving eleven clock-gate SE pins 29 ps past the slew limit.
set scan_enable_inverters 1

# setup slack that leakage recovery leaves on global routes: 10 ps left the tile 1.3 ps at
# sign-off
set leakage_margin 25

# hold repair, in ps beyond the constraints' own uncertainty
set hold_margin 10
set scan_hold_margin 5
set hold_setup_margin 0
