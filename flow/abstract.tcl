set block [ord::get_db_block]
set views $::env(VIEWS_OUTPUT)
set corner $::env(STAGE_CORNERS)
set view [expr {[info exists ::env(VIEW_NAME)] ? $::env(VIEW_NAME) : $corner}]

# TIMING VIEW
read_spef $::env(FINAL_SPEF)
write_timing_model -corner $corner -library_name $::env(DESIGN_NAME)_$view $views/$::env(DESIGN_NAME)_$view.lib

if {![info exists ::env(ABSTRACT_LEF)] || !$::env(ABSTRACT_LEF)} {
  return
}

# RECTANGLE
# A level without a notch hands off the rectangle of its outline.
if {[info exists ::env(ABSTRACT_OUTLINE)] && $::env(ABSTRACT_OUTLINE) eq "rectangle"} {
  set ::env(ABSTRACT_OUTPUT) $views/$::env(DESIGN_NAME).lef
  source [file join [file dirname [info script]] abstract_rectangle.tcl]
  return
}

# OUTLINE
# Our database is the L's bounding box with the notch blocked. The notch is
# the box of the placement blockage, which meets the L's edges (the routing
# obstructions stop a clearance short of them), and it must meet two edges of
# the die at one corner.
set die [$block getDieArea]
set notch {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] != [$die xMax] || [$box yMin] != [$die yMin]} { continue }
  set notch [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {![llength $notch]} {
  error "no notch blockage in the database"
}
lassign $notch notch_x0 notch_y0 notch_x1 notch_y1
lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] die_x0 die_y0 die_x1 die_y1
if {$notch_x1 != $die_x1 || $notch_y0 != $die_y0} {
  error "the notch ($notch) does not hold the lower right corner of the die"
}
set outline [list $die_x0 $die_y0 $notch_x0 $die_y0 $notch_x0 $notch_y1 $die_x1 $notch_y1 $die_x1 $die_y1 $die_x0 $die_y1]
set pieces [list [list $die_x0 $die_y0 $notch_x0 $die_y1] [list $notch_x0 $notch_y1 $die_x1 $die_y1]]

proc microns {values} {
  join [lmap value $values { format %.3f [ord::dbu_to_microns $value] }]
}

# ABSTRACT
# The router's abstract blocks every layer that the block uses over the
# whole box. Its obstructions are written again to cover the L alone, and
# the L is given as an overlap polygon, so the notch stays free on every
# layer.
set whole $views/$::env(DESIGN_NAME)_box.lef
write_abstract_lef -bloat_occupied_layers $whole
set stream [open $whole]
set text [read $stream]
close $stream

set start [string first "\n  OBS\n" $text]
set finish [string first "\n  END\n" $text $start]
if {$start < 0 || $finish < 0} {
  error "no obstruction section in $whole"
}
set layers [regexp -all -inline -line {^\s+LAYER (\S+) ;} [string range $text $start $finish]]
set obstructions [list "  OBS" "    LAYER OVERLAP ;" "      POLYGON [microns $outline] ;"]
foreach {line layer} $layers {
  lappend obstructions "    LAYER $layer ;"
  foreach piece $pieces {
    lappend obstructions "      RECT [microns $piece] ;"
  }
}
set text [string replace $text [expr {$start + 1}] [expr {$finish + 6}] "[join $obstructions \n]\n  END\n"]
set stream [open $views/$::env(DESIGN_NAME).lef w]
puts -nonewline $stream $text
close $stream
file delete $whole
