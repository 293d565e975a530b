# GRID
# The top's supply grid is the block's, so its widths and pitches come from
# the block's settings, and the outline settings below replace the block's.
source [file join [file dirname [info script]] .. floorplan.cfg.tcl]

# The top's own cells gather around the clock root, global control and the
# AXI slave. With the block's M6 straps every 4.32 um they dropped 0.46% on
# VSS against the top's 0.1% share, and with straps every 2.16 um, which give
# the M5 straps twice the paths to M7, 0.33%.
set m6_strap_pitch 2.16

# OUTLINE
set notch_width_fraction 0.4
set notch_height_fraction 0.5
set box_ratio 1.5
set row_site asap7sc7p5t

# SLICES
set slice_master ecs_slice
set slice_halo 1.5
set strap_step 10.8
set channel_min 14
set pin_access_gap 4.0

# PINS
set pin_layer_vertical_edge M4
set pin_layer_horizontal_edge M5
set pin_pitch_tracks 12
set pin_pitch_tracks_dense 2
set pin_margin 1.0
set corner_clearance 2.16

# ROUTING
set notch_clearance 0.1
set routing_layer_max M7

# TAPS
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
