source [file join [file dirname [info script]] floorplan.cfg.tcl]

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
set grid_halo [expr {$macro_halo / 3}]
define_pdn_grid -name sram -macro -cells {^fakeram} -voltage_domains CORE \
  -halo [list $grid_halo $grid_halo $grid_halo $grid_halo]
add_pdn_stripe -grid sram -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing -pitch $m5_strap_pitch -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# SUPPLY PINS
# pdngen also makes pin shapes where rails and straps of other layers meet the die edge; the supply pins
# keep only the M7 straps.
set block [ord::get_db_block]
set pin_layer [[ord::get_db_tech] findLayer $routing_layer_max]
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  set straps {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $pin_layer} { lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
    }
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach strap $straps { odb::dbBox_create $bpin $pin_layer {*}$strap }
  $bpin setPlacementStatus FIRM
}
