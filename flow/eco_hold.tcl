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
puts $summary "hold buffers on extracted wires $buffers"
close $summary
