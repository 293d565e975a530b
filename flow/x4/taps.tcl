source [file join [file dirname [info script]] floorplan.cfg.tcl]

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $slice_halo -halo_width_y $slice_halo -row_min_width $channel_min
global_connect
