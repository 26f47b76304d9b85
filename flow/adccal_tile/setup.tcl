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
# The core is fixed, as the top's floorplan places eight tiles of 72.306 x 72.360 um. It is
# 1,319 sites wide and 132 pairs of rows high, so that the MX copies in the north row keep their
# rails in step with the south row. Its cells filled it to 60% at the RTL freeze, and the
# layout check counts the repair from there.
set macro_orientations {}
set utilization 0.60
set core_width 71.226
set core_height 71.280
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

# hold repair, in ps beyond the constraints' own uncertainty
set hold_margin 10
set scan_hold_margin 5
set hold_setup_margin 0
