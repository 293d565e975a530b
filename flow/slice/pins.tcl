source [file join [file dirname [info script]] floorplan.cfg.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set W $::floorplan(die_w)
set H $::floorplan(die_h)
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

# M5 pins keep clear of the columns of the core grid's M5 straps, which
# pdngen would otherwise stop short of the pin.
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

# Places ports on tracks along one edge, one every `tracks` tracks from a
# start coordinate in the direction +1 or -1, and fails past the limit.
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
    incr track [expr {$direction * $tracks}]
  }
}

# PORT GROUPS
proc bus_bit {name} {
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit]} { return [list $bus $bit] }
  return [list $name 0]
}
proc ports_sorted {names} {
  return [lsort -command {apply {{a b} {
    lassign [bus_bit $a] bus_a bit_a
    lassign [bus_bit $b] bus_b bit_b
    if {$bus_a ne $bus_b} { return [string compare $bus_a $bus_b] }
    return [expr {$bit_a - $bit_b}]
  }}} $names]
}

set corner {}
set inner {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  if {[regexp {^(status|credit)_} $name]} {
    lappend corner $name
  } else {
    lappend inner $name
  }
}
set corner [concat [ports_sorted [lsearch -all -inline -glob $corner status_*]] \
  [ports_sorted [lsearch -all -inline -glob $corner credit_*]]]
set order {scan_en scan_in scan_out heap_parity parity_event overrun_event reg_rdata reg_wdata reg_req reg_write reg_addr
  clk rst quiesce sweep enable phase sweep_addr delta_v strobe}
set sorted {}
foreach bus $order {
  lappend sorted {*}[ports_sorted [lmap name $inner { expr {[lindex [bus_bit $name] 0] eq $bus ? $name : [continue]} }]]
}
if {[llength $sorted] != [llength $inner]} {
  error "pins: [llength $inner] inner ports, [llength $sorted] of them in the known groups"
}

# STATUS CORNER, RIGHT EDGE
# Status and credit pins stand on M4 down the right edge from just under the
# top edge, beside the zone that holds the status ingress and the bank ports.
set top_track [expr {$H - $pin_pitch_tracks_dense * $vertical_pitch}]
place_row $corner vertical [expr {$W - $pin_depth / 2}] $top_track $pin_pitch_tracks -1 \
  [expr {$::floorplan(bank_y) + 1.0}]

# INNER EDGE, TOP
# Scan, events, register bus, then control. The control inputs (sweep,
# quiesce, enable, rst, phase, the register address) reach the flow-table
# ports, the tag unit and status_ready through deep logic within their
# 300 ps budget, so sweep stands over the middle of the logic that they feed
# in the trial placement. The row steps about a quarter wider than its
# pitch where it skips the M5 straps.
set tracks $pin_pitch_tracks_control
set step [expr {$tracks * $horizontal_pitch * 1.25}]
set start [expr {max(1.0, $control_pin_centre - [lsearch -exact $sorted sweep] * $step)}]
place_row $sorted horizontal [expr {$H - $pin_depth / 2}] $start $tracks 1 [expr {$W - $bank_clearance}]
