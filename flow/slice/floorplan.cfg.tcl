# The block's grid, taps, halos and pin pitches, then the slice's own outline.
source [file join [file dirname [info script]] .. floorplan.cfg.tcl]

# OUTLINE
# Routed cells of one pipeline with its leaf parity, from signoff-11 (14,384
# um2 for two pipelines) and signoff-12 (190 um2 of parity for two), come to
# 7,287 um2, which need 11,567 um2 of rows at 63%. The macros and halos take
# 9,187 um2, so 20,754 um2 in all. The flow-table banks stand in the logic
# band above the heap macros, so the band must hold a bank with its halos and
# rows above it for the port registers, which sets the height; the width is
# the heap columns, two channels and the zone beside the banks' pins. At
# 162 x 135 um the area left is 12,683 um2, and the estimate takes 57.5%.
#
# The height is a whole number n of row pairs (0.54 um) with n = 2 mod 4, so
# that H = 0.024 um modulo the M4 pitch of 0.048 um. An M4 pin on the slice's
# track at y = 0.012 + 0.048k then lands on the top's track (same offset and
# pitch) at offset + y in R0 and at offset + H - y in MX, for every y offset
# on the 0.048 um grid. The width is 15 M7 strap pitches, so
# copies at x offsets in whole 10.8 um steps meet the top's straps and M5
# tracks.
set die_width 162.0
set die_height 135.0

# MACROS
set bank_clearance 14.5

# PINS
set pin_pitch_tracks_control 6
set control_pin_centre 80.0
