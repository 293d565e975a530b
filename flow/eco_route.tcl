set reports $::env(REPORTS_DIR)
close [open $reports/route_fault_nets.txt a]

# WIRED NETS HELD
# Wired nets are held as special nets while the router runs, so that their
# wires stand as fixed shapes, except those whose guides pass within 1 um of
# a new cell. Held only near the notch's inner corner (eco-14), the router
# moved 1,352 untouched start nets, and doubled the wire of net2992, whose
# inverter then failed slew at SS. Held everywhere, new pins had no access
# (DRT-0073). The router does not heed dont_touch on a net.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bin [expr {2 * $dbu}]
set reach $dbu
set known [expr {[info exists routed_cells] ? $routed_cells : $start_cells}]
set near_new {}
foreach inst [$block getInsts] {
  if {[dict exists $known [$inst getName]]} continue
  set box [$inst getBBox]
  for {set x [expr {([$box xMin] - $reach) / $bin}]} {$x <= ([$box xMax] + $reach) / $bin} {incr x} {
    for {set y [expr {([$box yMin] - $reach) / $bin}]} {$y <= ([$box yMax] + $reach) / $bin} {incr y} {
      dict set near_new $x,$y 1
    }
  }
}
proc by_new_cell {net} {
  upvar #0 near_new near_new bin bin
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
      for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin} {incr y} {
        if {[dict exists $near_new $x,$y]} { return 1 }
      }
    }
  }
  return 0
}
set held_wires {}
set free_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL" || [$net isSpecial]} continue
  if {![near_corner $net 3.0] && [by_new_cell $net]} {
    incr free_wires
    continue
  }
  $net setSpecial
  lappend held_wires $net
}
puts "eco: [llength $held_wires] wired nets held, $free_wires near new cells left to the router"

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

# A fault that a second call leaves sits on a held wire, which the router
# cannot move (recovery-5: an M2 short at a new full adder's pin). The nets
# that the report names are freed, their wires taken out, and a third call
# routes them from their guides. Both routing sessions add their names to
# route_fault_nets.txt, for the net count.
if {[drt::detailed_route_num_drvs] > 0} {
  set report [open $reports/route_drc.rpt]
  set fault_nets {}
  foreach {- name} [regexp -all -inline {net:(\S+)} [read $report]] {
    dict set fault_nets $name 1
  }
  close $report
  set fault_list [open $reports/route_fault_nets.txt a]
  foreach name [dict keys $fault_nets] {
    puts $fault_list $name
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    $net clearSpecial
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  close $fault_list
  puts "eco: wires of [dict size $fault_nets] nets taken out for a third call"
  detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer M7 \
    -output_drc $reports/route_drc.rpt \
    -droute_time_limit $::env(ROUTE_TIME_LIMIT) \
    -verbose 1
}

foreach net $held_wires {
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
