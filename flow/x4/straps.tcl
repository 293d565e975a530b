source [file join [file dirname [info script]] floorplan.cfg.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set layer [[ord::get_db_tech] findLayer $routing_layer_max]
set notch_x [expr {round($::floorplan(notch_x) * $dbu)}]
set notch_y [expr {round($::floorplan(notch_y) * $dbu)}]

# M7 STRAPS OVER THE SLICES
# pdngen stops the core grid's straps at each slice. The slices stand at
# whole strap steps, so every M7 strap of the top lies on a slice strap of
# its own net. Each strap column is drawn again in one piece from the bottom
# edge, or the notch's top edge over the arm, to the top edge, so that it
# runs over the slices and lands on their supply pins.
foreach net {VDD VSS} {
  set swire [lindex [[$block findNet $net] getSWires] 0]
  array unset column
  foreach box [$swire getWires] {
    if {[$box isVia] || [$box getTechLayer] ne $layer} { continue }
    set key "[$box xMin] [$box xMax]"
    set column($key) [$box getWireShapeType]
    odb::dbSBox_destroy $box
  }
  foreach key [array names column] {
    lassign $key x1 x2
    set y1 [expr {$x2 > $notch_x ? $notch_y : [$die yMin]}]
    odb::dbSBox_create $swire $layer $x1 $y1 $x2 [$die yMax] $column($key)
  }

  # The supply pins are the straps, as in the block.
  set bterm [$block findBTerm $net]
  foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
  set bpin [odb::dbBPin_create $bterm]
  foreach key [array names column] {
    lassign $key x1 x2
    set y1 [expr {$x2 > $notch_x ? $notch_y : [$die yMin]}]
    odb::dbBox_create $bpin $layer $x1 $y1 $x2 [$die yMax]
  }
  $bpin setPlacementStatus FIRM
  puts "straps: [array size column] $net straps on $routing_layer_max from edge to edge"
}

# SUPPLY CHECK
# Every slice must reach the supply pins through the grid.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $::env(STAGE_OUTPUT).$net.grid.rpt
}
