source [file join [file dirname [info script]] floorplan.cfg.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]

# SLICE ROUTING BLOCKAGES
# Nothing of the top crosses a slice but the M7 supply straps, which the grid
# stage has drawn by now. A layer on which the slice's abstract has signal
# pins leaves the rest to the abstract's own obstructions, whose gaps give
# access to those pins. A layer that the abstract neither pins nor covers gets an
# obstruction over the whole slice.
set slice [[ord::get_db] findMaster $slice_master]
set slice_area [expr {double([$slice getWidth]) * [$slice getHeight]}]
array unset covered
foreach obstruction [$slice getObstructions] {
  set layer [$obstruction getTechLayer]
  if {$layer eq "NULL"} { continue }
  set name [$layer getName]
  set area [expr {double([$obstruction xMax] - [$obstruction xMin]) * ([$obstruction yMax] - [$obstruction yMin])}]
  set covered($name) [expr {([info exists covered($name)] ? $covered($name) : 0) + $area}]
}
array unset pinned
foreach mterm [$slice getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} { continue }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL"} { set pinned([$layer getName]) 1 }
    }
  }
}
set blocked_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} { continue }
  set name [$layer getName]
  set share [expr {[info exists covered($name)] ? $covered($name) / $slice_area : 0.0}]
  if {![info exists pinned($name)] && $share < 0.99} { lappend blocked_layers $layer }
  puts [format "blockages: %s %s, %.0f%% covered by the abstract" $name \
    [expr {[info exists pinned($name)] ? "pinned" : "no pins"}] [expr {100 * $share}]]
  if {$name eq $routing_layer_max} { break }
}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $slice} { continue }
  set box [$inst getBBox]
  foreach layer $blocked_layers {
    odb::dbObstruction_create $block $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
puts "blockages: [llength $blocked_layers] layers blocked over each slice: [lmap layer $blocked_layers {$layer getName}]"
