# A level with a grid of its own names its settings in GRID_SETTINGS.
if {[info exists ::env(GRID_SETTINGS)]} {
  source $::env(GRID_SETTINGS)
} else {
  source [file join [file dirname [info script]] floorplan.cfg.tcl]
}

# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5, M6 and M7; the M7 straps are the block's supply pins, where the chip's
# M8 straps cross them.
define_pdn_grid -name core -voltage_domains CORE -pins $routing_layer_max
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing -pitch $m6_strap_pitch -offset $m6_strap_offset
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing -pitch $m7_strap_pitch -offset $m7_strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default M6-M7 via arrays break the cut spacing of the kit's deck.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# MACRO GRID
# M5 straps over each SRAM join its M4 rails and meet the M6 straps of the core grid. The grid's halo is
# narrower than the rows' so that the core straps still reach the rails next to a macro.
# With M5 straps of 0.12 um and M6 straps every 8.64 um, the vias above the 32x46 stacks carried up to
# 3.7 mA each, and their static drop (2.3%) broke the limit. Wider M5 straps and twice the M6 straps give
# them more cuts. M6 straps of the macro grid itself put their M7 vias too close to the core grid's.
set grid_halo [expr {$macro_halo / 3}]
define_pdn_grid -name sram -macro -cells {^fakeram} -voltage_domains CORE \
  -halo [list $grid_halo $grid_halo $grid_halo $grid_halo]
add_pdn_stripe -grid sram -layer M5 -width $macro_m5_strap_width -spacing $m5_strap_spacing -pitch $m5_strap_pitch -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# RAIL AND STRAP ENDS
# pdngen ends the rails beside the notch one rail width short of its blockage, which leaves an
# end-of-line fault on M2 at the bottom edge, so those rails are drawn on to the notch's edge. It also
# runs the M7 straps 9 nm past the die's bottom and top edges, and these are cut back to the die.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set notch_x [expr {round($::floorplan(notch_x) * $dbu)}]
set notch_y [expr {round($::floorplan(notch_y) * $dbu)}]
set rail_dbu [expr {round(2 * $rail_width * $dbu)}]
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} { continue }
      set layer [$box getTechLayer]
      set name [$layer getName]
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
      if {$name in {M1 M2} && $x2 < $notch_x && $x2 >= $notch_x - $rail_dbu && $y1 < $notch_y} {
        odb::dbSBox_create $swire $layer $x1 $y1 $notch_x $y2 [$box getWireShapeType]
        odb::dbSBox_destroy $box
      } elseif {$name eq $routing_layer_max && ($y1 < [$die yMin] || $y2 > [$die yMax])} {
        odb::dbSBox_create $swire $layer $x1 [expr {max($y1, [$die yMin])}] $x2 [expr {min($y2, [$die yMax])}] [$box getWireShapeType]
        odb::dbSBox_destroy $box
      }
    }
  }
}

# SUPPLY PINS
# pdngen also makes pin shapes where rails and straps of other layers meet the die edge; the supply pins
# keep only the M7 straps, within the die.
set pin_layer [[ord::get_db_tech] findLayer $routing_layer_max]
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  set straps {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] ne $pin_layer} { continue }
      lappend straps [list [$box xMin] [expr {max([$box yMin], [$die yMin])}] [$box xMax] [expr {min([$box yMax], [$die yMax])}]]
    }
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach strap $straps { odb::dbBox_create $bpin $pin_layer {*}$strap }
  $bpin setPlacementStatus FIRM
}

# NOTCH OBSTRUCTIONS FOR ROUTING
# The routing obstructions now stop short of the notch edges by notch_clearance and keep the layers'
# spacing, so that the pins on those edges stand clear of them and signal wires inside the L are held
# to the usual rules. Left flush and without spacing, they let the router run wires along the edges
# that sign-off's spacing rules then failed.
set notch_x_dbu [expr {round($::floorplan(notch_x) * $dbu)}]
set notch_y_dbu [expr {round($::floorplan(notch_y) * $dbu)}]
set clearance_dbu [expr {round($notch_clearance * $dbu)}]
set replaced 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] != $notch_x_dbu || [$box yMin] != 0 || [$box yMax] != $notch_y_dbu} { continue }
  set layer [$box getTechLayer]
  set x_max [$box xMax]
  odb::dbObstruction_destroy $obstruction
  odb::dbObstruction_create $block $layer [expr {$notch_x_dbu + $clearance_dbu}] 0 $x_max [expr {$notch_y_dbu - $clearance_dbu}]
  incr replaced
}
if {$replaced == 0} { error "no notch obstruction found to replace" }
puts "power grid: $replaced notch obstructions drawn $notch_clearance um inside the notch"
