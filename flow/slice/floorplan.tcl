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
set die_w [expr {round($die_width / $site_width) * $site_width}]
set die_h [expr {round($die_height / (2 * $row_height)) * 2 * $row_height}]
if {abs($die_w - $die_width) > 1e-6 || abs($die_h - $die_height) > 1e-6} {
  error [format "outline %.3f x %.3f um is off the site and row-pair grid" $die_width $die_height]
}
if {round($die_h / (2 * $row_height)) % 4 != 2} {
  error [format "height %.3f um: M4 pins would leave the top's tracks in MX copies" $die_h]
}

initialize_floorplan -die_area [list 0 0 $die_w $die_h] -core_area [list 0 0 $die_w $die_h] -site $row_site
if {[info exists ::env(MAKE_TRACKS)]} {
  source $::env(MAKE_TRACKS)
} else {
  make_tracks
}

set ::floorplan(die_w) $die_w
set ::floorplan(die_h) $die_h
set ::floorplan(site_width) $site_width
set ::floorplan(row_height) $row_height
set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set ::floorplan(pin_step) [expr {double([lindex [$m4_grid getGridPatternY 0] 2]) / $dbu}]
puts [format "floorplan: slice %.3f x %.3f um" $die_w $die_h]

# ROW BUDGET
# Heap band along the bottom (outer) edge, left to right: E leaf (pins right),
# channel E, E level-4 column (pins left), F level-4 column (pins right),
# channel F, F leaf (pins left), and the zone under the status corner. The
# two channels and the zone share what the heap columns leave.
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
set channel [expr {($die_w - $columns) / 3.0}]
if {$channel < $channel_min} {
  error [format "row budget: %.2f um of heap columns leave channels of %.2f um, under %.0f" $columns $channel $channel_min]
}
set ::floorplan(channel) $channel
set ::floorplan(l4_e_x) [expr {$leaf_w + $macro_halo + $channel}]
set ::floorplan(l4_f_x) [expr {$::floorplan(l4_e_x) + $l4_w + $halo2}]
set ::floorplan(leaf_f_x) [expr {$::floorplan(l4_f_x) + $l4_w + $halo2 + $channel}]
set ::floorplan(zone_x) [expr {$::floorplan(leaf_f_x) + $leaf_w + $halo2}]

# Level-3 stacks step by whole M4 pitches and leave the spacing of the wide M4 obstructions.
set m4 [[ord::get_db_tech] findLayer M4]
set wide_spacing [expr {double([$m4 getSpacing [expr {round($l3_w * $dbu)}] [expr {round($l3_h * $dbu)}]]) / $dbu}]
set ::floorplan(l3_step) [expr {ceil(($l3_h + $wide_spacing) / $::floorplan(pin_step) - 1e-6) * $::floorplan(pin_step)}]
set band [expr {max($leaf_h + $macro_halo, $l4_h + $halo2 + 2 * $::floorplan(l3_step) + $l3_h + $macro_halo)}]
set ::floorplan(band_top) $band

# Logic band: the two flow-table banks stand on the heap band, pins right,
# one channel apart, with the zone's rows beyond the second bank. Rows above
# them keep the port registers under the top edge.
set ::floorplan(bank_b_x) [expr {$die_w - $bank_clearance - $macro_halo - $table_w}]
set ::floorplan(bank_a_x) [expr {$::floorplan(bank_b_x) - $halo2 - $channel - $table_w}]
set ::floorplan(bank_y) [expr {$band + $macro_halo}]
set above [expr {$die_h - ($::floorplan(bank_y) + $table_h + $macro_halo)}]
if {$above < 4 * $row_height} {
  error [format "row budget: the banks leave %.2f um of rows under the top edge" $above]
}
puts [format "floorplan: channels %.2f um, heap band %.2f um, %.2f um of rows above the banks" $channel $band $above]
