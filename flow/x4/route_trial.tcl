# GLOBAL ROUTE TRIAL
# The routing stage's layers, without layer adjustment. The slices block
# every layer that the top routes on, so the channels and the strip carry
# all of the top's nets, and overflow there shows before the clock tree.
set reports $::env(REPORTS_DIR)
set_routing_layers -signal M2-M7 -clock M5-M7
global_route -congestion_report_file $reports/congestion.rpt -verbose

# REPORTS
# Placed timing on the global routes, one line a figure.
estimate_parasitics -global_routing
set summary [open $reports/route_trial.rpt w]
puts $summary [format "worst setup slack %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "total negative setup slack %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "worst hold slack %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $summary
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
  > $reports/route_trial_setup.rpt
