set reports $::env(REPORTS_DIR)

# GLOBAL ROUTE
global_route -congestion_report_file $reports/congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
# Routed wires move both setup and hold, hold above all at the SRAM inputs,
# so both are repaired once more before the wires are drawn.
estimate_parasitics -global_routing
set global_route_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set global_route_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
global_route -start_incremental
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN)

# Shift hold at the scan inputs, as in the clock-tree stage. Repaired there
# on placement estimates alone, one scan input lost 11 ps to its routed wire
# and missed hold in shift mode at FF by 1.3 ps.
set_case_analysis 1 [get_ports scan_en]
unset_path_exceptions -from [get_ports scan_in*]
repair_timing -hold -hold_margin $::env(ROUTE_SHIFT_HOLD_MARGIN)
set_case_analysis 0 [get_ports scan_en]
set_false_path -from [get_ports scan_in*]
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $reports/congestion_incremental.rpt

# SUPPLY PINS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# DETAILED ROUTE
detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer M7 \
  -output_drc $reports/route_drc.rpt \
  -droute_time_limit $::env(ROUTE_TIME_LIMIT) \
  -verbose 1

# The notch's inner corner crowds the router; when its passes stop short of
# zero, a second call goes on from the wires it left.
if {[drt::detailed_route_num_drvs] > 0} {
  detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer M7 \
    -output_drc $reports/route_drc.rpt \
    -droute_time_limit $::env(ROUTE_TIME_LIMIT) \
    -verbose 1
}

# Faults that a second call leaves are cleared by routing their nets anew
# from the guides: the wires of each net that the report names are taken out
# and a third call draws them again.
if {[drt::detailed_route_num_drvs] > 0} {
  set report [open $reports/route_drc.rpt]
  set fault_nets {}
  foreach {- name} [regexp -all -inline {net:(\S+)} [read $report]] {
    dict set fault_nets $name 1
  }
  close $report
  set block [ord::get_db_block]
  foreach name [dict keys $fault_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL" && ![$net isSpecial]} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "detailed route: wires of [dict size $fault_nets] nets taken out for a third call"
  detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer M7 \
    -output_drc $reports/route_drc.rpt \
    -droute_time_limit $::env(ROUTE_TIME_LIMIT) \
    -verbose 1
}

# ANTENNAS
# The kit's technology LEF states no antenna rules, so this count stays at
# zero and no diode is needed.
set antennas [check_antennas -report_file $reports/antenna.rpt]

# UNROUTED NETS
# A signal net with two or more pins and no wire.
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    puts "unrouted: [$net getName]"
  }
}

# SUMMARY
# global_route stops on any overflow, so a summary means none was left.
set summary [open $reports/summary.rpt w]
puts $summary "global route overflow 0"
puts $summary [format "worst setup slack on global routes, before repair %.1f ps" $global_route_setup]
puts $summary [format "worst hold slack on global routes, before repair %.1f ps" $global_route_hold]
puts $summary "router violations [drt::detailed_route_num_drvs]"
puts $summary "antenna violations $antennas"
puts $summary "unrouted nets $unrouted"
close $summary
