source [file join [file dirname [info script]] floorplan.cfg.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set W $::floorplan(die_w)
set H $::floorplan(die_h)
set notch_x $::floorplan(notch_x)
set notch_y $::floorplan(notch_y)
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

# M5 pins keep clear of the columns of the core grid's M5 straps (ground at the offset, power one width and
# spacing further), which pdngen would otherwise stop short of the pin at less than their spacing.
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

# Places the ports along one edge from a start coordinate, one every `tracks` tracks; the direction is +1
# or -1 along the edge. Returns the coordinate of the last pin.
proc place_row {ports edge position start tracks direction limit} {
  foreach var {vertical_origin vertical_pitch horizontal_origin horizontal_pitch vertical_width horizontal_width
               pin_depth pin_layer_vertical_edge pin_layer_horizontal_edge m5_strap_offset m5_strap_pitch
               m5_strap_width m5_strap_spacing strap_clearance} { upvar 1 $var $var }
  if {$edge eq "vertical"} {
    set origin $vertical_origin
    set pitch $vertical_pitch
  } else {
    set origin $horizontal_origin
    set pitch $horizontal_pitch
  }
  set track [expr {int(ceil(($start - $origin) / $pitch - 1e-6))}]
  if {$direction < 0} { set track [expr {int(floor(($start - $origin) / $pitch + 1e-6))}] }
  foreach port $ports {
    set along [expr {$origin + $track * $pitch}]
    while {$edge eq "horizontal" && [under_strap $along]} {
      incr track $direction
      set along [expr {$origin + $track * $pitch}]
    }
    if {($direction > 0 && $along > $limit) || ($direction < 0 && $along < $limit)} {
      error "pins: [llength $ports] ports from $start do not fit before $limit on the $edge edge at $position"
    }
    if {$edge eq "vertical"} {
      place_pin -pin_name $port -layer $pin_layer_vertical_edge -location [list $position $along] \
        -pin_size [list $pin_depth $vertical_width]
    } else {
      place_pin -pin_name $port -layer $pin_layer_horizontal_edge -location [list $along $position] \
        -pin_size [list $horizontal_width $pin_depth]
    }
    set last $along
    incr track [expr {$direction * $tracks}]
  }
  return $last
}

# PORT GROUPS
# A pipeline's status and credit ports: bit b of a bus belongs to pipeline b / (bus width / pipelines).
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

array unset group
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  lassign [bus_bit $name] bus bit
  if {[regexp {^(status|credit)_} $bus] && $bus ne "credit_slot"} {
    set p [expr {$bit / ($width($bus) / $pipelines)}]
    lappend group(pipe$p) $name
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
# P0's pins stand halfway up the band, between its heap stages and its flow tables above the strip.
set span [expr {[llength $group(pipe0)] * $pin_pitch_tracks * $vertical_pitch}]
set middle [expr {$::floorplan(strip_bottom) / 2}]
place_row $group(pipe0) vertical [expr {$notch_x - $pin_depth / 2}] \
  [expr {$middle - $span / 2}] $pin_pitch_tracks 1 [expr {$notch_y - 1.0}]

# NOTCH, HORIZONTAL EDGE
# P1 starts half a channel from the inner corner, the point of the arm nearest to its macros. Nearer the
# corner its pins crowded the nets that pass the corner between the zone and the arm at global route.
place_row $group(pipe1) horizontal [expr {$notch_y + $pin_depth / 2}] \
  [expr {$notch_x + $channel_min / 2}] $pin_pitch_tracks 1 [expr {$W - 1.0}]

# LEFT EDGE
# Strobes and scan share the strip between the two rows of macros.
set span [expr {[llength $group(left)] * $pin_pitch_tracks_dense * $vertical_pitch}]
set middle [expr {($::floorplan(strip_bottom) + $::floorplan(strip_top)) / 2}]
place_row $group(left) vertical [expr {$pin_depth / 2}] [expr {$middle - $span / 2}] \
  $pin_pitch_tracks_dense 1 $::floorplan(strip_top)

# TOP EDGE
# Clocks, resets, interrupt and AXI stand where the square meets the arm, clear of P0's flow tables.
set tracks [expr {$pin_pitch_tracks_dense + 1}]
set span [expr {[llength $group(top)] * $tracks * $horizontal_pitch}]
set start [expr {max($::floorplan(table_east) + 1.0, $notch_x - $span / 2)}]
place_row $group(top) horizontal [expr {$H - $pin_depth / 2}] $start $tracks 1 [expr {$W - 1.0}]
