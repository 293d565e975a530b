source [file join [file dirname [info script]] floorplan.cfg.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# FIND SLICES
# The copies are u_slice[0] to u_slice[3]; a flat netlist keeps the brackets
# escaped.
array unset slice_inst
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $slice_master} { continue }
  if {![regexp {^u_slice\\?\[([0-9]+)\\?\]$} [$inst getName] -> p]} {
    error "slices: instance [$inst getName] of $slice_master is not u_slice\[p\]"
  }
  set slice_inst($p) $inst
}
if {[lsort [array names slice_inst]] ne {0 1 2 3}} {
  error "slices: found copies [lsort [array names slice_inst]], expected 0 to 3"
}

# PLACEMENT
# Positions and orientations come from the outline stage. The halo keeps the
# top's cells clear of the slice edges, where its pins stand.
set halo [expr {round($slice_halo * $dbu)}]
foreach {p x y orient} $::floorplan(slices) {
  set inst $slice_inst($p)
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo $halo $halo $halo
  set box [$inst getBBox]
  puts [format "slices: u_slice\[%d\] %s at (%.3f, %.3f) to (%.3f, %.3f)" $p $orient \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# ROWS AROUND SLICES
# Row pieces narrower than a channel would get no tap, so they go.
cut_rows -halo_width_x $slice_halo -halo_width_y $slice_halo -row_min_width $channel_min
