proc fail {message} {
  puts stderr "abstract check: $message"
  exit 2
}

foreach name {TECH_LEF ABSTRACT_LEF ABSTRACT_REPORT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}

# ABSTRACT
# The kit's technology LEF defines no overlap layer, so the reader drops the
# outline polygon with a warning. The polygon is read from the file here.
if {[catch {
  read_lef $::env(TECH_LEF)
  read_lef $::env(ABSTRACT_LEF)
  set stream [open $::env(ABSTRACT_LEF)]
  set text [read $stream]
  close $stream
} message]} {
  fail $message
}
set macros [regexp -all -inline -line {^MACRO (\S+)} $text]
if {[llength $macros] != 2} {
  fail "the file holds [expr {[llength $macros] / 2}] macros, not one"
}
set master [[ord::get_db] findMaster [lindex $macros 1]]
if {$master eq "NULL"} {
  fail "the reader made no cell of [lindex $macros 1]"
}
set polygons [regexp -all -inline {LAYER OVERLAP ;\s+POLYGON ([-0-9. ]+) ;} $text]
if {[llength $polygons] != 2} {
  fail "no single overlap polygon"
}
set outline [lmap value [lindex $polygons 1] { expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])} }]

# OUTLINE
# The outline must be an L: its bounding box is the cell, and the notch is the
# rectangle between the one inner corner and the one corner of the box that
# the outline misses.
set width [$master getWidth]
set height [$master getHeight]
set corners [list [list 0 0] [list $width 0] [list $width $height] [list 0 $height]]
set points {}
foreach {x y} $outline {
  lappend points [list $x $y]
}
set inner {}
foreach point $points {
  lassign $point x y
  if {$x != 0 && $x != $width && $y != 0 && $y != $height} {
    lappend inner $point
  }
}
set missing {}
foreach corner $corners {
  if {$corner ni $points} {
    lappend missing $corner
  }
}
if {[llength $points] != 6 || [llength $inner] != 1 || [llength $missing] != 1} {
  fail "the outline {$outline} is no L in a box of $width by $height"
}
lassign [lindex $inner 0] inner_x inner_y
lassign [lindex $missing 0] corner_x corner_y
set notch [list [expr {min($inner_x, $corner_x)}] [expr {min($inner_y, $corner_y)}] \
  [expr {max($inner_x, $corner_x)}] [expr {max($inner_y, $corner_y)}]]
set l_area [expr {double($width) * $height - double([lindex $notch 2] - [lindex $notch 0]) * ([lindex $notch 3] - [lindex $notch 1])}]

proc overlap {box rect} {
  lassign $box x0 y0 x1 y1
  lassign $rect a0 b0 a1 b1
  expr {max(0.0, double(min($x1, $a1) - max($x0, $a0))) * max(0.0, double(min($y1, $b1) - max($y0, $b0)))}
}

# OBSTRUCTIONS AND PINS
set misses {}
set areas [dict create]
foreach box [$master getObstructions] {
  set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set layer [[$box getTechLayer] getName]
  set area [expr {[dict exists $areas $layer] ? [dict get $areas $layer] : 0.0}]
  dict set areas $layer [expr {$area + [overlap [list 0 0 $width $height] $rect]}]
  if {[overlap $notch $rect] > 0} {
    lappend misses "obstruction on $layer at {$rect} reaches into the notch"
  }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {![dict exists $areas $layer] || abs([dict get $areas $layer] - $l_area) > 1e-6 * $l_area} {
    lappend misses "obstructions on $layer do not cover the L alone"
  }
}
set pins 0
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      incr pins
      if {[overlap $notch $rect] > 0} {
        lappend misses "pin [$mterm getName] at {$rect} lies in the notch"
      }
      if {[lindex $rect 0] < 0 || [lindex $rect 1] < 0 || [lindex $rect 2] > $width || [lindex $rect 3] > $height} {
        lappend misses "pin [$mterm getName] at {$rect} reaches beyond the box"
      }
    }
  }
}

# REPORT
set report [open $::env(ABSTRACT_REPORT) w]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts $report "cell [$master getName], [expr {double($width) / $dbu}] by [expr {double($height) / $dbu}] um"
puts $report "outline [lmap value $outline { expr {double($value) / $dbu} }]"
puts $report "notch [lmap value $notch { expr {double($value) / $dbu} }]"
puts $report "pin shapes $pins"
dict for {layer area} $areas {
  puts $report [format "obstructions on %-6s %10.1f um2" $layer [expr {$area / $dbu / $dbu}]]
}
foreach miss $misses {
  puts $report "miss: $miss"
}
close $report
if {[llength $misses]} {
  puts stderr "abstract check: [llength $misses] misses ($::env(ABSTRACT_REPORT))"
  exit 1
}
