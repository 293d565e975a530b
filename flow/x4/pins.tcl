source [file join [file dirname [info script]] floorplan.cfg.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set W $::floorplan(die_w)
set H $::floorplan(die_h)
set notch_x $::floorplan(notch_x)
set notch_y $::floorplan(notch_y)
set slice_w $::floorplan(slice_w)
set slice_h $::floorplan(slice_h)
foreach {p x y orient} $::floorplan(slices) {
  set slice_x($p) $x
  set slice_y($p) $y
}
set pin_depth 0.2

# TRACKS
set grid [$block findTrackGrid [$tech findLayer $pin_layer_vertical_edge]]
lassign [$grid getGridPatternY 0] origin count step
set vertical_origin [expr {double($origin) / $dbu}]
set vertical_pitch [expr {double($step) / $dbu}]
set grid [$block findTrackGrid [$tech findLayer $pin_layer_horizontal_edge]]
lassign [$grid getGridPatternX 0] origin count step
set horizontal_origin [expr {double($origin) / $dbu}]
set horizontal_pitch [expr {double($step) / $dbu}]
set vertical_width [expr {double([[$tech findLayer $pin_layer_vertical_edge] getWidth]) / $dbu}]
set horizontal_width [expr {double([[$tech findLayer $pin_layer_horizontal_edge] getWidth]) / $dbu}]

# M5 pins keep clear of the columns of the core grid's M5 straps, as in the
# block, which pdngen would otherwise stop short of the pin.
set m5 [$tech findLayer $pin_layer_horizontal_edge]
set strap_clearance [expr {$m5_strap_width / 2 + double([$m5 getSpacing [expr {round($m5_strap_width * $dbu)}] 0]) / $dbu + $horizontal_width / 2}]
proc under_strap {x} {
  upvar 1 m5_strap_offset offset m5_strap_pitch pitch m5_strap_width width m5_strap_spacing spacing strap_clearance clearance
  set phase [expr {fmod($x - $offset, $pitch)}]
  if {$phase < 0} { set phase [expr {$phase + $pitch}] }
  foreach centre [list 0.0 [expr {$width + $spacing}] $pitch] {
    if {abs($phase - $centre) < $clearance} { return 1 }
  }
  return 0
}

# Coordinates along one edge for count pins from a start coordinate upwards,
# one every `tracks` tracks, M5 tracks under straps skipped.
proc row_coordinates {count edge start tracks} {
  foreach var {vertical_origin vertical_pitch horizontal_origin horizontal_pitch m5_strap_offset m5_strap_pitch
               m5_strap_width m5_strap_spacing strap_clearance} { upvar 1 $var $var }
  if {$edge eq "vertical"} {
    set origin $vertical_origin
    set pitch $vertical_pitch
  } else {
    set origin $horizontal_origin
    set pitch $horizontal_pitch
  }
  set track [expr {int(ceil(($start - $origin) / $pitch - 1e-6))}]
  set coordinates {}
  for {set pin 0} {$pin < $count} {incr pin} {
    set along [expr {$origin + $track * $pitch}]
    while {$edge eq "horizontal" && [under_strap $along]} {
      incr track
      set along [expr {$origin + $track * $pitch}]
    }
    lappend coordinates $along
    incr track $tracks
  }
  return $coordinates
}

# Places ports along one edge between low and high, from the start upwards.
proc place_row {ports edge position start tracks low high} {
  foreach var {vertical_origin vertical_pitch horizontal_origin horizontal_pitch vertical_width horizontal_width
               pin_depth pin_layer_vertical_edge pin_layer_horizontal_edge m5_strap_offset m5_strap_pitch
               m5_strap_width m5_strap_spacing strap_clearance} { upvar 1 $var $var }
  set coordinates [row_coordinates [llength $ports] $edge $start $tracks]
  if {[lindex $coordinates 0] < $low || [lindex $coordinates end] > $high} {
    error [format "pins: %d ports from %.3f reach %.3f on the %s edge at %.3f, beyond %.3f to %.3f" \
      [llength $ports] $start [lindex $coordinates end] $edge $position $low $high]
  }
  foreach port $ports along $coordinates {
    if {$edge eq "vertical"} {
      place_pin -pin_name $port -layer $pin_layer_vertical_edge -location [list $position $along] \
        -pin_size [list $pin_depth $vertical_width]
    } else {
      place_pin -pin_name $port -layer $pin_layer_horizontal_edge -location [list $along $position] \
        -pin_size [list $horizontal_width $pin_depth]
    }
  }
  return $coordinates
}

# Length of a row of count pins from start.
proc row_span {count edge start tracks} {
  foreach var {vertical_origin vertical_pitch horizontal_origin horizontal_pitch m5_strap_offset m5_strap_pitch
               m5_strap_width m5_strap_spacing strap_clearance} { upvar 1 $var $var }
  set coordinates [row_coordinates $count $edge $start $tracks]
  return [expr {[lindex $coordinates end] - [lindex $coordinates 0]}]
}

# PORT GROUPS
# A pipeline's status and credit ports: bit b of a bus belongs to pipeline
# b / (bus width / 4).
proc bus_bit {name} {
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit]} { return [list $bus $bit] }
  return [list $name 0]
}
array unset width
foreach bterm [$block getBTerms] {
  lassign [bus_bit [$bterm getName]] bus bit
  if {![info exists width($bus)] || $bit >= $width($bus)} { set width($bus) [expr {$bit + 1}] }
}
proc ports_sorted {names} {
  return [lsort -command {apply {{a b} {
    lassign [bus_bit $a] bus_a bit_a
    lassign [bus_bit $b] bus_b bit_b
    if {$bus_a ne $bus_b} { return [string compare $bus_a $bus_b] }
    return [expr {$bit_a - $bit_b}]
  }}} $names]
}

set pipelines [llength [array names slice_x]]
array unset group
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  lassign [bus_bit $name] bus bit
  if {[regexp {^(status|credit)_} $bus] && $bus ne "credit_slot"} {
    lappend group(pipe[expr {$bit / ($width($bus) / $pipelines)}]) $name
  } elseif {[regexp {^(credit_slot|scan_)} $bus]} {
    lappend group(left) $name
  } elseif {[regexp {^(axi_|irq$|clk$|aclk$|rst_n$|aresetn$)} $bus]} {
    lappend group(top) $name
  } elseif {[$bterm getSigType] ni {POWER GROUND}} {
    error "pins: port $name has no edge"
  }
}
foreach key [array names group] {
  set status [ports_sorted [lsearch -all -inline -regexp $group($key) {^status_}]]
  set rest [ports_sorted [lsearch -all -inline -regexp -not $group($key) {^status_}]]
  set group($key) [concat $status $rest]
}
set group(left) [concat [ports_sorted [lsearch -all -inline -glob $group(left) credit_slot*]] \
  [ports_sorted [lsearch -all -inline -glob $group(left) scan_*]]]
set group(top) [concat [ports_sorted [lsearch -all -inline -regexp $group(top) {^(clk|aclk|rst_n|aresetn|irq)$}]] \
  [ports_sorted [lsearch -all -inline -glob $group(top) axi_*]]]

# NOTCH, VERTICAL EDGE
# P0 and then P1, upwards, in the lower band's channel between P0's top edge
# and the inner corner. The pitch is the widest that fits, up to
# pin_pitch_tracks.
set low [expr {$slice_y(0) + $slice_h + $slice_halo + $pin_margin}]
set high [expr {$notch_y - $corner_clearance}]
set ports [concat $group(pipe0) $group(pipe1)]
set tracks [expr {min($pin_pitch_tracks, int(floor(($high - $low) / $vertical_pitch / ([llength $ports] - 1))))}]
set span [row_span [llength $ports] vertical $low $tracks]
place_row $ports vertical [expr {$notch_x - $pin_depth / 2}] [expr {$high - $span - $vertical_pitch}] $tracks $low $high

# NOTCH, HORIZONTAL EDGE
# P2 starts next to the inner corner. P3 ends under its own slice's corner,
# where its status and credit pins stand, and never before P2's last pin.
set p2 [place_row $group(pipe2) horizontal [expr {$notch_y + $pin_depth / 2}] \
  [expr {$notch_x + $corner_clearance}] $pin_pitch_tracks $notch_x [expr {$slice_x(2) + $slice_w}]]
set p3_end [expr {$slice_x(3) + $slice_w - $pin_margin}]
set span [row_span [llength $group(pipe3)] horizontal [expr {$p3_end - 40.0}] $pin_pitch_tracks]
set start [expr {max([lindex $p2 end] + $pin_pitch_tracks * $horizontal_pitch, $p3_end - $span - 2 * $m5_strap_pitch)}]
place_row $group(pipe3) horizontal [expr {$notch_y + $pin_depth / 2}] $start $pin_pitch_tracks \
  [expr {[lindex $p2 end] + $horizontal_pitch}] [expr {$W - $pin_margin}]

# LEFT EDGE
# Strobes and then scan, centred on the strip, which runs from the bottom
# edge to P1's lower edge.
set low $pin_margin
set high [expr {$slice_y(1) - $slice_halo - $pin_margin}]
set span [row_span [llength $group(left)] vertical $low $pin_pitch_tracks]
place_row $group(left) vertical [expr {$pin_depth / 2}] [expr {($low + $high - $span) / 2}] $pin_pitch_tracks $low $high

# TOP EDGE
# Clocks, resets, interrupt and AXI in the channel between P1 and P2, whose
# width the outline stage derived from this row.
set low [expr {$slice_x(1) + $slice_w + $slice_halo + $pin_margin}]
set high [expr {$slice_x(2) - $slice_halo - $pin_margin}]
place_row $group(top) horizontal [expr {$H - $pin_depth / 2}] $low $pin_pitch_tracks_dense $low $high
