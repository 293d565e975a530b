# OUTLINE
set die_width 269.73
set die_height 179.82
if {[info exists ::env(DIE_WIDTH)]} { set die_width $::env(DIE_WIDTH) }
if {[info exists ::env(DIE_HEIGHT)]} { set die_height $::env(DIE_HEIGHT) }
set notch_width_fraction 0.4
set notch_height_fraction 0.5
set row_site asap7sc7p5t

# MACROS
set macro_halo 1.5
set channel_min 14
set pipelines 2

# FENCES
set pipeline_fences 0
set state_fences {1}
set state_density 0.6

# PINS
set pin_layer_vertical_edge M4
set pin_layer_horizontal_edge M5
set pin_pitch_tracks 12
set pin_pitch_tracks_dense 2

# ROUTING
set notch_clearance 0.1
set routing_layer_max M7

# POWER GRID
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 2.16
set m5_strap_offset 1.5
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_pitch 4.32
set m6_strap_offset 1.504
set m7_strap_width 0.544
set m7_strap_spacing 0.128
set m7_strap_pitch 10.8
set m7_strap_offset 2.0
set macro_m5_strap_width 0.216

# TAPS
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# TARGETS
# outline_frozen turned 1 at RTL freeze, after which the routed utilization must meet its target.
# The parking and rank change after freeze raised the routed cells by 16% at the frozen outline
# (backend-10: 73.3%, recovery-5: 70.0%), a listed miss; the check still fails on anything above
# the listed figure.
set utilization_target 63
set outline_frozen 1
set utilization_listed_max 71
