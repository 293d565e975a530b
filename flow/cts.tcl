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
set sram_clock_pins {}
foreach net $clock_roots {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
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
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf BUFx16f_ASAP7_75t_$::env(CTS_VT) \
  -max_skew $::env(CTS_MAX_SKEW) \
  -max_slew $::env(CTS_MAX_SLEW)

# SRAM LEAVES
# Each SRAM takes the clock from the nearest leaf net of its own tree that
# is ungated and carries the clock upright.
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
  $iterm connect $best
  lappend sram_distances $best_distance
}
puts [format "clock tree: SRAM clock pins hung on leaves at most %.1f um away" [ord::dbu_to_microns [tcl::mathfunc::max {*}$sram_distances]]]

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
set crossing [crossing_pins $first $second]
set first_pins [lsort -unique [dict get $crossing $first]]
set second_pins [lsort -unique [dict get $crossing $second]]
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

# LEGALIZATION
detailed_placement
check_placement

# SUPPLY PINS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
