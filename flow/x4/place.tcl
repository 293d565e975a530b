# GLOBAL PLACEMENT
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# PORT BUFFERS AND DESIGN RULES
# The top's nets run up to 650 um through the channels, from the strip and
# the left edge to the far slices. Wires are buffered every 150 um at most,
# and setup repair keeps those buffers: with buffer removal it left single
# wires of 300 um on the strobe and control nets, with slews up to 1.1 ns,
# and placed slack swung between -880 and +6 ps as the wire limit moved
# between 100 and 300 um. The design rules are repaired once more after it.
estimate_parasitics -placement
buffer_ports
repair_design -max_wire_length $::env(PLACE_MAX_WIRE_LENGTH)

# SETUP REPAIR
# Slow corner, functional constraints, ideal clocks.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN) -skip_buffer_removal
estimate_parasitics -placement
repair_design -max_wire_length $::env(PLACE_MAX_WIRE_LENGTH)

# CLOCK ROOTS
# The clock pins stand on the top edge, 150 um and more from the middle of
# their sinks. The tree builder put its root there and drove it from the pin
# over the whole way (555 ps of slew at the root's input, about 300 ps more clock
# latency), so a strong buffer beside each clock pin drives that wire.
set block [ord::get_db_block]
foreach port {clk aclk} {
  set box [[$block findBTerm $port] getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [expr {[ord::dbu_to_microns [$box yMin]] - 3.0}]
  insert_buffer -net [[$block findBTerm $port] getNet] -buffer_cell BUFx16f_ASAP7_75t_$::env(CTS_VT) \
    -location [list $x $y] -buffer_name ${port}_root
}

# DETAILED PLACEMENT
detailed_placement
check_placement

# SUPPLY PINS
# Scan flops, scan enable buffers and repair cells join the grid's nets.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# REPORTS
estimate_parasitics -placement
set reports $::env(REPORTS_DIR)
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/setup.rpt
report_checks -path_delay max -format end -group_path_count 200 > $reports/setup_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

set block [ord::get_db_block]
set counts [dict create flops 0 clock_gates 0 buffers 0 inverters 0 logic 0 macros 0 physical 0 slvt 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr counts macros
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    dict incr counts physical
    continue
  }
  switch -regexp -- $name {
    {^(SDF|DFF)} { dict incr counts flops }
    {^ICG} { dict incr counts clock_gates }
    {^(BUF|HB)} { dict incr counts buffers }
    {^(INV|CKINV)} { dict incr counts inverters }
    default { dict incr counts logic }
  }
  if {[string match *_ASAP7_75t_SL $name]} {
    dict incr counts slvt
  }
}
set cells [expr {[dict get $counts flops] + [dict get $counts clock_gates] + [dict get $counts buffers] + [dict get $counts inverters] + [dict get $counts logic]}]

set summary [open $reports/summary.rpt w]
puts $summary [format "worst setup slack %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "total negative setup slack %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary "standard cells $cells"
dict for {kind count} $counts {
  puts $summary "  $kind $count"
}
puts $summary [format "SLVT share %.1f %%" [expr {100.0 * [dict get $counts slvt] / $cells}]]
puts $summary [format "utilization %.1f %%" [expr {100.0 * [rsz::utilization]}]]
close $summary
