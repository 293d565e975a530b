set reports $::env(REPORTS_DIR)

# CORNER HOLD
# The wired nets that pass within 3 um of the notch's inner corner are held
# as special nets while the router runs, so that their wires stand as fixed
# shapes. Pushed aside there, they did not fit back in any run without the
# hold, and the router does not heed dont_touch on a net.
set corner_held {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL" || [$net isSpecial]} continue
  if {[near_corner $net 3.0]} {
    $net setSpecial
    lappend corner_held $net
  }
}
puts "eco: [llength $corner_held] wired nets at the notch corner held"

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

foreach net $corner_held {
  $net clearSpecial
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
