source [file join [file dirname [info script]] floorplan.cfg.tcl]

# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The block's grid. The M7 straps are the slice's supply pins, at the same
# offset and pitch as the top's, so copies at x offsets in 10.8 um steps land
# on the top's straps of the same net in R0 and MX.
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

# MACRO GRIDS
# M5 straps over each SRAM join its M4 rails and meet the core grid's M6
# straps, as in the block. The level-3 stacks, where the block read 1.86% of
# static drop on VSS against the slice's 1.9% share, get their M5 straps at
# half the pitch, so twice the M4-M5 and M5-M6 cuts carry their current.
set grid_halo [expr {$macro_halo / 3}]
define_pdn_grid -name sram -macro -cells {^fakeram_256x128$ ^fakeram7_64x256$ ^fakeram_256x64$} -voltage_domains CORE \
  -halo [list $grid_halo $grid_halo $grid_halo $grid_halo]
add_pdn_stripe -grid sram -layer M5 -width $macro_m5_strap_width -spacing $m5_strap_spacing -pitch $m5_strap_pitch -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

define_pdn_grid -name level3 -macro -cells {^fakeram_32x46$} -voltage_domains CORE \
  -halo [list $grid_halo $grid_halo $grid_halo $grid_halo]
add_pdn_stripe -grid level3 -layer M5 -width $macro_m5_strap_width -spacing $m5_strap_spacing -pitch [expr {$m5_strap_pitch / 2}] -offset 0.6
add_pdn_connect -grid level3 -layers {M4 M5}
add_pdn_connect -grid level3 -layers {M5 M6}

pdngen

# STRAP ENDS
# pdngen runs the M7 straps past the die's bottom and top edges; they are cut
# back to the die.
set block [ord::get_db_block]
set die [$block getDieArea]
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} { continue }
      set layer [$box getTechLayer]
      if {[$layer getName] ne $routing_layer_max} { continue }
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
      if {$y1 < [$die yMin] || $y2 > [$die yMax]} {
        odb::dbSBox_create $swire $layer $x1 [expr {max($y1, [$die yMin])}] $x2 [expr {min($y2, [$die yMax])}] [$box getWireShapeType]
        odb::dbSBox_destroy $box
      }
    }
  }
}

# SUPPLY PINS
# Only the M7 straps, within the die.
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
  if {![llength $straps]} { error "power grid: no $routing_layer_max strap of $net reaches the die edge" }
  set bpin [odb::dbBPin_create $bterm]
  foreach strap $straps { odb::dbBox_create $bpin $pin_layer {*}$strap }
  $bpin setPlacementStatus FIRM
  puts "power grid: $net has [llength $straps] $routing_layer_max straps as supply pins"
}
