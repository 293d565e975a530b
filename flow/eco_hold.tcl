set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

# HOLD ON EXTRACTED WIRES
# The repair before routing sees the new flops' clock leaves through
# placement estimates, and on the previous start sign-off read one new scan
# link 26 ps worse in hold than that repair did. Hold is repaired again on
# the extracted wires of the first route, in functional and shift mode, with
# buffers on the nets that the patch and its repair made. Every other net
# and every cell is held.
read_spef $::env(ECO_SPEF)

set free {}
set new_nets [open $::env(ECO_NEW_NETS)]
while {[gets $new_nets name] >= 0} {
  dict set free $name 1
}
close $new_nets

set held {}
foreach net [$block getNets] {
  if {[dict exists $free [$net getName]] || [$net isDoNotTouch]} continue
  $net setDoNotTouch 1
  lappend held $net
}
set routed_cells {}
set routed_places {}
foreach inst [$block getInsts] {
  dict set routed_cells [$inst getName] 1
  dict set routed_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  if {[$inst isDoNotTouch]} continue
  $inst setDoNotTouch 1
  lappend held $inst
}

report_worst_slack -min > $reports/eco_hold_routed.rpt
global_route -start_incremental

# SETUP ON EXTRACTED WIRES
# A new load on a start net lengthens that net's start paths. On eco-16 a
# new full adder's carry input and 4.6 fF of wire on a leaf-entry flop's
# output cost sign-off 2.9 ps of setup at SS, which setup repair on
# placement estimates had not seen. Where the driver of such a net has less
# than ECO_ISOLATE_MARGIN of setup slack on these wires, the new loads move
# behind a buffer placed at the driver; their own paths had 68 ps or more to
# spare on eco-16. The net's wire is routed again.
set new_cells {}
set cell_file [open $::env(ECO_NEW_CELLS)]
while {[gets $cell_file name] >= 0} {
  dict set new_cells $name 1
}
close $cell_file
set isolate_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
proc center_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc manhattan {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
set isolated 0
set isolate_report [open $reports/eco_isolated.rpt w]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK} || [dict exists $free [$net getName]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [dict exists $new_cells [[$driver getInst] getName]]} continue
  set new_loads {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver && [dict exists $new_cells [[$iterm getInst] getName]]} { lappend new_loads $iterm }
  }
  if {![llength $new_loads]} continue
  set slack [get_property [get_pins -of_objects [get_nets [$net getName]] -filter "direction == output"] slack_max]
  if {$slack >= $::env(ECO_ISOLATE_MARGIN)} continue
  # Where the worst path runs through a new load, a buffer only slows it.
  set new_slack [tcl::mathfunc::min {*}[lmap iterm $new_loads {
    get_property [get_pins [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]] slack_max
  }]]
  if {$new_slack < $slack + $::env(ECO_ISOLATE_MARGIN)} continue
  # A buffer that legalization cannot seat at the driver adds more wire than new loads close by.
  set reach 0
  foreach iterm $new_loads {
    set reach [expr {max($reach, [manhattan [center_of [$iterm getInst]] [center_of [$driver getInst]]])}]
  }
  if {$reach < $::env(ECO_ISOLATE_REACH) * [$block getDbUnitsPerMicron]} continue
  set name eco_isolate_$isolated
  set buffer [odb::dbInst_create $block $isolate_master $name]
  set branch [odb::dbNet_create $block ${name}_net]
  set box [[$driver getInst] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  # The hold step below holds every start net and cell, so the flags are
  # lifted for the edit alone.
  set net_held [$net isDoNotTouch]
  $net setDoNotTouch 0
  foreach iterm $new_loads {
    set load [$iterm getInst]
    set load_held [$load isDoNotTouch]
    $load setDoNotTouch 0
    $iterm disconnect
    $iterm connect $branch
    $load setDoNotTouch $load_held
  }
  [$buffer findITerm A] connect $net
  $net setDoNotTouch $net_held
  [$buffer findITerm Y] connect $branch
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  puts $isolate_report "[format %.1f $slack] [$net getName] [llength $new_loads] $name"
  incr isolated
}
close $isolate_report
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
puts "eco: new loads of $isolated start nets moved behind buffers"

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# GATED CLOCKS
# A new clock gate drives its registers through clock buffers, one for each
# group of at most ECO_GATE_FANOUT registers, the groups made by halving a
# group's box across its longer side. On eco-17 four new gates drove the 32
# flops of HEAP_PARITY_COUNT at once, 8 each and up to 34 um away, and
# sign-off read 118.5 ps of slew at their clock pins at TT, where the limit
# is 60 ps. The buffers go in on the routed layout, since added before
# placement they moved the new cells and cost the parity trees 40 ps
# (eco-19 to eco-21).
proc halve {sinks limit} {
  if {[llength $sinks] <= $limit} { return [list $sinks] }
  set xs [lmap sink $sinks { lindex [center [$sink getInst]] 0 }]
  set ys [lmap sink $sinks { lindex [center [$sink getInst]] 1 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -command [list apply {{axis a b} {
    expr {[lindex [center [$a getInst]] $axis] - [lindex [center [$b getInst]] $axis]}
  }} $axis] $sinks]
  set half [expr {[llength $sorted] / 2}]
  concat [halve [lrange $sorted 0 [expr {$half - 1}]] $limit] [halve [lrange $sorted $half end] $limit]
}
set clock_buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_$::env(CTS_VT)]
set clock_buffers 0
foreach gate_name [dict keys $new_cells] {
  set gate [$block findInst $gate_name]
  if {$gate eq "NULL"} continue
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set gated [[$gate findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  set sinks [lmap iterm [$gated getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
  if {![llength $sinks]} continue
  set gated_held [$gated isDoNotTouch]
  $gated setDoNotTouch 0
  if {[$gated getWire] ne "NULL"} { odb::dbWire_destroy [$gated getWire] }
  foreach group [halve $sinks $::env(ECO_GATE_FANOUT)] {
    set buffer_name eco_clock_buffer_$clock_buffers
    set buffer [odb::dbInst_create $block $clock_buffer_master $buffer_name]
    set branch [odb::dbNet_create $block ${buffer_name}_net]
    set xs 0
    set ys 0
    foreach sink $group {
      lassign [center [$sink getInst]] x y
      incr xs $x
      incr ys $y
      set sink_cell [$sink getInst]
      set sink_held [$sink_cell isDoNotTouch]
      $sink_cell setDoNotTouch 0
      $sink disconnect
      $sink connect $branch
      $sink_cell setDoNotTouch $sink_held
    }
    [$buffer findITerm A] connect $gated
    [$buffer findITerm Y] connect $branch
    $buffer setLocation [expr {$xs / [llength $group]}] [expr {$ys / [llength $group]}]
    $buffer setPlacementStatus PLACED
    incr clock_buffers
  }
  $gated setDoNotTouch $gated_held
}
puts "eco: $clock_buffers clock buffers below new clock gates"

# New paths are repaired on these wires too. Setup repair before routing
# judged them on placement estimates, and on eco-19 left paths from the leaf
# macros through the parity trees 40 ps short once routed.
# New cells may be resized here, start cells never.
foreach name [dict keys $new_cells] {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} { $inst setDoNotTouch 0 }
}
repair_timing -setup -setup_margin $::env(ECO_ROUTED_SETUP_MARGIN) -skip_cell_moves
foreach name [dict keys $new_cells] {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} { $inst setDoNotTouch 1 }
}


# START PATHS
# The parity check's new loads on P1's F leaf-entry flops cost their start
# paths to the leaf and level-4 macros up to 30 ps on the admission-register
# mend's layout, more than the start layout had in hand there. Start logic
# on paths under the margin may change threshold voltage, which keeps each
# cell's footprint and place. Registers, clock tree cells and hold buffers
# keep theirs.
set vt_free {}
foreach inst [$block getInsts] {
  if {[dict exists $new_cells [$inst getName]] || ![$inst isDoNotTouch]} continue
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(DFF|SDF|ICG|CKINV|TAP|FILL|DECAP|DHL|DLL)} [$master getName]]} continue
  if {[regexp {^(clk|hold)} [$inst getName]]} continue
  $inst setDoNotTouch 0
  lappend vt_free $inst
}
repair_timing -setup -setup_margin $::env(ECO_START_VT_MARGIN) -sequence vt_swap -skip_cell_moves
foreach inst $vt_free { $inst setDoNotTouch 1 }
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/eco_setup_routed.rpt
repair_timing -hold -hold_margin $::env(ECO_ROUTED_HOLD_MARGIN) -setup_margin $::env(ECO_ROUTED_SETUP_MARGIN) -skip_cell_moves
set_case_analysis 1 [get_ports scan_en]
unset_path_exceptions -from [get_ports scan_in*]
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/eco_hold_shift_before.rpt
repair_timing -hold -hold_margin $::env(ECO_ROUTED_HOLD_MARGIN) -setup_margin $::env(ECO_ROUTED_SETUP_MARGIN) -skip_cell_moves
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/eco_hold_shift_after.rpt
set_case_analysis 0 [get_ports scan_en]
set_false_path -from [get_ports scan_in*]
report_worst_slack -min >> $reports/eco_hold_routed.rpt

# Only the new buffers and cells resized to another width move, and none
# into the corner's soft blockages. Setup repair shifts neighbours of the cells it resizes
# (16 start cells on eco-22), so every other cell is put back first.
set locked {}
set buffers 0
set restored 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $routed_places $name]} {
    incr buffers
    continue
  }
  lassign [dict get $routed_places $name] x y orient master
  # A cell that changed width is legalized, and its nets are routed again.
  set width [[$inst getMaster] getWidth]
  if {$width != [[[ord::get_db] findMaster $master] getWidth]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    continue
  }
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
    $inst setOrient $orient
    $inst setLocation $x $y
    incr restored
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco: $restored cells put back in their places"
set hard {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend hard [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
detailed_placement
foreach blockage $hard {
  odb::dbBlockage_destroy $blockage
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach object $held {
  $object setDoNotTouch 0
}
global_route -end_incremental -congestion_report_file $reports/congestion_hold.rpt

set summary [open $reports/eco_summary.rpt a]
puts $summary "start nets with new loads behind a buffer $isolated"
puts $summary "clock buffers below new clock gates $clock_buffers"
puts $summary "setup and hold buffers on extracted wires [expr {$buffers - $isolated - $clock_buffers}]"
close $summary
