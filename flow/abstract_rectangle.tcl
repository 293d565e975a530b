# RECTANGULAR ABSTRACT
# The router's abstract blocks every layer that the level uses, bloated a
# little past the outline. The obstructions are written again as the outline
# itself on each of those layers, so that nothing reaches past the cell.
set block [ord::get_db_block]
set die [$block getDieArea]
set whole $::env(ABSTRACT_OUTPUT).box
write_abstract_lef -bloat_occupied_layers $whole
set stream [open $whole]
set text [read $stream]
close $stream

set start [string first "\n  OBS\n" $text]
set finish [string first "\n  END\n" $text $start]
if {$start < 0 || $finish < 0} {
  error "no obstruction section in $whole"
}
set outline [join [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { format %.3f [ord::dbu_to_microns $value] }]]
set obstructions [list "  OBS"]
foreach {line layer} [regexp -all -inline -line {^\s+LAYER (\S+) ;} [string range $text $start $finish]] {
  lappend obstructions "    LAYER $layer ;" "      RECT $outline ;"
}
set text [string replace $text [expr {$start + 1}] [expr {$finish + 6}] "[join $obstructions \n]\n  END\n"]
set stream [open $::env(ABSTRACT_OUTPUT) w]
puts -nonewline $stream $text
close $stream
file delete $whole
