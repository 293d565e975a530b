source [file join [file dirname [info script]] floorplan.cfg.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $row_site]
  if {$site ne "NULL"} { break }
}
if {$site eq "NULL"} { error "site $row_site is not in the LEF" }
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# OUTLINE
# The width steps by five sites so that 0.6 W falls on a site, and the height by two rows so that
# 0.5 H falls between rows of the same orientation.
set width_step [expr {5 * $site_width}]
set height_step [expr {2 * $row_height}]
set die_w [expr {round($die_width / $width_step) * $width_step}]
set die_h [expr {round($die_height / $height_step) * $height_step}]
set notch_x [expr {round((1.0 - $notch_width_fraction) * $die_w / $site_width) * $site_width}]
set notch_y [expr {round((1.0 - $notch_height_fraction) * $die_h / $row_height) * $row_height}]

initialize_floorplan -die_area [list 0 0 $die_w $die_h] -core_area [list 0 0 $die_w $die_h] -site $row_site
if {[info exists ::env(MAKE_TRACKS)]} {
  source $::env(MAKE_TRACKS)
} else {
  make_tracks
}

set ::floorplan(die_w) $die_w
set ::floorplan(die_h) $die_h
set ::floorplan(notch_x) $notch_x
set ::floorplan(notch_y) $notch_y
set ::floorplan(site_width) $site_width
set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set ::floorplan(pin_step) [expr {double([lindex [$m4_grid getGridPatternY 0] 2]) / $dbu}]
set ::floorplan(row_height) $row_height
puts [format "floorplan: die %.3f x %.3f um, notch from x %.3f and below y %.3f" $die_w $die_h $notch_x $notch_y]

# NOTCH ROWS
# The first row above the notch is cut too: its lower rail would lie half in the notch's blockage, and the
# grid leaves such a rail out.
set notch_x_dbu [expr {round($notch_x * $dbu)}]
set notch_y_dbu [expr {round($notch_y * $dbu)}]
set die_w_dbu [expr {round($die_w * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] > $notch_y_dbu || [$box xMax] <= $notch_x_dbu} { continue }
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set sites [expr {($notch_x_dbu - [lindex $origin 0]) / [$site getWidth]}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $sites [$site getWidth]
}

# NOTCH BLOCKAGES
# The notch edges are the block's boundary, so wires and pins may meet the blockages as they meet the
# die edge: the blockages ask for no spacing.
odb::dbBlockage_create $block $notch_x_dbu 0 $die_w_dbu $notch_y_dbu
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} { continue }
  set obstruction [odb::dbObstruction_create $block $layer $notch_x_dbu 0 $die_w_dbu $notch_y_dbu]
  $obstruction setMinSpacing 0
  if {[$layer getName] eq $routing_layer_max} { break }
}

# ROW BUDGET
# Columns of the square, left to right: leaf column (P0 and P2, pins right), level-4 column
# (P0 and P2), a pair of leaf columns back to back (P0 and P2 facing left, P1 facing right),
# level-4 and flow-table columns back to back (P1 facing left, P0 and P2 facing right), then the
# notch-side zone. Four channels of equal width lie between them.
proc macro_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "macro $master_name is not in the LEF" }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}
lassign [macro_size fakeram_256x128] leaf_w leaf_h
lassign [macro_size fakeram7_64x256] l4_w l4_h
lassign [macro_size fakeram_256x64] table_w table_h
lassign [macro_size fakeram_32x46] l3_w l3_h
set halo2 [expr {2 * $macro_halo}]

set columns [expr {($leaf_w + $macro_halo) + ($l4_w + $halo2) + 2 * ($leaf_w + $halo2) + ($l4_w + $halo2) + ($table_w + $halo2)}]
set channel [expr {($notch_x - $columns) / 4.0}]
if {$channel < $channel_min} {
  error [format "row budget: the square needs %.2f um of columns and four %.0f um channels, so 0.6 W must be at least %.2f um (it is %.2f)" \
    $columns $channel_min [expr {$columns + 4 * $channel_min}] $notch_x]
}
set ::floorplan(channel) $channel
set ::floorplan(leaf_column_x) 0.0
set ::floorplan(l4_column_x) [expr {$leaf_w + $macro_halo + $channel}]
set ::floorplan(leaf_pair_x) [expr {$::floorplan(l4_column_x) + $l4_w + $halo2 + $channel}]
set ::floorplan(l4_table_x) [expr {$::floorplan(leaf_pair_x) + 2 * ($leaf_w + $halo2) + $channel}]
set ::floorplan(zone_x) [expr {$::floorplan(l4_table_x) + $l4_w + $table_w + 2 * $halo2}]

# Between the leaves of a column: two stacked level-3 macros at each end, a strip in the middle. The
# stack steps by whole M4 pitches so that both macros keep their pins on tracks, and leaves the spacing
# that their wide M4 obstructions need.
set m4 [[ord::get_db_tech] findLayer M4]
set wide_spacing [expr {double([$m4 getSpacing [expr {round($l3_w * $dbu)}] [expr {round($l3_h * $dbu)}]]) / $dbu}]
set ::floorplan(l3_step) [expr {ceil(($l3_h + $wide_spacing) / $::floorplan(pin_step) - 1e-6) * $::floorplan(pin_step)}]
set ::floorplan(port_strip_bottom) [expr {$leaf_h + 3 * $macro_halo + $::floorplan(l3_step) + $l3_h}]
set ::floorplan(port_strip_top) [expr {$die_h - $::floorplan(port_strip_bottom)}]
set l4_mid [expr {$die_h - 4 * ($l4_h + $halo2)}]
if {$l4_mid < 2 * ($l3_h + $halo2)} {
  error [format "row budget: the level-4 column leaves %.2f um between its macros, two level-3 rows need %.2f" \
    $l4_mid [expr {2 * ($l3_h + $halo2)}]]
}

# Arm: flow tables of P3 facing the upper zone, then leaf, channel, level-4 pair, channel, leaf.
# The upper zone and the two arm channels share what is left equally.
set arm_columns [expr {($table_w + $halo2) + ($leaf_w + $halo2) + ($l4_w + $halo2) + ($leaf_w + $macro_halo)}]
set arm_x [expr {max($notch_x, ($die_w - $arm_columns + 2 * $::floorplan(zone_x)) / 3.0)}]
set arm_channel [expr {($die_w - $arm_x - $arm_columns) / 2.0}]
if {$arm_channel < $channel_min || $arm_x - $::floorplan(zone_x) < $channel_min} {
  error [format "row budget: the arm channels are %.2f um and the upper zone %.2f um" $arm_channel [expr {$arm_x - $::floorplan(zone_x)}]]
}
set ::floorplan(arm_x) $arm_x
set ::floorplan(arm_channel) $arm_channel
puts [format "floorplan: square channels %.2f um, arm channels and upper zone %.2f um" $channel $arm_channel]
