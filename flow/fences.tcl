source [file join [file dirname [info script]] floorplan.cfg.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# INSTANCE PATTERNS
# Bracketed hierarchy names are escaped in a flat netlist, hence the optional backslashes. The first
# group whose pattern matches takes the instance.
proc pipe_pattern {p} { return "^u_pipe\\\\?\\\[$p\\\\?\\\]\[./\]" }
proc port_pattern {module p} { return "${module}\\\\?\\\[$p\\\\?\\\]" }
set patterns [list \
  p2_ports [list "[pipe_pattern 2].*u_status\[./\](full|message)" [port_pattern credit_port 2]] \
  credit_port0 [list [port_pattern credit_port 0]] \
  credit_port1 [list [port_pattern credit_port 1]] \
  credit_port3 [list [port_pattern credit_port 3]] \
  strobe_ports [list strobe_port] \
  control [list {^(u_axi|u_global)}] \
  pipe0 [list [pipe_pattern 0]] \
  pipe1 [list [pipe_pattern 1]] \
  pipe2 [list [pipe_pattern 2]] \
  pipe3 [list [pipe_pattern 3]]]
set spreading {pipe0 pipe1 pipe2 pipe3 control}

# NAMED CELLS
array unset label
array unset inst_of
array unset area
set free {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} { continue }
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

# LOGIC WITHOUT NAMES
# Synthesis keeps the names of registers only. Every other cell joins the pipeline or control group that
# most of its neighbours on nets of up to 64 pins belong to, pass by pass, so that the logic follows its
# registers; the port boxes take their registers alone, and cells that reach no group stay free.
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
foreach {id fence} [array get label] {
  set master [$inst_of($id) getMaster]
  set area($fence) [expr {([info exists area($fence)] ? $area($fence) : 0) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts "fences: [llength $free] cells stay outside every group"

# Makes an exclusive region of boxes (in microns) and its group of the labelled instances.
proc make_fence {name boxes} {
  upvar 1 block block dbu dbu label label inst_of inst_of
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  foreach box $boxes {
    lassign [lmap v $box {expr {round($v * $dbu)}}] x1 y1 x2 y2
    if {$x2 - $x1 <= 0 || $y2 - $y1 <= 0} { continue }
    odb::dbBox_create $region $x1 $y1 $x2 $y2
  }
  set fence_group [odb::dbGroup_create $region $name]
  foreach {id fence} [array get label] {
    if {$fence eq $name} { $fence_group addInst $inst_of($id) }
  }
}

# Extent along its edge of pipeline p's status and credit pins; bit b of a bus belongs to pipeline
# b / (bus width / pipelines).
array unset bus_width
foreach bterm [$block getBTerms] {
  if {[regexp {^(.*)\[([0-9]+)\]$} [$bterm getName] -> bus bit] && (![info exists bus_width($bus)] || $bit >= $bus_width($bus))} {
    set bus_width($bus) [expr {$bit + 1}]
  }
}
proc pin_span {p axis} {
  upvar 1 block block dbu dbu bus_width bus_width pipelines pipelines
  set low 1e12
  set high -1e12
  foreach bterm [$block getBTerms] {
    if {![regexp {^((status|credit)_[a-z]+)\[([0-9]+)\]$} [$bterm getName] -> bus kind bit] || $bus eq "credit_slot"} { continue }
    if {$bit / ($bus_width($bus) / $pipelines) != $p} { continue }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set v [expr {$axis eq "y" ? ([$box yMin] + [$box yMax]) / 2.0 : ([$box xMin] + [$box xMax]) / 2.0}]
    set low [expr {min($low, $v / $dbu)}]
    set high [expr {max($high, $v / $dbu)}]
  }
  return [list $low $high]
}

# GEOMETRY
# Fences stop a lane short of every edge with pins, so that port buffers added later find room there;
# the strip across the middle of the square stays free for clock and repair buffers, except where it is
# the only way from P1's channel to its pins.
set W $::floorplan(die_w)
set H $::floorplan(die_h)
set xn $::floorplan(notch_x)
set yn $::floorplan(notch_y)
set xz $::floorplan(zone_x)
set xa $::floorplan(arm_x)
set lane [expr {8 * $::floorplan(row_height)}]
lassign [macro_size fakeram_256x128] leaf_w leaf_h
lassign [macro_size fakeram_256x64] table_w table_h
set xs3 [expr {$::floorplan(leaf_pair_x) + 2 * ($leaf_w + 2 * $macro_halo)}]
set strip_bottom $::floorplan(port_strip_bottom)
set strip_top $::floorplan(port_strip_top)
set table_top [expr {2 * $table_h + 3 * $macro_halo}]
set table_bottom [expr {$H - $table_top}]
lassign [pin_span 0 y] p0_low p0_high
lassign [pin_span 1 y] p1_low p1_high
lassign [pin_span 2 x] p2_low p2_high
lassign [pin_span 3 x] p3_low p3_high
set port_depth 8.0

# PORT REGISTERS
set corner_x [expr {$p2_high + 1.0}]
set corner_y [expr {$yn + $lane + $port_depth + 4.0}]
make_fence p2_ports [list [list $xn [expr {$yn + $lane}] $corner_x $corner_y]]
make_fence credit_port0 [list [list $xz $p0_low [expr {$xn - $lane}] $p0_high]]
make_fence credit_port1 [list [list $xz $p1_low [expr {$xn - $lane}] $p1_high]]
make_fence credit_port3 [list [list $p3_low [expr {$yn + $lane}] $p3_high [expr {$yn + $lane + $port_depth}]]]
make_fence strobe_ports [list [list $lane $strip_bottom $::floorplan(l4_column_x) $strip_top]]

# CONTROL
# The AXI slave and global control take a box at the top of the upper zone, as deep as their cells need
# at a third of full density: their buses run to every pipeline and need the room.
set control_depth [expr {max(4.0, 3.0 * $area(control) / ($xa - $xz))}]
set control_bottom [expr {$H - $lane - $control_depth}]
make_fence control [list [list $xz $control_bottom $xa [expr {$H - $lane}]]]

# PIPELINES
make_fence pipe0 [list \
  [list 0 0 $xs3 $strip_bottom] \
  [list $xz 0 [expr {$xn - $lane}] $p0_low] \
  [list $xz $p0_high [expr {$xn - $lane}] $table_top]]
make_fence pipe1 [list \
  [list $xs3 0 $xz $H] \
  [list $xz $table_top [expr {$xn - $lane}] $p1_low] \
  [list $xz $p1_high [expr {$xn - $lane}] $yn] \
  [list $xz $yn $xn $table_bottom]]
make_fence pipe2 [list \
  [list 0 $strip_top $xs3 $H] \
  [list $xz $table_bottom $xa $control_bottom]]
make_fence pipe3 [list \
  [list $xa $corner_y $W $H] \
  [list $corner_x [expr {$yn + $lane}] $p3_low $corner_y] \
  [list $p3_high [expr {$yn + $lane}] $W $corner_y] \
  [list $p3_low [expr {$yn + $lane + $port_depth}] $p3_high $corner_y]]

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
