set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

# HOLD ON EXTRACTED WIRES
# The repair before routing sees the new flops' clock leaves through
# placement estimates, and on the previous start sign-off read one new scan
# link 26 ps worse in hold than that repair did. Hold is repaired again on
# the extracted wires of the first route, in functional and shift mode, with
# buffers on the nets that the patch and its repair made. Every other net
# and every cell is held.
read_spef $::env(ECO_SPEF)

set free {}
set new_nets [open $::env(ECO_NEW_NETS)]
while {[gets $new_nets name] >= 0} {
  dict set free $name 1
}
close $new_nets

set held {}
foreach net [$block getNets] {
  if {[dict exists $free [$net getName]] || [$net isDoNotTouch]} continue
  $net setDoNotTouch 1
  lappend held $net
}
set routed_cells {}
foreach inst [$block getInsts] {
  dict set routed_cells [$inst getName] 1
  if {[$inst isDoNotTouch]} continue
  $inst setDoNotTouch 1
  lappend held $inst
}

report_worst_slack -min > $reports/eco_hold_routed.rpt
global_route -start_incremental

# SETUP ON EXTRACTED WIRES
# A new load on a start net lengthens that net's start paths. On eco-16 a
# new full adder's carry input and 4.6 fF of wire on a leaf-entry flop's
# output cost sign-off 2.9 ps of setup at SS, which setup repair on
# placement estimates had not seen. Where the driver of such a net has less
# than ECO_ISOLATE_MARGIN of setup slack on these wires, the new loads move
# behind a buffer placed at the driver; their own paths had 68 ps or more to
# spare on eco-16. The net's wire is routed again.
set new_cells {}
set cell_file [open $::env(ECO_NEW_CELLS)]
while {[gets $cell_file name] >= 0} {
  dict set new_cells $name 1
}
close $cell_file
set isolate_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set isolated 0
set isolate_report [open $reports/eco_isolated.rpt w]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK} || [dict exists $free [$net getName]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [dict exists $new_cells [[$driver getInst] getName]]} continue
  set new_loads {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver && [dict exists $new_cells [[$iterm getInst] getName]]} { lappend new_loads $iterm }
  }
  if {![llength $new_loads]} continue
  set slack [get_property [get_pins -of_objects [get_nets [$net getName]] -filter "direction == output"] slack_max]
  if {$slack >= $::env(ECO_ISOLATE_MARGIN)} continue
  # Where the worst path runs through a new load, a buffer only slows it.
  set new_slack [tcl::mathfunc::min {*}[lmap iterm $new_loads {
    get_property [get_pins [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]] slack_max
  }]]
  if {$new_slack < $slack + $::env(ECO_ISOLATE_MARGIN)} continue
  set name eco_isolate_$isolated
  set buffer [odb::dbInst_create $block $isolate_master $name]
  set branch [odb::dbNet_create $block ${name}_net]
  set box [[$driver getInst] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  # The hold step below holds every start net and cell, so the flags are
  # lifted for the edit alone.
  set net_held [$net isDoNotTouch]
  $net setDoNotTouch 0
  foreach iterm $new_loads {
    set load [$iterm getInst]
    set load_held [$load isDoNotTouch]
    $load setDoNotTouch 0
    $iterm disconnect
    $iterm connect $branch
    $load setDoNotTouch $load_held
  }
  [$buffer findITerm A] connect $net
  $net setDoNotTouch $net_held
  [$buffer findITerm Y] connect $branch
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  puts $isolate_report "[format %.1f $slack] [$net getName] [llength $new_loads] $name"
  incr isolated
}
close $isolate_report
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
puts "eco: new loads of $isolated start nets moved behind buffers"

# New paths are repaired on these wires too. Setup repair before routing
# judged them on placement estimates, and on eco-19 left paths from the leaf
# macros through the parity trees 40 ps short once routed.
# New cells may be resized here, start cells never.
foreach name [dict keys $new_cells] {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} { $inst setDoNotTouch 0 }
}
repair_timing -setup -setup_margin $::env(ECO_ROUTED_SETUP_MARGIN) -skip_cell_moves
foreach name [dict keys $new_cells] {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} { $inst setDoNotTouch 1 }
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/eco_setup_routed.rpt
repair_timing -hold -hold_margin $::env(ECO_ROUTED_HOLD_MARGIN) -skip_cell_moves
set_case_analysis 1 [get_ports scan_en]
unset_path_exceptions -from [get_ports scan_in*]
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/eco_hold_shift_before.rpt
repair_timing -hold -hold_margin $::env(ECO_ROUTED_HOLD_MARGIN) -skip_cell_moves
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/eco_hold_shift_after.rpt
set_case_analysis 0 [get_ports scan_en]
set_false_path -from [get_ports scan_in*]
report_worst_slack -min >> $reports/eco_hold_routed.rpt

# Only the new buffers move, and none into the corner's soft blockages.
set locked {}
set buffers 0
foreach inst [$block getInsts] {
  if {![dict exists $routed_cells [$inst getName]]} {
    incr buffers
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set hard {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend hard [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
detailed_placement
foreach blockage $hard {
  odb::dbBlockage_destroy $blockage
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach object $held {
  $object setDoNotTouch 0
}
global_route -end_incremental -congestion_report_file $reports/congestion_hold.rpt

set summary [open $reports/eco_summary.rpt a]
puts $summary "start nets with new loads behind a buffer $isolated"
puts $summary "setup and hold buffers on extracted wires [expr {$buffers - $isolated}]"
close $summary
