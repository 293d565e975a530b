source [file join [file dirname [info script]] floorplan.cfg.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SITE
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
# grid leaves such a rail out. Rows also stop a lane short of the inner corner on both sides. The nets
# between the zone and the arm turn there, and with cells up to the corner its gcells overflowed at
# global route.
set notch_x_dbu [expr {round($notch_x * $dbu)}]
set notch_y_dbu [expr {round($notch_y * $dbu)}]
set die_w_dbu [expr {round($die_w * $dbu)}]
set lane_dbu [expr {round(8 * $row_height * $dbu)}]
set corner_left [expr {$notch_x_dbu - $lane_dbu}]
set corner_right [expr {$notch_x_dbu + $lane_dbu}]
set site_dbu [$site getWidth]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $notch_y_dbu + $lane_dbu || [$box xMax] <= $corner_left} { continue }
  set name [$row getName]
  lassign [$row getOrigin] x y
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  set end [expr {[$box yMin] < $notch_y_dbu - $lane_dbu ? $notch_x_dbu : $corner_left}]
  odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL [expr {($end - $x) / $site_dbu}] $site_dbu
  if {[$box yMin] > $notch_y_dbu} {
    set start [expr {$x + int(ceil(double($corner_right - $x) / $site_dbu)) * $site_dbu}]
    odb::dbRow_create $block ${name}_arm $site $start $y $orient HORIZONTAL [expr {([$box xMax] - $start) / $site_dbu}] $site_dbu
  }
}

# NOTCH BLOCKAGES
# The notch edges are the block's boundary, so the grid may meet the blockages as it meets the die edge:
# these blockages ask for no spacing. The power grid stage replaces them once the grid is drawn.
odb::dbBlockage_create $block $notch_x_dbu 0 $die_w_dbu $notch_y_dbu

# CORNER RELIEF
# Wires that turn round the notch's inner corner crowd it, and at a routed
# utilization above 70% the router left 46 faults there (backend-9), so global
# placement keeps cells out of a soft blockage round the corner. Taps and edge
# cells stay in it. The blockages reach 16 um above the notch, since later
# netlists left faults up to 14 um above it (run record Area recovery).
set relief_dbu [expr {round(8 * $dbu)}]
set relief_height_dbu [expr {round(16 * $dbu)}]
foreach {x1 y1 x2 y2} [list \
    [expr {$notch_x_dbu - $relief_dbu}] [expr {$notch_y_dbu - $relief_dbu}] $notch_x_dbu [expr {$notch_y_dbu + $relief_height_dbu}] \
    $notch_x_dbu $notch_y_dbu [expr {$notch_x_dbu + $relief_dbu}] [expr {$notch_y_dbu + $relief_height_dbu}]] {
  set relief [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
  $relief setSoft
}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} { continue }
  set obstruction [odb::dbObstruction_create $block $layer $notch_x_dbu 0 $die_w_dbu $notch_y_dbu]
  $obstruction setMinSpacing 0
  if {[$layer getName] eq $routing_layer_max} { break }
}

# ROW BUDGET
# Columns of the square, left to right: E leaves (pins right), E level-4 column (pins left), F level-4
# column (pins right) and F leaves (pins left), then the zone beside the notch's vertical edge. P0's heap
# macros stand on the bottom edge and P1's on the top edge. Above the strip the zone holds P0's flow
# tables, facing the arm, so it is at least their column wide. P1's flow tables stand at the far end of
# the arm. The two channels share what the zone leaves.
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

set columns [expr {($leaf_w + $macro_halo) + 2 * ($l4_w + $halo2) + ($leaf_w + $halo2)}]
set table_column [expr {$table_w + $halo2}]
set zone [expr {max(($notch_x - $columns) / 3.0, $table_column)}]
set channel [expr {($notch_x - $columns - $zone) / 2.0}]
if {$channel < $channel_min} {
  set width_min [expr {($columns + $table_column + 2 * $channel_min) / (1.0 - $notch_width_fraction)}]
  error [format "row budget: the square needs %.2f um of columns, a zone of %.2f um and two channels of %.0f um, so W must be at least %.2f um (it is %.2f)" \
    $columns $table_column $channel_min $width_min $die_w]
}
set ::floorplan(channel) $channel
set ::floorplan(l4_e_x) [expr {$leaf_w + $macro_halo + $channel}]
set ::floorplan(l4_f_x) [expr {$::floorplan(l4_e_x) + $l4_w + $halo2}]
set ::floorplan(leaf_f_x) [expr {$::floorplan(l4_f_x) + $l4_w + $halo2 + $channel}]
set ::floorplan(zone_x) [expr {$::floorplan(leaf_f_x) + $leaf_w + $halo2}]
set ::floorplan(table_x) $::floorplan(zone_x)
set ::floorplan(table_east) [expr {$::floorplan(table_x) + $table_column}]

# Above each level-4 macro stand the three level-3 macros of its heap, facing the same channel. The stack
# steps by whole M4 pitches so that every macro keeps its pins on tracks, and leaves the spacing that their
# wide M4 obstructions need.
set m4 [[ord::get_db_tech] findLayer M4]
set wide_spacing [expr {double([$m4 getSpacing [expr {round($l3_w * $dbu)}] [expr {round($l3_h * $dbu)}]]) / $dbu}]
set ::floorplan(l3_step) [expr {ceil(($l3_h + $wide_spacing) / $::floorplan(pin_step) - 1e-6) * $::floorplan(pin_step)}]

# A free strip crosses the square between the two rows of macros, for the left-edge pins, the shared
# logic and the buffers between the pipelines. The flow tables of both pipelines stand above it.
set band [expr {max($leaf_h + $macro_halo, $l4_h + $halo2 + 2 * $::floorplan(l3_step) + $l3_h + $macro_halo)}]
set ::floorplan(strip_bottom) $band
set ::floorplan(strip_top) [expr {$die_h - $band}]
if {2 * $table_h + 3 * $macro_halo > $die_h - $notch_y} {
  error [format "row budget: P1's flow tables need %.2f um of the arm's %.2f um height" [expr {2 * $table_h + 3 * $macro_halo}] [expr {$die_h - $notch_y}]]
}
puts [format "floorplan: channels %.2f um, zone %.2f um, strip from %.2f to %.2f" $channel $zone $band $::floorplan(strip_top)]
