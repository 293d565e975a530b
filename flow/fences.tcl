source [file join [file dirname [info script]] floorplan.cfg.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# INSTANCE PATTERNS
# Bracketed hierarchy names are escaped in a flat netlist, hence the optional backslashes. The first
# group whose pattern matches takes the instance.
proc pipe_pattern {p} { return "^u_pipe\\\\?\\\[$p\\\\?\\\]\[./\]" }
proc port_pattern {module p} { return "${module}\\\\?\\\[$p\\\\?\\\]" }
set patterns [list \
  ports0 [list "[pipe_pattern 0].*u_status\[./\](full|message)" [port_pattern credit_port 0]] \
  ports1 [list "[pipe_pattern 1].*u_status\[./\](full|message)" [port_pattern credit_port 1]] \
  strobe_ports [list strobe_port] \
  control [list {^u_axi[./]}]]
foreach p $state_fences {
  lappend patterns state$p [list "[pipe_pattern $p].*u_state\[./\]"]
}
lappend patterns pipe0 [list [pipe_pattern 0]] pipe1 [list [pipe_pattern 1]]
set spreading {pipe0 pipe1 control}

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
# registers; the port boxes and the flow-state fences take their registers alone, the flow-state
# registers vote for their pipeline, and cells that reach no group stay free. A cell that a pipeline
# shares with the AXI slave follows the pipeline, since the slave's fence stands at the top edge.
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
          if {![info exists label($other)]} { continue }
          set voter [regsub {^state} $label($other) pipe]
          if {$voter in $spreading} { incr votes($voter) }
        }
      }
    }
    set best ""
    set most 0
    foreach {fence count} [array get votes] {
      if {$count > $most} { set best $fence; set most $count }
    }
    if {$best eq "control"} {
      foreach {fence count} [array get votes] {
        if {$fence ne "control" && ($best eq "control" || $count > $most)} { set best $fence; set most $count }
      }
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

# Cuts holes out of boxes and returns the rest as boxes, row by row of the cut lines.
proc subtract {boxes holes} {
  set xs {}
  set ys {}
  foreach box [concat $boxes $holes] {
    lassign $box x1 y1 x2 y2
    lappend xs $x1 $x2
    lappend ys $y1 $y2
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set result {}
  foreach y1 [lrange $ys 0 end-1] y2 [lrange $ys 1 end] {
    set open ""
    foreach x1 [lrange $xs 0 end-1] x2 [lrange $xs 1 end] {
      set xm [expr {($x1 + $x2) / 2}]
      set ym [expr {($y1 + $y2) / 2}]
      set inside 0
      foreach box $boxes {
        lassign $box a b c d
        if {$xm > $a && $xm < $c && $ym > $b && $ym < $d} { set inside 1 }
      }
      foreach box $holes {
        lassign $box a b c d
        if {$xm > $a && $xm < $c && $ym > $b && $ym < $d} { set inside 0 }
      }
      if {$inside && $open eq ""} { set open $x1 }
      if {!$inside && $open ne ""} {
        lappend result [list $open $y1 $x1 $y2]
        set open ""
      }
    }
    if {$open ne ""} { lappend result [list $open $y1 [lindex $xs end] $y2] }
  }
  return $result
}

# GEOMETRY
# Fences stop a lane short of every edge with pins, so that port buffers added later find room there.
# The strip between the two rows of macros stays free for the shared logic and the repair buffers.
set W $::floorplan(die_w)
set H $::floorplan(die_h)
set xn $::floorplan(notch_x)
set yn $::floorplan(notch_y)
set xz $::floorplan(zone_x)
set lane [expr {8 * $::floorplan(row_height)}]
set strip_bottom $::floorplan(strip_bottom)
set strip_top $::floorplan(strip_top)
lassign [pin_span 0 y] p0_low p0_high
lassign [pin_span 1 x] p1_low p1_high
set port_depth 8.0

# PORT REGISTERS
set port0_box [list $xz $p0_low [expr {$xn - $lane}] $p0_high]
set port1_box [list $p1_low [expr {$yn + $lane}] $p1_high [expr {$yn + $lane + $port_depth}]]
make_fence ports0 [list $port0_box]
make_fence ports1 [list $port1_box]
make_fence strobe_ports [list [list $lane $strip_bottom [expr {$lane + $port_depth}] $strip_top]]

# FLOW STATE
# P1's active and queued registers stand along the arm above its port box, short of its flow tables.
# The message register's lookups and writes of these registers are the pipeline's longest paths, and
# without the fence global placement can put P1's flow state beside P0's ports and P0's in the arm. P0's
# stay free: a fence in the zone below the strip, between the F leaf and the notch, left the global
# route thousands of nets short of tracks at the inner corner.
if {1 in $state_fences} {
  set state1_right [expr {$W - $::floorplan(row_height)}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "[pipe_pattern 1].*u_table\[./\]" [$inst getName]]} {
      set state1_right [expr {min($state1_right, double([[$inst getBBox] xMin]) / $dbu - $macro_halo)}]
    }
  }
  set state1_left [expr {$xn + $lane}]
  set state1_bottom [lindex $port1_box 3]
  set state1_top [expr {$state1_bottom + $area(state1) / $state_density / ($state1_right - $state1_left)}]
  make_fence state1 [list [list $state1_left $state1_bottom $state1_right $state1_top]]
}

# CONTROL
# The AXI slave takes a box under the top-edge pins, as deep as its cells need at a third of full density.
# Global control stays free: its buses run to both pipelines and to the AXI slave.
set control_left $::floorplan(table_east)
set control_right $control_left
foreach bterm [$block getBTerms] {
  if {![regexp {^(axi_|irq$)} [$bterm getName]]} { continue }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set control_right [expr {max($control_right, double([$box xMax]) / $dbu)}]
}
set control_depth [expr {max(4.0, 3.0 * $area(control) / ($control_right - $control_left))}]
set control_bottom [expr {$H - $lane - $control_depth}]
make_fence control [list [list $control_left $control_bottom $control_right [expr {$H - $lane}]]]

# PIPELINES
# P0 takes the square below the strip, P1 the square above it and the arm.
if {$pipeline_fences} {
  make_fence pipe0 [subtract [list [list 0 0 [expr {$xn - $lane}] $strip_bottom]] \
    [list [list $xz $p0_low $xn $p0_high]]]
  make_fence pipe1 [subtract [list [list 0 $strip_top $xn $H] [list $xn [expr {$yn + $lane}] $W $H]] \
    [list [list $p1_low $yn $p1_high [expr {$yn + $lane + $port_depth}]] [list $control_left $control_bottom $control_right $H]]]
}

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
