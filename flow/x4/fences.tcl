source [file join [file dirname [info script]] floorplan.cfg.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach {p x y orient} $::floorplan(slices) {
  set slice_x($p) $x
  set slice_y($p) $y
}
set pipelines [llength [array names slice_x]]

# INSTANCE PATTERNS
# Bracketed names are escaped in a flat netlist, hence the optional
# backslashes. A pipeline's port group also takes the gate that drives its
# status_ready pin, which synthesis leaves without a name.
proc port_pattern {module p} { return "^${module}\\\\?\\\[$p\\\\?\\\]\[./\]" }
set patterns {}
for {set p 0} {$p < $pipelines} {incr p} {
  lappend patterns ports$p [list [port_pattern u_credit_port $p]]
}
lappend patterns strobe_ports [list {^u_strobe_port}] control [list {^u_(axi|global|core_reset|axi_reset)[./]}]
set spreading {control}

array unset label
array unset inst_of
set free {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { continue }
  set id [$inst getId]
  set inst_of($id) $inst
  set name [$inst getName]
  foreach {fence list} $patterns {
    foreach pattern $list {
      if {[regexp $pattern $name]} { set label($id) $fence; break }
    }
    if {[info exists label($id)]} { break }
  }
  if {![info exists label($id)]} { lappend free $id }
}
for {set p 0} {$p < $pipelines} {incr p} {
  set net [[$block findBTerm "status_ready\[$p\]"] getNet]
  set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
  if {$driver eq "NULL"} { error "fences: status_ready\[$p\] has no driver" }
  set id [[$driver getInst] getId]
  set label($id) ports$p
  set free [lsearch -all -inline -not -exact $free $id]
}

# LOGIC WITHOUT NAMES
# Synthesis keeps the names of registers only. Every other cell that has a
# neighbour of the control group on a net of up to 64 pins joins it, pass by
# pass; the rest stays free.
array unset nets_of
foreach net [$block getNets] {
  set iterms [$net getITerms]
  if {[llength $iterms] < 2 || [llength $iterms] > 64 || [$net getSigType] in {POWER GROUND}} { continue }
  set ids [lsort -unique [lmap iterm $iterms {[$iterm getInst] getId}]]
  foreach id $ids { lappend nets_of($id) $ids }
}
for {set pass 0} {$pass < 20 && [llength $free] > 0} {incr pass} {
  set left {}
  foreach id $free {
    array unset votes
    if {[info exists nets_of($id)]} {
      foreach ids $nets_of($id) {
        foreach other $ids {
          if {$other == $id} { continue }
          if {[info exists label($other)] && $label($other) in $spreading} { incr votes($label($other)) }
        }
      }
    }
    set best ""
    set most 0
    foreach {fence count} [array get votes] {
      if {$count > $most} { set best $fence; set most $count }
    }
    if {$best eq ""} { lappend left $id } else { set label($id) $best }
  }
  if {[llength $left] == [llength $free]} { break }
  set free $left
}
array unset nets_of
puts "fences: [llength $free] cells stay outside every group"

# Makes an exclusive region of boxes (in microns) and its group of the
# labelled instances.
proc make_fence {name boxes} {
  upvar 1 block block dbu dbu label label inst_of inst_of
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  foreach box $boxes {
    lassign [lmap v $box {expr {round($v * $dbu)}}] x1 y1 x2 y2
    odb::dbBox_create $region $x1 $y1 $x2 $y2
  }
  set fence_group [odb::dbGroup_create $region $name]
  foreach {id fence} [array get label] {
    if {$fence eq $name} { $fence_group addInst $inst_of($id) }
  }
}

# Extent along its edge of pipeline p's status and credit pins.
proc pin_span {p axis} {
  upvar 1 block block dbu dbu pipelines pipelines
  set low 1e12
  set high -1e12
  foreach bterm [$block getBTerms] {
    if {![regexp {^((status|credit)_[a-z]+)\[([0-9]+)\]$} [$bterm getName] -> bus kind bit] || $bus eq "credit_slot"} { continue }
    set width [expr {$bus eq "status_data" ? 16 : ($bus eq "credit_data" ? 12 : 1)}]
    if {$bit / $width != $p} { continue }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set v [expr {$axis eq "y" ? ([$box yMin] + [$box yMax]) / 2.0 : ([$box xMin] + [$box xMax]) / 2.0}]
    set low [expr {min($low, $v / $dbu)}]
    set high [expr {max($high, $v / $dbu)}]
  }
  return [list $low $high]
}

# GEOMETRY
# Boxes stop a lane short of every edge with pins, so that the port buffers
# added later find rows there.
set xn $::floorplan(notch_x)
set yn $::floorplan(notch_y)
set lane [expr {8 * $::floorplan(row_height)}]
set port_depth 8.0

# PORT REGISTERS
# P0 and P1 beside their pins on the notch's vertical edge, P2 and P3 above
# theirs on its horizontal edge.
foreach p {0 1} {
  lassign [pin_span $p y] low high
  make_fence ports$p [list [list [expr {$xn - $lane - $port_depth}] $low [expr {$xn - $lane}] $high]]
}
foreach p {2 3} {
  lassign [pin_span $p x] low high
  make_fence ports$p [list [list $low [expr {$yn + $lane}] $high [expr {$yn + $lane + $port_depth}]]]
}

# STROBE REGISTERS AND CONTROL
# The strobe registers stand beside the credit-slot pins on the left edge. The
# AXI slave, global control and both reset synchronizers take the rest of the
# strip left of P0 and below P1.
set low 1e12
set high -1e12
foreach bterm [$block getBTerms] {
  if {![string match credit_slot* [$bterm getName]]} { continue }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set low [expr {min($low, double([$box yMin]) / $dbu)}]
  set high [expr {max($high, double([$box yMax]) / $dbu)}]
}
set strobe_box [list $lane [expr {$low - $port_depth / 2}] [expr {$lane + $port_depth}] [expr {$high + $port_depth / 2}]]
make_fence strobe_ports [list $strobe_box]
set strip_right [expr {$slice_x(0) - $slice_halo}]
set strip_top [expr {$slice_y(1) - $slice_halo}]
make_fence control [list [list [expr {$lane + $port_depth + $lane}] 0 $strip_right $strip_top]]

# FENCE DENSITY
foreach fence_group [$block getGroups] {
  set region [$fence_group getRegion]
  set cell_area 0
  foreach inst [$fence_group getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
  set row_area 0
  foreach row [$block getRows] {
    set r [$row getBBox]
    foreach box [$region getBoundaries] {
      set w [expr {min([$r xMax], [$box xMax]) - max([$r xMin], [$box xMin])}]
      set h [expr {min([$r yMax], [$box yMax]) - max([$r yMin], [$box yMin])}]
      if {$w > 0 && $h > 0} { set row_area [expr {$row_area + double($w) * $h}] }
    }
  }
  if {$row_area == 0} { error "fence [$fence_group getName] has no rows" }
  set density [expr {$cell_area / $row_area}]
  puts [format "fence %-14s %6d cells %8.1f um2 in %8.1f um2 of rows, %.0f%%" [$fence_group getName] [llength [$fence_group getInsts]] \
    [expr {$cell_area / $dbu / $dbu}] [expr {$row_area / $dbu / $dbu}] [expr {100 * $density}]]
  if {$density > 0.9} { error "fence [$fence_group getName] is too small for its cells" }
}
