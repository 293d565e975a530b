source [file join [file dirname [info script]] floorplan.cfg.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]

# SITE AND SLICE
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $row_site]
  if {$site ne "NULL"} { break }
}
if {$site eq "NULL"} { error "site $row_site is not in the LEF" }
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

set slice [[ord::get_db] findMaster $slice_master]
if {$slice eq "NULL"} { error "the slice $slice_master is not in the LEF" }
set slice_w [expr {double([$slice getWidth]) / $dbu}]
set slice_h [expr {double([$slice getHeight]) / $dbu}]
puts [format "floorplan: slice %.3f x %.3f um" $slice_w $slice_h]

# TOP-EDGE CHANNEL
# The clocks, resets, interrupt and AXI pins stand on the top edge in the
# channel between P1 and P2, every second M5 track, skipping the tracks under
# the core grid's M5 straps as pins.tcl does. The channel is as wide as they
# need, and P2's x offset is the next whole strap step. The tracks do not
# exist yet, so the layer's own pitch and offset stand in for them here, and
# pins.tcl places the row on the tracks and fails if it does not fit.
set m5 [$tech findLayer $pin_layer_horizontal_edge]
set m5_pitch [expr {double([$m5 getPitchX]) / $dbu}]
set m5_offset [expr {double([$m5 getOffsetX]) / $dbu}]
set m5_width [expr {double([$m5 getWidth]) / $dbu}]
set strap_clearance [expr {$m5_strap_width / 2 + double([$m5 getSpacing [expr {round($m5_strap_width * $dbu)}] 0]) / $dbu + $m5_width / 2}]
proc under_strap {x} {
  upvar 1 m5_strap_offset offset m5_strap_pitch pitch m5_strap_width width m5_strap_spacing spacing strap_clearance clearance
  set phase [expr {fmod($x - $offset, $pitch)}]
  if {$phase < 0} { set phase [expr {$phase + $pitch}] }
  foreach centre [list 0.0 [expr {$width + $spacing}] $pitch] {
    if {abs($phase - $centre) < $clearance} { return 1 }
  }
  return 0
}
set top_pins 0
foreach bterm [$block getBTerms] {
  if {[regexp {^(axi_|irq$|clk$|aclk$|rst_n$|aresetn$)} [$bterm getName]]} { incr top_pins }
}
set track [expr {int(ceil(($slice_w + $slice_halo + $pin_margin - $m5_offset) / $m5_pitch))}]
for {set pin 0} {$pin < $top_pins} {incr pin} {
  while {[under_strap [expr {$m5_offset + $track * $m5_pitch}]]} { incr track }
  set last [expr {$m5_offset + $track * $m5_pitch}]
  incr track $pin_pitch_tracks_dense
}
set top_channel_end [expr {$last + $pin_margin + $slice_halo}]

# SLICE COLUMNS
# P1 stands at the left edge. P2 and P3 follow at whole strap steps, so that
# every copy's M7 straps fall on the top's. A slice's status and credit pins
# stand on M4 on its right edge, so P3 keeps pin_access_gap from P2 and from
# the right edge, where the router brings those pins out.
proc next_step {x} {
  upvar 1 strap_step step
  return [expr {ceil($x / $step - 1e-9) * $step}]
}
set x_p1 0.0
set x_p2 [next_step $top_channel_end]
set x_p3 [next_step [expr {$x_p2 + $slice_w + $pin_access_gap}]]

# OUTLINE
# The width steps by five sites so that 0.6W falls on a site, and the height
# by two rows so that 0.5H falls between rows of the same orientation. The
# three slices of the upper band set W, and 3:2 sets H, unless the two bands
# each need their slice and a channel of channel_min, which then sets H.
set width_step [expr {5 * $site_width}]
set height_step [expr {2 * $row_height}]
set die_w [expr {ceil(($x_p3 + $slice_w + $pin_access_gap) / $width_step - 1e-9) * $width_step}]
set die_h [expr {round($die_w / $box_ratio / $height_step) * $height_step}]
set band_min [expr {$slice_h + $channel_min}]
if {$die_h * (1.0 - $notch_height_fraction) < $band_min} {
  set die_h [expr {ceil($band_min / (1.0 - $notch_height_fraction) / $height_step) * $height_step}]
  set die_w [expr {ceil($die_h * $box_ratio / $width_step) * $width_step}]
}
set notch_x [expr {round((1.0 - $notch_width_fraction) * $die_w / $site_width) * $site_width}]
set notch_y [expr {round((1.0 - $notch_height_fraction) * $die_h / $row_height) * $row_height}]

# P0 stands in the lower band against the notch's vertical edge, at the last
# strap step that leaves pin_access_gap to the edge.
set x_p0 [expr {floor(($notch_x - $slice_w - $pin_access_gap) / $strap_step + 1e-9) * $strap_step}]
if {$x_p0 < 0} { error "floorplan: P0 ([format %.2f $slice_w] um) does not fit left of the notch at x [format %.2f $notch_x]" }
if {$x_p2 > $notch_x || $x_p2 + $slice_w < $notch_x} { error "floorplan: P2 does not stand over the inner corner" }
if {$x_p3 < $notch_x} { error "floorplan: P3 is not in the arm" }

initialize_floorplan -die_area [list 0 0 $die_w $die_h] -core_area [list 0 0 $die_w $die_h] -site $row_site
if {[info exists ::env(MAKE_TRACKS)]} {
  source $::env(MAKE_TRACKS)
} else {
  make_tracks
}

# HEIGHTS
# R0 keeps a slice's M4 tracks on the top's at any y offset in whole M4
# pitches; MX maps local y to y + h - y, so there y + h - 2 * origin must be
# whole pitches, with the origin of the M4 track grid. The upper slices stand
# as close to the top edge as that allows.
set m4_grid [$block findTrackGrid [$tech findLayer $pin_layer_vertical_edge]]
lassign [$m4_grid getGridPatternY 0] origin count step
set m4_offset [expr {double($origin) / $dbu}]
set m4_pitch [expr {double($step) / $dbu}]
set y_lower 0.0
set y_upper [expr {$die_h - $slice_h}]
set y_upper [expr {$y_upper - fmod($y_upper + $slice_h - 2 * $m4_offset + 1e-9, $m4_pitch)}]
set y_upper [expr {round($y_upper * $dbu) / double($dbu)}]

set ::floorplan(die_w) $die_w
set ::floorplan(die_h) $die_h
set ::floorplan(notch_x) $notch_x
set ::floorplan(notch_y) $notch_y
set ::floorplan(site_width) $site_width
set ::floorplan(row_height) $row_height
set ::floorplan(pin_step) $m4_pitch
set ::floorplan(slice_w) $slice_w
set ::floorplan(slice_h) $slice_h
set ::floorplan(slices) [list \
  0 $x_p0 $y_lower R0 \
  1 $x_p1 $y_upper MX \
  2 $x_p2 $y_upper MX \
  3 $x_p3 $y_upper MX]
puts [format "floorplan: die %.3f x %.3f um, notch from x %.3f and below y %.3f" $die_w $die_h $notch_x $notch_y]
puts [format "floorplan: P0 at x %.3f, P1 %.3f, P2 %.3f, P3 %.3f; upper band at y %.3f" $x_p0 $x_p1 $x_p2 $x_p3 $y_upper]
puts [format "floorplan: channels %.3f um between P1 and P2, %.3f between P2 and P3, lower band %.3f, central %.3f" \
  [expr {$x_p2 - $slice_w}] [expr {$x_p3 - $x_p2 - $slice_w}] [expr {$notch_y - $slice_h}] [expr {$y_upper - $slice_h}]]

# NOTCH ROWS
# Rows end at the notch's vertical edge. The first row above the notch loses
# its part in the arm too, as in the block: its lower rail would lie half in
# the notch's blockage, and the grid leaves such a rail out.
set notch_x_dbu [expr {round($notch_x * $dbu)}]
set notch_y_dbu [expr {round($notch_y * $dbu)}]
set die_w_dbu [expr {round($die_w * $dbu)}]
set site_dbu [$site getWidth]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] > $notch_y_dbu} { continue }
  set name [$row getName]
  lassign [$row getOrigin] x y
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL [expr {($notch_x_dbu - $x) / $site_dbu}] $site_dbu
}

# NOTCH BLOCKAGES
# As in the block: a placement blockage, and routing obstructions up to the
# top routing layer that the grid stage redraws inside the notch.
odb::dbBlockage_create $block $notch_x_dbu 0 $die_w_dbu $notch_y_dbu
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} { continue }
  set obstruction [odb::dbObstruction_create $block $layer $notch_x_dbu 0 $die_w_dbu $notch_y_dbu]
  $obstruction setMinSpacing 0
  if {[$layer getName] eq $routing_layer_max} { break }
}
