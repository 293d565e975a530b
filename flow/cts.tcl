set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

proc is_tree_cell {inst} {
  regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
}

proc pin_location {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# SRAM CLOCK PINS
# The SRAMs come off the clock before the tree is built and are hung on its
# register leaves afterwards. Built as sinks of their own, they were clocked
# apart from the registers that feed them, which costs hold buffers.
set clock_roots {}
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    lappend clock_roots [[$block findBTerm [get_full_name $port]] getNet]
  }
}
# Hardened blocks named in CTS_BLOCK_SINKS stay sinks of the tree, which
# balances them by the insertion delay of their timing models.
set block_sinks [expr {[info exists ::env(CTS_BLOCK_SINKS)] ? $::env(CTS_BLOCK_SINKS) : {}}]
set sram_clock_pins {}
foreach net $clock_roots {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] && [$master getName] ni $block_sinks} {
      lappend sram_clock_pins [list $iterm $net]
    }
  }
}
foreach entry $sram_clock_pins {
  [lindex $entry 0] disconnect
}
puts "clock tree: [llength $sram_clock_pins] SRAM clock pins taken off"

# CLOCK TREE
set clock_buffers [lmap size {4 6f 8 12f 16f} { format BUFx%s_ASAP7_75t_$::env(CTS_VT) $size }]
# A level whose clock crosses long channels bounds the distance between tree
# buffers with CTS_BUFFER_DISTANCE (um).
set buffer_distance {}
if {[info exists ::env(CTS_BUFFER_DISTANCE)]} {
  set buffer_distance [list -distance_between_buffers $::env(CTS_BUFFER_DISTANCE)]
}
# Leaf clusters of up to 50 sinks gave clock-pin slews of 112 ps at the
# typical corner after routing, against 60, so leaves are kept smaller.
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf BUFx16f_ASAP7_75t_$::env(CTS_VT) \
  -max_skew $::env(CTS_MAX_SKEW) \
  -max_slew $::env(CTS_MAX_SLEW) \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  {*}$buffer_distance

# SRAM LEAVES
# Each SRAM takes the clock from a buffer of its own beside its clock pin,
# driven from the same net as the nearest leaf buffer of its own tree that is
# ungated and carries the clock upright. The SRAM then sits at the depth of
# that leaf's registers. Hung on the leaf net itself, an SRAM 27 um away
# slowed the clock edge at the leaf's 21 registers to 75 ps at TT.
proc tree_leaves {net inverted} {
  set leaves {}
  set has_sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![is_tree_cell $inst]} {
      set has_sinks 1
      continue
    }
    set odd [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend leaves {*}[tree_leaves [$output getNet] [expr {$inverted ^ $odd}]]
      }
    }
  }
  if {$has_sinks && !$inverted} {
    lappend leaves $net
  }
  return $leaves
}

set sram_distances {}
foreach entry $sram_clock_pins {
  lassign $entry iterm root
  lassign [pin_location $iterm] x y
  set best ""
  foreach leaf [tree_leaves $root 0] {
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [pin_location $driver] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set leaf_buffer [[$best getFirstOutput] getInst]
  set parent ""
  foreach input [$leaf_buffer getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} { set parent [$input getNet] }
  }
  set sram [$iterm getInst]
  set name "[$sram getName]_clock"
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] ${name}_buffer]
  set buffer_net [odb::dbNet_create $block $name]
  $buffer_net setSigType CLOCK
  foreach term [$buffer getITerms] {
    if {[$term isOutputSignal]} { $term connect $buffer_net }
    if {[$term isInputSignal]} { $term connect $parent }
  }
  $iterm connect $buffer_net

  # Outside the halo on the pin's side; legalization follows.
  set macro_box [$sram getBBox]
  set gap [ord::microns_to_dbu 3.0]
  if {$x - [$macro_box xMin] < [$macro_box xMax] - $x} {
    set buffer_x [expr {[$macro_box xMin] - $gap}]
  } else {
    set buffer_x [expr {[$macro_box xMax] + $gap}]
  }
  $buffer setLocation $buffer_x $y
  $buffer setPlacementStatus PLACED
  lappend sram_distances $best_distance
}
if {[llength $sram_distances]} {
  puts [format "clock tree: SRAM clock buffers beside leaves at most %.1f um away" [ord::dbu_to_microns [tcl::mathfunc::max {*}$sram_distances]]]
}

# CLOCK BALANCE
# aclk drives about a hundred times fewer registers than clk, so its tree
# comes out 130 ps or more earlier. Buffers at the earlier root delay it
# until the registers that exchange data between the clocks see the same
# mean latency at the slow corner.
proc mean_latency {pins clock} {
  set head "($clock ^) r "
  set sum 0.0
  foreach pin $pins {
    with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
      error "no rising arrival of $clock at [get_full_name $pin]"
    }
    set sum [expr {$sum + ($early + $late) / 2}]
  }
  expr {$sum / [llength $pins]}
}

# Register clock pins on paths between the two clocks, by clock.
proc crossing_pins {first second} {
  set pins [dict create $first {} $second {}]
  foreach {launch capture} [list $first $second $second $first] {
    foreach path [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
      dict lappend pins $launch [get_property $path startpoint]
      dict lappend pins $capture {*}[get_pins -of_objects [[get_property $path endpoint] instance] -filter is_register_clock]
    }
  }
  return $pins
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
lassign [lmap clock [all_clocks] { get_name $clock }] first second
set first_pins {}
set second_pins {}
if {$second ne ""} {
  set crossing [crossing_pins $first $second]
  set first_pins [lsort -unique [dict get $crossing $first]]
  set second_pins [lsort -unique [dict get $crossing $second]]
}
if {[llength $first_pins] && [llength $second_pins]} {
  set gap [expr {[mean_latency $first_pins $first] - [mean_latency $second_pins $second]}]
  if {$gap > 0} {
    lassign [list $second $first $second_pins $first_pins] first second first_pins second_pins
    set gap [expr {-$gap}]
  }
  set port [lindex [get_property [lindex [get_clocks $first] 0] sources] 0]
  set port_term [$block findBTerm [get_full_name $port]]
  set box [$port_term getBBox]
  set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [ord::dbu_to_microns [$box yMin]]]
  set step 0.0
  set delay_buffers 0
  while {-$gap > $step / 2} {
    if {$delay_buffers == 40} {
      error "$first stays [expr {-$gap}] ps ahead of $second after $delay_buffers delay buffers"
    }
    insert_buffer -net [$port_term getNet] -buffer_cell BUFx4_ASAP7_75t_$::env(CTS_VT) -location $location -buffer_name ${first}_delay
    incr delay_buffers
    estimate_parasitics -placement
    set new_gap [expr {[mean_latency $first_pins $first] - [mean_latency $second_pins $second]}]
    set step [expr {$new_gap - $gap}]
    set gap $new_gap
  }
  puts [format "clock balance: %d buffers on %s, %.1f ps from %s at the crossing registers" $delay_buffers $first $gap $second]
}

# PORT REGISTERS
# Sign-off holds the registers on port paths within 5% of the period of their
# clock's mean latency. The fenced port registers beside the notch come out
# late, at the far end of the tree. Each late group of them (the pins on one
# leaf net, or the clock gate that feeds them) is moved to a new buffer on the
# tree net above whose latency brings it nearest the mean.
proc pin_latency {pin clock} {
  with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no rising arrival of $clock at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

proc port_register_pins {} {
  set pins {}
  foreach port [all_inputs -no_clocks] {
    foreach path [find_timing_paths -from $port -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
      set end [get_property $path endpoint]
      if {[get_property $end is_port]} continue
      lappend pins {*}[get_pins -of_objects [$end instance] -filter is_register_clock]
    }
  }
  foreach port [all_outputs] {
    foreach path [find_timing_paths -to $port -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
      set start [get_property $path startpoint]
      if {[get_property $start is_port]} continue
      lappend pins {*}[get_pins -of_objects [$start instance] -filter is_register_clock]
    }
  }
  lsort -unique $pins
}

proc clock_sink_pins {clock} {
  set pins {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro]} continue
    if {[llength [get_pins -of_objects $cell -filter "direction == output && is_clock"]]} continue
    lappend pins $pin
  }
  return $pins
}

# The moved pin of a sink: its own clock pin, or the clock input of the gate
# that drives it.
proc moved_iterm {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver ne "NULL" && ![is_tree_cell [$driver getInst]]} {
    foreach input [[$driver getInst] getITerms] {
      if {[$input getNet] ne "NULL" && [[$input getMTerm] getName] eq "CLK"} { return $input }
    }
  }
  return $iterm
}

proc sta_pin {iterm} {
  sta::db_to_sta_pin $iterm
}

set port_moves 0
set port_tolerance 15.0
foreach clock [all_clocks] {
  set name [get_name $clock]
  set sinks [clock_sink_pins $clock]
  if {[llength $sinks] < 1000} continue
  set total 0.0
  foreach pin $sinks { set total [expr {$total + [pin_latency $pin $name]}] }
  set mean [expr {$total / [llength $sinks]}]
  set sink_names [dict create]
  foreach pin $sinks { dict set sink_names [get_full_name $pin] 1 }

  # Late groups by the net of the moved pin.
  array unset group
  array unset group_sinks
  foreach pin [port_register_pins] {
    if {![dict exists $sink_names [get_full_name $pin]]} continue
    if {[pin_latency $pin $name] - $mean <= $port_tolerance} continue
    set iterm [moved_iterm $pin]
    set group([$iterm getNet]) [lsort -unique [concat [expr {[info exists group([$iterm getNet])] ? $group([$iterm getNet]) : {}}] [list $iterm]]]
    lappend group_sinks([$iterm getNet]) $pin
  }

  foreach net [array names group] {
    set iterms $group($net)
    set late 0.0
    foreach pin $group_sinks($net) { set late [expr {max($late, [pin_latency $pin $name])}] }
    # The last stage of the tree, from the leaf buffer's input to the sink.
    set leaf_driver [$net getFirstOutput]
    if {$leaf_driver eq "NULL"} continue
    set leaf_input {}
    foreach input [[$leaf_driver getInst] getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} { set leaf_input $input }
    }
    set stage_delay [expr {$late - [pin_latency [sta_pin $leaf_input] $name]}]

    # Tree nets above the leaf, with the latency that a new buffer on each would give.
    set best ""
    set above [$leaf_input getNet]
    while {1} {
      set driver [$above getFirstOutput]
      if {$driver eq "NULL" || ![is_tree_cell [$driver getInst]]} break
      set expected [expr {[pin_latency [sta_pin $driver] $name] + $stage_delay}]
      if {$best eq "" || abs($expected - $mean) < abs($best_expected - $mean)} {
        set best $above
        set best_expected $expected
      }
      set next ""
      foreach input [[$driver getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { set next [$input getNet] }
      }
      if {$next eq ""} break
      set above $next
    }
    if {$best eq "" || abs($best_expected - $mean) >= $late - $mean} continue

    set master [[$leaf_driver getInst] getMaster]
    set buffer [odb::dbInst_create $block $master "port_clock_buffer_$port_moves"]
    set buffer_net [odb::dbNet_create $block "port_clock_net_$port_moves"]
    $buffer_net setSigType CLOCK
    set x 0
    set y 0
    foreach iterm $iterms {
      lassign [pin_location $iterm] pin_x pin_y
      set x [expr {$x + $pin_x / [llength $iterms]}]
      set y [expr {$y + $pin_y / [llength $iterms]}]
      $iterm disconnect
      $iterm connect $buffer_net
    }
    foreach term [$buffer getITerms] {
      if {[$term isOutputSignal]} { $term connect $buffer_net }
      if {[$term isInputSignal]} { $term connect $best }
    }
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    incr port_moves
    puts [format "port registers: %d pins of %s moved from %s to a buffer on %s, %.1f ps expected against the mean %.1f ps (was %.1f)" \
      [llength $iterms] $name [$net getName] [$best getName] $best_expected $mean $late]
  }
}
estimate_parasitics -placement
puts "port registers: $port_moves groups moved"

source flow/scan_reorder.tcl

# SCAN ENABLE
# Both modes hold scan_en constant, so design rule repair passed its buffer
# tree by at placement and left slews over the limit on it. The case
# analysis is lifted while the rules are repaired and comes back with the
# constraints.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design

# TIMING WITH THE TREE
# Port budgets follow the tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > $reports/cts_skew.rpt
report_worst_slack -max >> $reports/cts_skew.rpt
report_worst_slack -min >> $reports/cts_skew.rpt

# SETUP REPAIR
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)

# HOLD REPAIR
# The fast corner binds. The SRAMs' 50 ps hold is in their Liberty views.
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN)

# SHIFT HOLD
# The scan inputs reach the first flop of each chain through one buffer, and
# only shift mode times that path, with scan_en high. It is repaired here
# under the func clocks, since a hold check does not depend on the period,
# and the func constraints are put back after it.
set_case_analysis 1 [get_ports scan_en]
unset_path_exceptions -from [get_ports scan_in*]
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN)
set_case_analysis 0 [get_ports scan_en]
set_false_path -from [get_ports scan_in*]

# LEGALIZATION
detailed_placement
check_placement

# SUPPLY PINS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
