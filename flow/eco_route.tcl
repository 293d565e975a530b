set reports $::env(REPORTS_DIR)
close [open $reports/route_fault_nets.txt a]

# WIRED NETS HELD
# Wired nets are held as special nets while the router runs, so that their
# wires stand as fixed shapes. Freed are only the nets with a pin on a new
# cell and those with M2 wire or a V1 via over a new cell's signal pin, which
# held would leave the pin no access. New nets and start nets whose pins
# changed have no wire by now and are routed anyway. On eco-25 this freed
# 1,446 nets in the first session and 33 in the second, and the router moved
# 556 untouched start nets, where freeing every net whose guides passed
# within 1 um of a new cell (26,080 nets, eco-24 as release 1.1) moved 1,138.
# Held also over pins with two free M2 tracks, ten full adders' SN pins had
# no access (eco-26, DRT-0073). Held only near the notch's inner corner
# (eco-14), the router doubled the wire of net2992, whose inverter then
# failed slew at SS. The router does not heed dont_touch on a net.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bin $dbu
set known [expr {[info exists routed_cells] ? $routed_cells : $start_cells}]
set on_new_cell {}
set new_pins {}
foreach inst [$block getInsts] {
  if {[dict exists $known [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set on_new_cell [$net getName] 1
    set box [$iterm getBBox]
    set pin [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
      for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin} {incr y} {
        dict lappend new_pins $x,$y $pin
      }
    }
  }
}
proc over_new_pin {net} {
  upvar #0 new_pins new_pins bin bin
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      if {[[$via getBottomLayer] getName] ne "M1"} continue
    } elseif {[[$shape getTechLayer] getName] ne "M2"} continue
    set x0 [$shape xMin]
    set y0 [$shape yMin]
    set x1 [$shape xMax]
    set y1 [$shape yMax]
    for {set x [expr {$x0 / $bin}]} {$x <= $x1 / $bin} {incr x} {
      for {set y [expr {$y0 / $bin}]} {$y <= $y1 / $bin} {incr y} {
        if {![dict exists $new_pins $x,$y]} continue
        foreach pin [dict get $new_pins $x,$y] {
          lassign $pin px0 py0 px1 py1
          if {$x0 < $px1 && $x1 > $px0 && $y0 < $py1 && $y1 > $py0} { return 1 }
        }
      }
    }
  }
  return 0
}
set held_wires {}
set free_on_cells 0
set free_over_pins 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL" || [$net isSpecial]} continue
  if {[dict exists $on_new_cell [$net getName]]} {
    incr free_on_cells
    continue
  }
  if {![near_corner $net 3.0] && [over_new_pin $net]} {
    incr free_over_pins
    continue
  }
  $net setSpecial
  lappend held_wires $net
}
puts "eco: [llength $held_wires] wired nets held, $free_on_cells on new cells and $free_over_pins over new pins left to the router"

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

# A fault that a second call leaves sits on or beside a held wire, which the
# router cannot move (recovery-5: an M2 short at a new full adder's pin; eco-25: 40
# end-of-line and spacing faults on M2 at new pins). The nets that the report
# names are freed, their wires taken out, and a third call routes them from
# their guides. A fault that even the third call leaves is boxed in by held
# neighbours (an M4 minimum-area fault on the block of release 1.2), so the
# held nets whose guides pass within 1 um of it are freed as well, for up to
# two more calls. Both routing sessions add every freed name to
# route_fault_nets.txt, for the net count.
set fault_round 0
while {[drt::detailed_route_num_drvs] > 0 && $fault_round < 3} {
  incr fault_round
  set report [open $reports/route_drc.rpt]
  set text [read $report]
  close $report
  set fault_nets {}
  foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
    dict set fault_nets $name 1
  }
  if {$fault_round > 1} {
    set fault_bins {}
    foreach {- x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
      for {set x [expr {int(($x0 - 1.0) * $dbu) / $bin}]} {$x <= int(($x1 + 1.0) * $dbu) / $bin} {incr x} {
        for {set y [expr {int(($y0 - 1.0) * $dbu) / $bin}]} {$y <= int(($y1 + 1.0) * $dbu) / $bin} {incr y} {
          dict set fault_bins $x,$y 1
        }
      }
    }
    foreach net $held_wires {
      if {![$net isSpecial]} continue
      foreach guide [$net getGuides] {
        set box [$guide getBox]
        set near 0
        for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin && !$near} {incr x} {
          for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin} {incr y} {
            if {[dict exists $fault_bins $x,$y]} { set near 1; break }
          }
        }
        if {$near} {
          dict set fault_nets [$net getName] 1
          break
        }
      }
    }
  }
  set fault_list [open $reports/route_fault_nets.txt a]
  foreach name [dict keys $fault_nets] {
    puts $fault_list $name
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    $net clearSpecial
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  close $fault_list
  puts "eco: wires of [dict size $fault_nets] nets taken out for call [expr {$fault_round + 2}]"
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
