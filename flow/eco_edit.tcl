set block [ord::get_db_block]
set db [ord::get_db]
set reports $::env(REPORTS_DIR)

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# WIRED PINS BEFORE THE PATCH
# A net keeps its wire only if its pins, their cells and places are as before.
proc net_key {net} {
  set key {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend key "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]/[$inst getOrient]"
  }
  foreach bterm [$net getBTerms] {
    lappend key [$bterm getName]
  }
  lsort $key
}
set wired {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  dict set wired [$net getName] [net_key $net]
}
set start_cells {}
set start_places {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [[$inst getMaster] getName]
  dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental

# PATCH
# New registers take the scan flop of their size, as at the scan swap.
set new_insts {}
set clock_requests {}
set removed 0
set dead 0
set patch [open $::env(ECO_PATCH)]
while {[gets $patch line] >= 0} {
  set args [lassign $line command]
  switch -- $command {
    net {
      odb::dbNet_create $block [lindex $args 0]
    }
    inst {
      lassign $args name master_name kind
      if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> edge size vt]} {
        set master_name SDF${edge}x${size}_ASAP7_75t_$vt
      }
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} { error "eco: no master $master_name" }
      # Brackets in a flat name are escaped, as the netlist reader stores the
      # block's own. Sign-off reads the layout from DEF and could not match
      # the parasitics of a new flop named without them (eco-14).
      set inst [odb::dbInst_create $block $master [string map {[ \\[ ] \\]} $name]]
      if {$inst eq "NULL"} { error "eco: cannot create $name" }
      lappend new_insts $inst
    }
    connect {
      lassign $args name pin net_name
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { error "eco: no instance $name" }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} { error "eco: no pin $name/$pin" }
      if {$net_name in {1'b0 1'b1}} {
        error "eco: constant on $name/$pin"
      }
      set net [$block findNet $net_name]
      if {$net eq "NULL"} { error "eco: no net $net_name" }
      if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
      $iterm connect $net
    }
    port {
      lassign $args name net_name
      set bterm [$block findBTerm $name]
      $bterm disconnect
      $bterm connect [$block findNet $net_name]
    }
    clock {
      lappend clock_requests $args
    }
    remove {
      set inst [$block findInst [lindex $args 0]]
      if {$inst eq "NULL"} { error "eco: no instance [lindex $args 0] to remove" }
      odb::dbInst_destroy $inst
      incr removed
    }
    dead {
      # Gates left without a load stay where they are, so that no start
      # cell is removed and the nets into them keep their wires.
      if {[$block findInst [lindex $args 0]] eq "NULL"} { error "eco: no instance [lindex $args 0]" }
      incr dead
    }
    default {
      error "eco: patch line not understood: $line"
    }
  }
}
close $patch
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "eco: [llength $new_insts] cells added, $removed removed, $dead dead cells left in place"

# FIRST PLACES
# Each new cell starts at the mean place of the cells it shares nets of up
# to 32 pins with, repeated until the new cells settle among each other.
set place {}
foreach inst $new_insts {
  dict set place [$inst getName] {}
}
for {set pass 0} {$pass < 30} {incr pass} {
  set next {}
  foreach inst $new_insts {
    set xs 0
    set ys 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      set terms [$net getITerms]
      if {[llength $terms] > 32} continue
      foreach other $terms {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        set name [$neighbour getName]
        if {[dict exists $place $name]} {
          set at [dict get $place $name]
          if {$at eq ""} continue
        } else {
          set at [center $neighbour]
        }
        incr xs [lindex $at 0]
        incr ys [lindex $at 1]
        incr count
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        incr xs [$box xMin]
        incr ys [$box yMin]
        incr count
      }
    }
    dict set next [$inst getName] [expr {$count ? [list [expr {$xs / $count}] [expr {$ys / $count}]] : [dict get $place [$inst getName]]}]
  }
  set place $next
}
set core [$block getCoreArea]
foreach inst $new_insts {
  set at [dict get $place [$inst getName]]
  if {$at eq ""} {
    set at [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
  }
  $inst setLocation {*}$at
  $inst setPlacementStatus PLACED
}

# FENCES
# A new cell joins the fence that holds its first place.
foreach inst $new_insts {
  lassign [center $inst] x y
  foreach region [$block getRegions] {
    set inside 0
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} { set inside 1 }
    }
    if {$inside} {
      set fence_group [$block findGroup [$region getName]]
      if {$fence_group ne "NULL"} { $fence_group addInst $inst }
      break
    }
  }
}

# CLOCKS
# A register or clock gate hangs on the nearest leaf net below its clock
# root or gate, so that it sits at the depth of its neighbours.
proc is_tree_cell {inst} {
  regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
}

proc clock_leaves {net} {
  set leaves {}
  set nets [list [list $net 0]]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets entry]
    lassign $entry current inverted
    if {[dict exists $seen [$current getName]]} continue
    dict set seen [$current getName] 1
    set sinks 0
    set branches 0
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_tree_cell $inst]} {
        incr branches
        set invert [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [list [$out getNet] [expr {$inverted ^ $invert}]]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        incr sinks
      }
    }
    # A net that also feeds tree buffers sits higher in the tree: a flop
    # there is clocked tens of picoseconds before its neighbours.
    if {$sinks && !$branches && !$inverted} { lappend leaves $current }
  }
  return $leaves
}

proc net_place {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    set box [[lindex [$net getBTerms] 0] getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  center [$driver getInst]
}

# New clock gates first, so that the registers below them find their net.
set clock_requests [lsort -command {apply {{a b} {
  expr {[lindex $a 1] eq "root" ? ([lindex $b 1] eq "root" ? 0 : -1) : ([lindex $b 1] eq "root" ? 1 : 0)}
}}} $clock_requests]
foreach request $clock_requests {
  lassign $request name kind source_name
  set inst [$block findInst $name]
  set source [$block findNet $source_name]
  if {$source eq "NULL"} { error "eco: no clock net $source_name" }
  set leaves [clock_leaves $source]
  if {![llength $leaves]} { set leaves [list $source] }
  set at [center $inst]
  set best [lindex $leaves 0]
  foreach leaf $leaves {
    if {[distance [net_place $leaf] $at] < [distance [net_place $best] $at]} { set best $leaf }
  }
  # A new clock gate and the buffer below it add two stages to the leaf's
  # depth, so the gate hangs one level higher, on the net that drives the
  # leaf's buffer. Hung on the leaf, its flops were clocked 66 ps after the
  # block's latest sink (recovery-5).
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set leaf_driver [$best getFirstOutput]
    if {$leaf_driver ne "NULL" && [is_tree_cell [$leaf_driver getInst]]} {
      set parent [[[$leaf_driver getInst] findITerm A] getNet]
      if {$parent ne "NULL"} { set best $parent }
    }
  }
  set clock_pin [$inst findITerm CLK]
  if {[$clock_pin getNet] ne "NULL"} { $clock_pin disconnect }
  $clock_pin connect $best
}
puts "eco: [llength $clock_requests] clock pins hung on leaf nets"

# SCAN
# New flops and clock gates take scan_en from the nearest buffer of its tree.
# The new flops of each clock domain are appended to the chain of that domain
# whose last flop lies nearest, ahead of its scan_out buffer.
# A leaf whose wire passes within 15 um of the notch corner is not used,
# since a new load has the whole net routed again.
set scan_leaves {}
foreach net [$block getNets] {
  if {[regexp {^scan_en_tree_0_} [$net getName]] && ![near_corner $net 15.0]} { lappend scan_leaves $net }
}
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 100} {incr depth} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set net [[[$driver getInst] findITerm [expr {[string match ICG* [[[$driver getInst] getMaster] getName]] ? "CLK" : "A"}]] getNet]
    if {$net eq "NULL"} { return "" }
  }
  return ""
}

set chain_lines {}
set chains {}
set chain_file [open $::env(ECO_CHAIN_LIST)]
set current ""
while {[gets $chain_file line] >= 0} {
  if {[regexp {^chain (\d+) (\S+) (\d+)} $line -> index domain length]} {
    set current $index
    dict set chains $index [list $domain {}]
  } elseif {[string trim $line] ne ""} {
    set entry [dict get $chains $current]
    dict set chains $current [list [lindex $entry 0] [concat [lindex $entry 1] [list [string trim $line]]]]
  }
}
close $chain_file

set new_flops {clk {} aclk {}}
foreach inst $new_insts {
  set master [[$inst getMaster] getName]
  if {![string match SDF* $master] && ![string match ICG* $master]} continue
  set at [center $inst]
  set best [lindex $scan_leaves 0]
  foreach leaf $scan_leaves {
    if {[distance [net_place $leaf] $at] < [distance [net_place $best] $at]} { set best $leaf }
  }
  [$inst findITerm SE] connect $best
  if {[string match SDF* $master]} {
    set root [clock_root $inst]
    if {![dict exists $new_flops $root]} { error "eco: [$inst getName] has no clock root" }
    dict lappend new_flops $root $inst
  }
}

foreach domain {clk aclk} {
  set flops [dict get $new_flops $domain]
  if {![llength $flops]} continue
  set xs 0
  set ys 0
  foreach inst $flops {
    lassign [center $inst] x y
    incr xs $x
    incr ys $y
  }
  set middle [list [expr {$xs / [llength $flops]}] [expr {$ys / [llength $flops]}]]
  set best ""
  dict for {index entry} $chains {
    lassign $entry chain_domain members
    if {$chain_domain ne $domain || [llength $members] + [llength $flops] > $::env(SCAN_MAX_LENGTH)} continue
    set last [$block findInst [lindex $members end]]
    set gap [distance [center $last] $middle]
    if {$best eq "" || $gap < $best_gap} {
      set best $index
      set best_gap $gap
    }
  }
  if {$best eq ""} { error "eco: no chain of $domain has room" }

  # Nearest neighbour order from the chain's last flop.
  set members [lindex [dict get $chains $best] 1]
  set at [center [$block findInst [lindex $members end]]]
  set order {}
  set left $flops
  while {[llength $left]} {
    set pick 0
    for {set i 1} {$i < [llength $left]} {incr i} {
      if {[distance [center [lindex $left $i]] $at] < [distance [center [lindex $left $pick]] $at]} { set pick $i }
    }
    set inst [lindex $left $pick]
    lappend order $inst
    set at [center $inst]
    set left [lreplace $left $pick $pick]
  }

  set scan_out [[$block findBTerm "scan_out\[$best\]"] getNet]
  set buffer_input [[[$scan_out getFirstOutput] getInst] findITerm A]
  set previous [$buffer_input getNet]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_QN"]
      [$inst findITerm QN] connect $previous
    }
  }
  $buffer_input disconnect
  $buffer_input connect $previous
  dict set chains $best [list $domain [concat $members [lmap inst $order { string map {\\ {}} [$inst getName] }]]]
  puts "eco: [llength $order] $domain flops appended to chain $best"
}

set chain_out [open $::env(ECO_CHAIN_OUT) w]
dict for {index entry} [lsort -stride 2 -integer -index 0 $chains] {
  lassign $entry domain members
  puts $chain_out "chain $index $domain [llength $members]"
  foreach name $members {
    puts $chain_out "  $name"
  }
}
close $chain_out

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# REPAIR
# Only new and resized cells may move: the rest are put back where they
# stood and locked while the legalizer runs, since repair shifted start
# cells by a site or two (15 on signoff-5, 8 on backend-10). The legalizer
# does not heed the soft blockages round the notch's inner corner, which
# global placement left free for the wires that turn there, so hard
# blockages stand over them while new cells are legalized.
proc legalize {} {
  upvar #0 start_cells start_cells start_places start_places block block
  set locked {}
  set restored 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] && [dict get $start_cells $name] eq [[$inst getMaster] getName] && [$inst getPlacementStatus] eq "PLACED"} {
      lassign [dict get $start_places $name] x y orient
      if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
        $inst setOrient $orient
        $inst setLocation $x $y
        incr restored
      }
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  if {$restored} { puts "eco: $restored start cells put back in their places" }
  set hard {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend hard [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  puts "eco: legalizing with [llength $hard] soft blockages held hard"
  detailed_placement
  foreach blockage $hard {
    odb::dbBlockage_destroy $blockage
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  estimate_parasitics -placement
}

estimate_parasitics -placement
report_worst_slack -max > $reports/eco_slack_before.rpt
report_worst_slack -min >> $reports/eco_slack_before.rpt

# Repair works on the new cells and the nets that the patch touched. The
# start cells and untouched nets are held as they are: setup repair before
# detailed routing otherwise sizes every cell of the block together, and
# placement estimates show old paths short by a few picoseconds that the
# routed layout meets. Setup repair is repeated once the new cells are
# legal, since their first places can lie tens of microns from where the
# legalizer finds room.
set held_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
}
set held_nets {}
dict for {name key} $wired {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isDoNotTouch] && [net_key $net] eq $key} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_cell_moves
legalize
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_cell_moves
legalize

# Hold buffers keep ECO_SETUP_MARGIN of setup on the paths they lengthen. On
# the release 1.2 block a hold buffer at a leaf-entry flop's output, which
# also feeds a new parity tree, took 33 ps from a start path to F's level-4
# word count and left the ECO +16.1 ps of setup at sign-off.
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN) -skip_cell_moves
set_case_analysis 1 [get_ports scan_en]
unset_path_exceptions -from [get_ports scan_in*]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN) -skip_cell_moves
set_case_analysis 0 [get_ports scan_en]
set_false_path -from [get_ports scan_in*]
legalize
foreach inst $held_cells {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
check_placement -verbose -report_file $reports/eco_placement.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/eco_setup.rpt

# TOUCHED NETS
set rerouted 0
dict for {name key} $wired {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[net_key $net] ne $key || [$net getWire] eq "NULL"} {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr rerouted
  }
}
global_route -end_incremental -congestion_report_file $reports/congestion_incremental.rpt

set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
  if {![dict exists $start_cells $name]} {
    incr added
  } elseif {[dict get $start_cells $name] ne $master} {
    incr resized
  }
}
set summary [open $reports/eco_summary.rpt w]
puts $summary "cells added $added"
puts $summary "cells removed by the patch $removed"
puts $summary "dead cells left in place $dead"
puts $summary "cells resized $resized"
puts $summary "wired nets rerouted $rerouted"
close $summary

# NEW NETS
# The hold repair on extracted wires may buffer these only.
set new_nets [open $::env(ECO_NEW_NETS) w]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [dict exists $wired [$net getName]]} continue
  puts $new_nets [$net getName]
}
close $new_nets

# NEW CELLS
# The setup step on extracted wires tells new loads on start nets by these.
set new_cells [open $::env(ECO_NEW_CELLS) w]
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} { puts $new_cells [$inst getName] }
}
close $new_cells
