set reports $::env(REPORTS_DIR)

proc worst_slack {corner delay} {
  set paths [find_timing_paths -scenes $corner -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    error "no $delay path is timed at the $corner corner"
  }
  get_property [lindex $paths 0] slack
}

# PATHS
report_checks -corner slow -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/setup.rpt
report_checks -corner fast -path_delay min -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_clock_skew > $reports/clock_skew.rpt
report_clock_skew -hold >> $reports/clock_skew.rpt

# SUMMARY
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  incr cells
}

set summary [open $reports/summary.rpt w]
puts $summary [format "worst setup slack (slow) %.1f ps" [worst_slack slow max]]
puts $summary [format "total negative setup slack %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "worst hold slack (fast) %.1f ps" [worst_slack fast min]]
puts $summary [format "worst hold slack (slow) %.1f ps" [worst_slack slow min]]
puts $summary [format "total negative hold slack %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
puts $summary "standard cells $cells"
puts $summary [format "utilization %.1f %%" [expr {100.0 * [rsz::utilization]}]]
close $summary
