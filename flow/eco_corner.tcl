set block [ord::get_db_block]

# NOTCH CORNER
# The router's faults on this block gathered within 3 um of the notch's
# inner corner, where the block's own route also needed a second call.
# Global routing capacity within 7 um of the corner is taken away, so that
# no new or touched net is guided through it (a cut of 0.9 still let one
# through). The cut must be set before an incremental session builds its
# grid. The wires already there are held in the detailed route.
set die [$block getDieArea]
set corner {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMax] == [$die xMax] && [$box yMin] == [$die yMin]} {
    set corner [list [$box xMin] [$box yMax]]
  }
}
if {![llength $corner]} { error "eco: no notch blockage in the database" }
set dbu [$block getDbUnitsPerMicron]
set corner_reach [expr {round(7.0 * $dbu)}]
lassign $corner corner_x corner_y
set corner_box [list [expr {$corner_x - $corner_reach}] [expr {$corner_y - $corner_reach}] \
  [expr {$corner_x + $corner_reach}] [expr {$corner_y + $corner_reach}]]
set corner_microns [lmap value $corner_box { expr {double($value) / $dbu} }]
foreach layer {M2 M3 M4 M5 M6 M7} {
  set_global_routing_region_adjustment $corner_microns -layer $layer -adjustment 1.0
}
puts "eco: routing capacity cut round the notch corner, box $corner_microns um"

proc near_corner {net reach} {
  upvar #0 corner_x x corner_y y dbu dbu
  set margin [expr {round($reach * $dbu)}]
  lassign [list [expr {$x - $margin}] [expr {$y - $margin}] [expr {$x + $margin}] [expr {$y + $margin}]] x0 y0 x1 y1
  foreach guide [$net getGuides] {
    set rect [$guide getBox]
    if {[$rect xMin] < $x1 && [$rect xMax] > $x0 && [$rect yMin] < $y1 && [$rect yMax] > $y0} { return 1 }
  }
  return 0
}
