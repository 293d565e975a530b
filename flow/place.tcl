# GLOBAL PLACEMENT
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# PORT BUFFERS AND DESIGN RULES
estimate_parasitics -placement
buffer_ports
repair_design

# SETUP REPAIR
# Slow corner, functional constraints, ideal clocks.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN)

# DETAILED PLACEMENT
detailed_placement
check_placement

# REPAIR AFTER LEGALIZATION
# In the block legalization moves some repaired cells by up to 110 um, which
# undoes part of the repair, so the legal placement is repaired once more.
if {[info exists ::env(PLACE_LEGAL_REPAIR)] && $::env(PLACE_LEGAL_REPAIR)} {
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN)
  detailed_placement
  check_placement
}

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
