set reports $::env(REPORTS_DIR)

# DETAILED ROUTE
# Only nets without a wire and the faults around them are routed again.
detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer M7 \
  -output_drc $reports/route_drc.rpt \
  -droute_time_limit $::env(ROUTE_TIME_LIMIT) \
  -verbose 1

# Around the notch's inner corner the first call can stop short of zero, as
# in the block's own route. A second call goes on from the wires it left.
if {[drt::detailed_route_num_drvs] > 0} {
  detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer M7 \
    -output_drc $reports/route_drc.rpt \
    -droute_time_limit $::env(ROUTE_TIME_LIMIT) \
    -verbose 1
}

set antennas [check_antennas -report_file $reports/antenna.rpt]

# UNROUTED NETS
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    puts "unrouted: [$net getName]"
  }
}

set summary [open $reports/summary.rpt w]
puts $summary "router violations [drt::detailed_route_num_drvs]"
puts $summary "antenna violations $antennas"
puts $summary "unrouted nets $unrouted"
close $summary
