# ABSTRACT READ BACK
# A fresh session reads the abstract and reports its outline, its pins by
# layer and edge, and its obstructions. M4 pins are also reported against the
# top's M4 tracks (offset 0.012 um, pitch 0.048 um) for a copy at a y offset
# on the 0.048 um grid, in R0 and in MX.
read_lef $::env(TECH_LEF)
read_lef $::env(ABSTRACT_LEF)
set stream [open $::env(ABSTRACT_LEF)]
set text [read $stream]
close $stream
set names [regexp -all -inline -line {^MACRO (\S+)} $text]
if {[llength $names] != 2} { error "the abstract holds [expr {[llength $names] / 2}] macros, not one" }
set master [[ord::get_db] findMaster [lindex $names 1]]
if {$master eq "NULL"} { error "no cell made of [lindex $names 1]" }

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
set report [open $::env(ABSTRACT_REPORT) w]
puts $report [format "cell %s, %.3f x %.3f um" [$master getName] [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]

# PINS
set track_offset [expr {round(0.012 * $dbu)}]
set track_pitch [expr {round(0.048 * $dbu)}]
array unset count
set on_track 0
set m4_pins 0
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      set edges {}
      if {[$box xMin] == 0} { lappend edges left }
      if {[$box xMax] == $width} { lappend edges right }
      if {[$box yMin] == 0} { lappend edges bottom }
      if {[$box yMax] == $height} { lappend edges top }
      set key "[$mterm getSigType] $layer [expr {[llength $edges] ? [join $edges /] : "inside"}]"
      incr count($key)
      if {$layer eq "M4" && [$mterm getSigType] ni {POWER GROUND}} {
        incr m4_pins
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        set mirrored [expr {$height - $centre}]
        if {($centre - $track_offset) % $track_pitch == 0 && ($mirrored - $track_offset) % $track_pitch == 0} {
          incr on_track
        }
      }
    }
  }
}
foreach key [lsort [array names count]] {
  puts $report "pin shapes $key: $count($key)"
}
puts $report "signal pins on M4 on the top's tracks in R0 and MX: $on_track of $m4_pins"

# OBSTRUCTIONS
array unset obstruction
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  lappend obstruction($layer) [format "%.3f %.3f %.3f %.3f" {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }]]
}
foreach layer [lsort [array names obstruction]] {
  puts $report "obstruction $layer: [lsort -unique $obstruction($layer)]"
}
close $report
